#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy

from darter_model import CHIRPS, RECEIVERS, SAMPLES, Snapshot, make_beats, trailer_events

DEFAULT_CFAR = 0x00004012
SCENE_CFAR = 0x0000C012
SINGLE_CFAR = 0x0000FF12
DENSE_CFAR = 0x00000012
STRONG_PAIRS_CFAR = 0x00002030
WIDE_WINDOW_CFAR = 0x00004003
GUARD_TWO_CFAR = 0x00006021
FULL_CAP = 1024


# SCENES

def empty_slices():
    return numpy.zeros((CHIRPS, RECEIVERS, SAMPLES), dtype=complex)


def targets_and_noise(targets, sigma, seed):
    # amplitude in ADC steps, range, azimuth and elevation bin, phase
    chirp = numpy.arange(CHIRPS)[:, None, None]
    receiver = numpy.arange(RECEIVERS)[None, :, None]
    sample = numpy.arange(SAMPLES)[None, None, :]
    signal = empty_slices()
    for amplitude, range_bin, azimuth_bin, elevation_bin, phase in targets:
        angle = 2 * math.pi * (range_bin * sample / SAMPLES + azimuth_bin * receiver / RECEIVERS
                               + elevation_bin * chirp / CHIRPS) + phase
        signal = signal + amplitude * numpy.exp(1j * angle)
    if sigma:
        generator = numpy.random.RandomState(seed)
        signal = signal + sigma * generator.standard_normal(signal.shape)
        signal = signal + 1j * sigma * generator.standard_normal(signal.shape)
    return signal


def quantize(signal):
    real = numpy.clip(numpy.round(signal.real), -2048, 2047).astype(int)
    imag = numpy.clip(numpy.round(signal.imag), -2048, 2047).astype(int)
    return make_beats(real.tolist(), imag.tolist())


def growth_pattern(signal, chirp, receiver, stage, offset, amplitude_a, amplitude_b):
    # Samples of one range stage's input pair: block A at bin phase 0, block B 45 degrees ahead
    # at full scale, so that the stage's 45 degree twiddle lines B up with A.
    period = 1 << (7 - stage)
    for sample in range(SAMPLES):
        step = sample // period
        if sample % period == offset:
            signal[chirp, receiver, sample] = amplitude_a * numpy.exp(1j * math.pi * step / 2)
        elif sample % period == offset + period // 2:
            signal[chirp, receiver, sample] = amplitude_b * numpy.exp(1j * (math.pi * step / 2 + math.pi / 4))


def fullscale_signal():
    # Each pattern keeps its stage input at or below 13568 (shift 0) and then grows past 27136,
    # so the next stage shifts by 2. Patterns sit in separate chirps to stay apart.
    signal = empty_slices()
    signal[1, 3, 63] = 2047
    growth_pattern(signal, 2, 0, 2, 3, 1675, 2047)
    growth_pattern(signal, 3, 0, 4, 1, 1675, 2047)
    growth_pattern(signal, 1, 0, 6, 0, 1675, 2047)

    # range bin 32 on all receivers of chirp 0, the same pattern across receivers for azimuth stage a2
    sample = numpy.arange(SAMPLES)
    for receiver in range(RECEIVERS):
        step = receiver >> 1
        if receiver % 2 == 0:
            amplitude, phase = 1680, math.pi * step / 2
        else:
            amplitude, phase = 2047, math.pi * step / 2 + math.pi / 4
        signal[0, receiver, :] = amplitude * numpy.exp(1j * (2 * math.pi * 32 * sample / SAMPLES + phase))
    return signal


def strong_pairs_signal():
    # One strong target per CFAR lane, above 2^30 in power, and a weaker one four range bins above it in
    # the same angle cell, where the strong cell is its only lower training cell with N = 1 and G = 3.
    targets = []
    for lane, azimuth in enumerate([0, 5, 2, 7]):
        range_bin = 32 * lane + 10
        targets.append((280, range_bin, azimuth, lane, math.pi / 4))
        targets.append((168, range_bin + 4, azimuth, lane, 1.0 + lane))
    return targets_and_noise(targets, 0.0, 0)


PEOPLE_A = [(180, 23.4, 1, 1, 0.4), (120, 41.7, 5, 2, 2.1), (90, 66.2, 6, 0, 4.0)]
PEOPLE_B = [(150, 18.6, 2, 0, 1.2), (200, 52.3, 4, 1, 5.0), (110, 97.8, 7, 3, 2.7)]
STRONG_WEAK = [(1500, 30, 2, 1, 0.0), (15, 75, 5, 2, 1.0)]
SINGLE = [(300, 40, 3, 2, 0.5)]
WINDOW_WRITE = [(0x005, 0x7FFF7FFF)]
WIDE_WINDOW = [(160, 1.0, 3, 2, 0.3), (140, 126.4, 6, 1, 1.7), (120, 64.0, 1, 3, 2.2)]
GUARD_TWO = [(200, 12.5, 4, 0, 0.9), (150, 80.2, 2, 2, 3.3), (110, 83.0, 2, 2, 1.1)]


