#!/usr/bin/env python3
import argparse
import math
import sys

import numpy

from schedule import Cube, bitrev

# ROMS

def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def window_rom(range_bins):
    return [int(math.floor(65535 * math.sin(math.pi * (n + 0.5) / range_bins) ** 2 + 0.5))
            for n in range(range_bins // 2)]


WINDOW = {range_bins: window_rom(range_bins) for range_bins in (128, 64)}
TWIDDLE_REAL = [round_half_away(32767 * math.cos(2 * math.pi * k / 128)) for k in range(64)]
TWIDDLE_IMAG = [round_half_away(-32767 * math.sin(2 * math.pi * k / 128)) for k in range(64)]

CHIRPS = 4
RECEIVERS = 8
ROM_POINTS = 128


def window_weight(sample, range_bins):
    rom = WINDOW[range_bins]
    return rom[sample] if sample < len(rom) else rom[range_bins - 1 - sample]


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits(values, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return bool(numpy.all(values >= low) and numpy.all(values <= high))


# ADC BEATS

def make_beats(real, imag):
    # real and imag are [chirp][receiver][sample] 12-bit integers
    samples = len(real[0][0])
    beats = []
    for chirp in range(CHIRPS):
        for beat in range(4 * samples):
            sample = beat >> 2
            receiver = 2 * (beat & 3)
            fields = [real[chirp][receiver][sample], imag[chirp][receiver][sample],
                      real[chirp][receiver + 1][sample], imag[chirp][receiver + 1][sample]]
            data = 0
            for index, value in enumerate(fields):
                assert -2048 <= value <= 2047
                data |= (int(value) & 0xFFF) << (12 * index)
            beats.append((1 if chirp == 0 and beat == 0 else 0, data))
    return beats


# INGRESS

def window_multiply(x, weight):
    y = (x * weight + 2048) >> 12
    assert -32768 <= y <= 32767
    return y


def ingress(beats, cube):
    chirp_beats = 4 * cube.range_bins
    assert len(beats) == CHIRPS * chirp_beats
    real = numpy.zeros(cube.cells, dtype=numpy.int64)
    imag = numpy.zeros(cube.cells, dtype=numpy.int64)
    for index, (first, data) in enumerate(beats):
        chirp = index // chirp_beats
        beat = index % chirp_beats
        sample = beat >> 2
        weight = window_weight(sample, cube.range_bins)
        for half in range(2):
            receiver = 2 * (beat & 3) + half
            x_real = signed(data >> (24 * half), 12)
            x_imag = signed(data >> (24 * half + 12), 12)
            target = cube.cell(bitrev(chirp, 2), bitrev(receiver, 3), bitrev(sample, cube.range_bits))
            real[target] = window_multiply(x_real, weight)
            imag[target] = window_multiply(x_imag, weight)
    return real, imag


def word(real, imag):
    return ((int(imag) & 0xFFFF) << 16) | (int(real) & 0xFFFF)


# BLOCK SCALING

def component_maximum(real, imag):
    if len(real) == 0:
        return 0
    return int(max(numpy.max(numpy.abs(real)), numpy.max(numpy.abs(imag))))


def stage_shift(maximum):
    if maximum <= 13568:
        return 0
    if maximum <= 27136:
        return 1
    return 2


def scale(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


# FFT STAGES

def stage_cells(cube, stage, half_angle_stride=False):
    dimension, name, u, v = cube.stages[stage]
    position = cube.bit[name]
    every = numpy.arange(cube.cells, dtype=numpy.int64)
    p = every[((every >> position) & 1) == 0]
    q = p | (1 << position)
    start = {'range': 0, 'azimuth': cube.range_bits, 'elevation': cube.range_bits + 3}[dimension]
    width = {'range': cube.range_bits, 'azimuth': 3, 'elevation': 2}[dimension]
    span = position - start
    coordinate = (p >> start) & ((1 << width) - 1)
    stride = ROM_POINTS >> width

    # Every 8th and 16th entry in the angle passes (W16 and W8) is a wrong reading that the RTL could share,
    # so the float check must be seen to fail on it.
    if half_angle_stride and dimension != 'range':
        stride //= 2
    twiddle = ((coordinate & ((1 << span) - 1)) << (width - 1 - span)) * stride
    return p, q, twiddle


def butterfly_stage(cube, stage, real, imag, shift, half_angle_stride=False):
    p, q, twiddle = stage_cells(cube, stage, half_angle_stride)
    twiddle_real = numpy.array(TWIDDLE_REAL, dtype=numpy.int64)[twiddle]
    twiddle_imag = numpy.array(TWIDDLE_IMAG, dtype=numpy.int64)[twiddle]
    a_real, a_imag = real[p], imag[p]
    b_real, b_imag = real[q], imag[q]

    # twiddle product, rounded to 18 bits
    t_real = (b_real * twiddle_real - b_imag * twiddle_imag + 16384) >> 15
    t_imag = (b_real * twiddle_imag + b_imag * twiddle_real + 16384) >> 15
    assert fits(t_real, 18) and fits(t_imag, 18)

    # add, subtract, scale
    sums = [a_real + t_real, a_imag + t_imag]
    differences = [a_real - t_real, a_imag - t_imag]
    for values in sums + differences:
        assert fits(values, 19)
    sums = [scale(values, shift) for values in sums]
    differences = [scale(values, shift) for values in differences]
    for values in sums + differences:
        assert fits(values, 16), 'stage %d output exceeds 16 bits' % stage

    out_real = real.copy()
    out_imag = imag.copy()
    out_real[p], out_imag[p] = sums
    out_real[q], out_imag[q] = differences
    return out_real, out_imag


def run_stages(cube, real, imag, maximum, half_angle_stride=False):
    shifts = []
    maxima = [maximum]
    for stage in range(len(cube.stages)):
        shift = stage_shift(maximum)
        shifts.append(shift)
        real, imag = butterfly_stage(cube, stage, real, imag, shift, half_angle_stride)
        maximum = component_maximum(real, imag)
        maxima.append(maximum)
    power = real * real + imag * imag
    assert numpy.all(power >= 0) and numpy.all(power <= 1 << 31)
    return real, imag, power, shifts, maxima


# CFAR

def cfar_fields(cfar_cfg):
    train_log2 = cfar_cfg & 3
    guard = (cfar_cfg >> 4) & 3
    alpha = (cfar_cfg >> 8) & 0xFF
    return train_log2, guard, alpha


def min_range(cfar_cfg):
    return (cfar_cfg >> 16) & 0x7F


def training_offsets(cfar_cfg):
    train_log2, guard, alpha = cfar_fields(cfar_cfg)
    train = 1 << train_log2
    return [-guard - train + index for index in range(train)] + [guard + 1 + index for index in range(train)]


def cfar_detections(cube, power, cfar_cfg):
    train_log2, guard, alpha = cfar_fields(cfar_cfg)
    offsets = training_offsets(cfar_cfg)
    first_open = min_range(cfar_cfg)
    bins = cube.range_bins
    detections = []
    for t in range(4):
        for group in range(2):
            for r in range(bins):
                for lane in range(4):
                    a = 4 * group + lane
                    total = sum(int(power[cube.cell(t, a, (r + offset) % bins)]) for offset in offsets)
                    under_test = int(power[cube.cell(t, a, r)])
                    left = under_test << (train_log2 + 5)
                    right = alpha * total
                    assert left < 1 << 44 and right < 1 << 44
                    # a gated cell still trains its neighbours, so only its own test is dropped
                    if left > right and r >= first_open:
                        detections.append((t, a, r, under_test))
    return detections


# DETECTION WORDS

def magnitude_float(power):
    if power == 0:
        return 0
    exponent = power.bit_length() - 1
    if exponent >= 11:
        mantissa = (power >> (exponent - 11)) & 0x7FF
    else:
        mantissa = (power << (11 - exponent)) & 0x7FF
    return (exponent << 11) | mantissa


def detection_word(exponent, t, a, r, power):
    return (min(exponent, 15) << 28) | (t << 26) | (a << 23) | (r << 16) | magnitude_float(power)


def trailer_word(exponent, dropped, sent):
    assert exponent < 32 and dropped < 1 << 13 and sent < 1 << 11
    return (exponent << 27) | (dropped << 14) | sent


# IRQ_STATUS bits that the acceptance of a trailer sets: DONE, and CAPPED when detections were dropped.
IRQ_DONE = 1 << 0
IRQ_CAPPED = 1 << 4


def trailer_events(trailer):
    dropped = (trailer >> 14) & 0x1FFF
    return IRQ_DONE | (IRQ_CAPPED if dropped else 0)


def stream(detections, exponent, det_cap):
    cap = min(det_cap & 0x7FF, 1024)
    sent = detections[:cap]
    dropped = len(detections) - len(sent)
    words = [(0, detection_word(exponent, *detection)) for detection in sent]
    words.append((1, trailer_word(exponent, dropped, len(sent))))
    return words, len(sent), dropped


# SNAPSHOT

class Snapshot:
    def __init__(self, beats, window_writes=(), half_angle_stride=False):
        self.cube = Cube(len(beats) // (4 * CHIRPS))
        self.beats = beats
        real, imag = ingress(beats, self.cube)
        maximum = component_maximum(real, imag)

        # window writes accepted in ACQUIRE replace the cell and count in the stage 0 maximum
        for target, value in window_writes:
            real[target] = signed(value, 16)
            imag[target] = signed(value >> 16, 16)
            maximum = max(maximum, abs(int(real[target])), abs(int(imag[target])))

        self.windowed_real = real.copy()
        self.windowed_imag = imag.copy()
        self.real, self.imag, self.power, self.shifts, self.maxima = run_stages(
            self.cube, real, imag, maximum, half_angle_stride)
        self.exponent = sum(self.shifts)

    def cube_words(self):
        return [int(value) for value in self.power]

    def detections(self, cfar_cfg):
        return cfar_detections(self.cube, self.power, cfar_cfg)

    def stream(self, cfar_cfg, det_cap):
        return stream(self.detections(cfar_cfg), self.exponent, det_cap)

    # FLOAT REFERENCE

    def natural(self, real, imag, reverse):
        cube = self.cube
        values = numpy.zeros((CHIRPS, RECEIVERS, cube.range_bins), dtype=complex)
        for t in range(CHIRPS):
            for a in range(RECEIVERS):
                for r in range(cube.range_bins):
                    if reverse:
                        source = cube.cell(bitrev(t, 2), bitrev(a, 3), bitrev(r, cube.range_bits))
                    else:
                        source = cube.cell(t, a, r)
                    values[t, a, r] = complex(real[source], imag[source])
        return values

    def reference(self):
        # numpy FFT of the windowed input in natural order, scaled by 2^-E like the cube
        windowed = self.natural(self.windowed_real, self.windowed_imag, True)
        return numpy.fft.fftn(windowed) / 2.0 ** self.exponent

    def float_error(self):
        reference = self.reference()
        model = self.natural(self.real, self.imag, False)
        peak = numpy.max(numpy.abs(reference))
        if peak == 0:
            return 0.0, 0.0
        return float(numpy.max(numpy.abs(model - reference)) / peak), float(peak * 2.0 ** self.exponent)

    def float_cfar(self, cfar_cfg, tolerance):
        # CFAR on the float powers, with every amplitude moved by up to the FFT tolerance; a cell that the
        # model decides against a decision that holds across that band is an error
        train_log2, guard, alpha = cfar_fields(cfar_cfg)
        amplitude = numpy.abs(self.reference())
        delta = tolerance * numpy.max(amplitude)
        low = numpy.maximum(amplitude - delta, 0.0) ** 2
        high = (amplitude + delta) ** 2
        sum_low = sum(numpy.roll(low, -offset, axis=2) for offset in training_offsets(cfar_cfg))
        sum_high = sum(numpy.roll(high, -offset, axis=2) for offset in training_offsets(cfar_cfg))
        scale = float(1 << (train_log2 + 5))
        sure_hit = low * scale > alpha * sum_high
        sure_miss = high * scale <= alpha * sum_low
        gated = numpy.arange(self.cube.range_bins)[None, None, :] < min_range(cfar_cfg)
        sure_hit = sure_hit & ~gated
        sure_miss = sure_miss | gated

        found = numpy.zeros(amplitude.shape, dtype=bool)
        for t, a, r, power in self.detections(cfar_cfg):
            found[t, a, r] = True
        missed = int(numpy.sum(sure_hit & ~found))
        extra = int(numpy.sum(sure_miss & found))
        return int(numpy.sum(sure_hit)), int(numpy.sum(~sure_hit & ~sure_miss)), missed, extra


def read_adc(path):
    beats = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line and not line.startswith('//'):
                value = int(line, 16)
                beats.append((value >> 48, value & ((1 << 48) - 1)))
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('adc', help='adc.hex of a case, 2,048 or 1,024 beats')
    arguments = parser.parse_args()
    snapshot = Snapshot(read_adc(arguments.adc))
    error, peak = snapshot.float_error()
    print('%d bins, shifts %s E %d float error %.2e of peak %.4g' % (
        snapshot.cube.range_bins, ' '.join(str(shift) for shift in snapshot.shifts), snapshot.exponent, error, peak))
    return 0


if __name__ == '__main__':
    sys.exit(main())