def cases():
    people_a = quantize(targets_and_noise(PEOPLE_A, 10.0, 11))
    return [
        ('scene_a', people_a, (), [('', SCENE_CFAR, FULL_CAP)]),
        ('scene_b', quantize(targets_and_noise(PEOPLE_B, 10.0, 12)), (), [('', SCENE_CFAR, FULL_CAP)]),
        ('strong_weak', quantize(targets_and_noise(STRONG_WEAK, 2.0, 3)), (), [('', SCENE_CFAR, FULL_CAP)]),
        ('empty', quantize(empty_slices()), (), [('', DEFAULT_CFAR, FULL_CAP)]),
        ('single', quantize(targets_and_noise(SINGLE, 10.0, 31)), (), [('', SINGLE_CFAR, FULL_CAP)]),
        ('dense', quantize(targets_and_noise([], 20.0, 41)), (),
         [('_cap0', DENSE_CFAR, 0), ('_cap1', DENSE_CFAR, 1), ('_cap1024', DENSE_CFAR, FULL_CAP)]),
        ('fullscale', quantize(fullscale_signal()), (), [('', SCENE_CFAR, FULL_CAP)]),
        ('window_write', people_a, WINDOW_WRITE, [('', SCENE_CFAR, FULL_CAP)]),
        ('strong_pairs', quantize(strong_pairs_signal()), (), [('', STRONG_PAIRS_CFAR, FULL_CAP)]),
        ('wide_window', quantize(targets_and_noise(WIDE_WINDOW, 10.0, 51)), (), [('', WIDE_WINDOW_CFAR, FULL_CAP)]),
        ('guard_two', quantize(targets_and_noise(GUARD_TWO, 10.0, 61)), (), [('', GUARD_TWO_CFAR, FULL_CAP)]),
    ]


# FILES

def write_hex(path, name, lines):
    with open(path, 'w') as file:
        file.write('// generated by model/gen_vectors.py, case %s\n' % name)
        for line in lines:
            file.write(line + '\n')


def write_case(folder, name, beats, window_writes, settings):
    os.makedirs(folder, exist_ok=True)
    snapshot = Snapshot(beats, window_writes)
    write_hex(os.path.join(folder, 'adc.hex'), name, ['%013x' % ((first << 48) | data) for first, data in beats])
    write_hex(os.path.join(folder, 'cube.hex'), name, ['%08x' % value for value in snapshot.cube_words()])
    write_hex(os.path.join(folder, 'stages.hex'), name, ['%x' % shift for shift in snapshot.shifts])

    rows = []
    error, peak = snapshot.float_error()
    for suffix, cfar_cfg, det_cap in settings:
        words, sent, dropped = snapshot.stream(cfar_cfg, det_cap)
        write_hex(os.path.join(folder, 'cfg%s.hex' % suffix), name, ['%08x' % cfar_cfg, '%08x' % det_cap])
        write_hex(os.path.join(folder, 'det%s.hex' % suffix), name,
                  ['%09x' % ((last << 32) | data) for last, data in words])
        events = trailer_events(words[-1][1])
        rows.append((name + suffix.replace('_', ' '), cfar_cfg, det_cap, sent + dropped, sent, dropped, events,
                     snapshot.exponent, snapshot.shifts, error if peak else None))
    return rows


def print_table(rows):
    header = ('case', 'CFAR_CFG', 'DET_CAP', 'cells', 'sent', 'dropped', 'IRQ', 'E', 'stage shifts', 'float error')
    lines = []
    for name, cfar_cfg, det_cap, cells, sent, dropped, events, exponent, shifts, error in rows:
        lines.append((name, '%08x' % cfar_cfg, str(det_cap), str(cells), str(sent), str(dropped), '%02x' % events,
                      str(exponent),
                      ' '.join(str(shift) for shift in shifts), '-' if error is None else '%.1e' % error))
    widths = [max(len(item[index]) for item in lines + [header]) for index in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    print(rule)
    print(' '.join(item.ljust(width) for item, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print(' '.join(item.ljust(width) for item, width in zip(line, widths)).rstrip())
    print(rule)


def main():
    default = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=default, help='folder of the case folders')
    arguments = parser.parse_args()
    rows = []
    for name, beats, window_writes, settings in cases():
        rows += write_case(os.path.join(arguments.out, name), name, beats, window_writes, settings)
    print_table(rows)
    return 0


if __name__ == '__main__':
    sys.exit(main())
