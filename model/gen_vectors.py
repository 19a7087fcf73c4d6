#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy

from darter_model import CHIRPS, RECEIVERS, Snapshot, cfar_detections, make_beats, min_range, trailer_events

DEFAULT_CFAR = 0x00004012
SCENE_CFAR = 0x0000C012
SINGLE_CFAR = 0x0000FF12
DENSE_CFAR = 0x00000012
STRONG_PAIRS_CFAR = 0x00002030
WIDE_WINDOW_CFAR = 0x00004003
GUARD_TWO_CFAR = 0x00006021
FULL_CAP = 1024


# SCENES

def empty_slices(samples):
    return numpy.zeros((CHIRPS, RECEIVERS, samples), dtype=complex)


def targets_and_noise(targets, sigma, seed, samples=128):
    # amplitude in ADC steps, range, azimuth and elevation bin, phase
    chirp = numpy.arange(CHIRPS)[:, None, None]
    receiver = numpy.arange(RECEIVERS)[None, :, None]
    sample = numpy.arange(samples)[None, None, :]
    signal = empty_slices(samples)
    for amplitude, range_bin, azimuth_bin, elevation_bin, phase in targets:
        angle = 2 * math.pi * (range_bin * sample / samples + azimuth_bin * receiver / RECEIVERS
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
    samples = signal.shape[2]
    period = samples >> stage
    for sample in range(samples):
        step = sample // period
        if sample % period == offset:
            signal[chirp, receiver, sample] = amplitude_a * numpy.exp(1j * math.pi * step / 2)
        elif sample % period == offset + period // 2:
            signal[chirp, receiver, sample] = amplitude_b * numpy.exp(1j * (math.pi * step / 2 + math.pi / 4))


# (chirp, stage, first sample) of each growth pattern
GROWTH_PATTERNS = {
    128: [(2, 2, 3), (3, 4, 1), (1, 6, 0)],
    64: [(2, 3, 1), (3, 5, 0)],
}


def fullscale_signal(samples):
    # Each pattern keeps its stage input at or below 13568 (shift 0) and then grows past 27136,
    # so the next stage shifts by 2. Patterns sit in separate chirps to stay apart.
    signal = empty_slices(samples)
    signal[1, 3, samples // 2 - 1] = 2047
    for chirp, stage, offset in GROWTH_PATTERNS[samples]:
        growth_pattern(signal, chirp, 0, stage, offset, 1675, 2047)

    # a quarter of the range bins on all receivers of chirp 0, the same pattern across receivers for stage a2
    sample = numpy.arange(samples)
    for receiver in range(RECEIVERS):
        step = receiver >> 1
        if receiver % 2 == 0:
            amplitude, phase = 1680, math.pi * step / 2
        else:
            amplitude, phase = 2047, math.pi * step / 2 + math.pi / 4
        signal[0, receiver, :] = amplitude * numpy.exp(1j * (2 * math.pi * (samples // 4) * sample / samples + phase))
    return signal


def strong_pairs_signal(samples):
    # One strong target per CFAR lane, above 2^30 in power, and a weaker one four range bins above it in
    # the same angle cell, where the strong cell is its only lower training cell with N = 1 and G = 3.
    targets = []
    for lane, azimuth in enumerate([0, 5, 2, 7]):
        range_bin = samples // 4 * lane + samples * 10 // 128
        targets.append((280, range_bin, azimuth, lane, math.pi / 4))
        targets.append((168, range_bin + 4, azimuth, lane, 1.0 + lane))
    return targets_and_noise(targets, 0.0, 0, samples)


# amplitude, range bin, azimuth bin, elevation bin, phase for 128 and 64 range bins
PEOPLE_A = {128: [(180, 23.4, 1, 1, 0.4), (120, 41.7, 5, 2, 2.1), (90, 66.2, 6, 0, 4.0)],
            64: [(180, 11.7, 1, 1, 0.4), (120, 20.8, 5, 2, 2.1), (90, 33.1, 6, 0, 4.0)]}
PEOPLE_B = {128: [(150, 18.6, 2, 0, 1.2), (200, 52.3, 4, 1, 5.0), (110, 97.8, 7, 3, 2.7)],
            64: [(150, 9.3, 2, 0, 1.2), (200, 26.2, 4, 1, 5.0), (110, 48.9, 7, 3, 2.7)]}
STRONG_WEAK = {128: [(1500, 30, 2, 1, 0.0), (15, 75, 5, 2, 1.0)],
               64: [(1500, 15, 2, 1, 0.0), (15, 38, 5, 2, 1.0)]}
SINGLE = {128: [(300, 40, 3, 2, 0.5)],
          64: [(300, 20, 3, 2, 0.5)]}
WIDE_WINDOW = {128: [(160, 1.0, 3, 2, 0.3), (140, 126.4, 6, 1, 1.7), (120, 64.0, 1, 3, 2.2)],
               64: [(160, 1.0, 3, 2, 0.3), (140, 62.4, 6, 1, 1.7), (120, 32.0, 1, 3, 2.2)]}
GUARD_TWO = {128: [(200, 12.5, 4, 0, 0.9), (150, 80.2, 2, 2, 3.3), (110, 83.0, 2, 2, 1.1)],
             64: [(200, 6.5, 4, 0, 0.9), (150, 40.2, 2, 2, 3.3), (110, 43.0, 2, 2, 1.1)]}
WINDOW_WRITE = [(0x005, 0x7FFF7FFF)]


def cases(range_bins=128):
    n = range_bins
    people_a = quantize(targets_and_noise(PEOPLE_A[n], 10.0, 11, n))
    return [
        ('scene_a', people_a, (), [('', SCENE_CFAR, FULL_CAP)]),
        ('scene_b', quantize(targets_and_noise(PEOPLE_B[n], 10.0, 12, n)), (), [('', SCENE_CFAR, FULL_CAP)]),
        ('strong_weak', quantize(targets_and_noise(STRONG_WEAK[n], 2.0, 3, n)), (), [('', SCENE_CFAR, FULL_CAP)]),
        ('empty', quantize(empty_slices(n)), (), [('', DEFAULT_CFAR, FULL_CAP)]),
        ('single', quantize(targets_and_noise(SINGLE[n], 10.0, 31, n)), (), [('', SINGLE_CFAR, FULL_CAP)]),
        ('dense', quantize(targets_and_noise([], 20.0, 41, n)), (),
         [('_cap0', DENSE_CFAR, 0), ('_cap1', DENSE_CFAR, 1), ('_cap1024', DENSE_CFAR, FULL_CAP)]),
        ('fullscale', quantize(fullscale_signal(n)), (), [('', SCENE_CFAR, FULL_CAP)]),
        ('window_write', people_a, WINDOW_WRITE, [('', SCENE_CFAR, FULL_CAP)]),
        ('strong_pairs', quantize(strong_pairs_signal(n)), (), [('', STRONG_PAIRS_CFAR, FULL_CAP)]),
        ('wide_window', quantize(targets_and_noise(WIDE_WINDOW[n], 10.0, 51, n)), (),
         [('', WIDE_WINDOW_CFAR, FULL_CAP)]),
        ('guard_two', quantize(targets_and_noise(GUARD_TWO[n], 10.0, 61, n)), (), [('', GUARD_TWO_CFAR, FULL_CAP)]),
    ]


# NEAR-RANGE GATE CASES
# Release 2.3 only, so these exist for 128 range bins alone.

def gated(cfar_cfg, first_open):
    return (cfar_cfg & ~0x007F0000) | (first_open << 16)


# Each boundary pair puts bins MIN_RANGE - 1 and MIN_RANGE in two angle cells of their own. Each strong cell
# stands at the far edge of the training cells of a weaker target in its angle cell, so that the target is
# suppressed only while the gated cell still trains it.
BOUNDARY_PAIRS = {1: [(60, 0, 1, 0, 0.3), (60, 1, 2, 0, 1.1)],
                  8: [(60, 7, 0, 0, 2.0), (60, 8, 3, 0, 2.9)],
                  127: [(60, 126, 5, 1, 0.7), (60, 127, 6, 1, 1.9)]}
STRONG_NEIGHBOURS = {1: [(150, 0, 4, 0, 0.5), (100, 5, 4, 0, 2.5)],
                     8: [(150, 3, 7, 2, 1.5), (100, 8, 7, 2, 4.0)],
                     127: [(150, 122, 0, 3, 3.1), (100, 127, 0, 3, 0.2), (150, 4, 5, 3, 5.0), (100, 127, 5, 3, 2.2)]}
# a gated cell inside the training cells of a target that still detects
TRAINED_TARGET = [(60, 5, 1, 1, 0.9), (150, 10, 1, 1, 3.7)]

BOUNDARY_CAP8 = 4
DENSE_CAPS = {20: 100, 127: 10}


def boundary_targets():
    targets = list(TRAINED_TARGET)
    for first_open in sorted(BOUNDARY_PAIRS):
        targets += BOUNDARY_PAIRS[first_open] + STRONG_NEIGHBOURS[first_open]
    return targets


def near_range_cases():
    dense = quantize(targets_and_noise([], 20.0, 41, 128))
    return [
        ('boundary', quantize(targets_and_noise(boundary_targets(), 10.0, 71, 128)), (),
         [('_min1', gated(SCENE_CFAR, 1), FULL_CAP), ('_min8', gated(SCENE_CFAR, 8), BOUNDARY_CAP8),
          ('_min127', gated(SCENE_CFAR, 127), FULL_CAP), ('_reset', DEFAULT_CFAR, FULL_CAP)]),
        ('dense', dense, (), [('_min%d' % first_open, gated(DENSE_CFAR, first_open), cap)
                              for first_open, cap in sorted(DENSE_CAPS.items())]),
    ]


def cells_of(detections):
    return [(t, a, r) for t, a, r, power in detections]


def check_near_range(name, snapshot, settings):
    # The cases must be able to fail: every gated setting must differ from release 2.2 and from a gate that
    # also takes the gated cells out of the training sums, and each boundary pair must detect without the gate.
    problems = []
    for suffix, cfar_cfg, det_cap in settings:
        first_open = min_range(cfar_cfg)
        if first_open == 0:
            continue
        detections = cells_of(snapshot.detections(cfar_cfg))
        ungated = cells_of(snapshot.detections(gated(cfar_cfg, 0)))
        if detections != [cell for cell in ungated if cell[2] >= first_open]:
            problems.append('%s: the gated stream is not the ungated one without bins below %d' % (suffix, first_open))
        if detections == ungated:
            problems.append('%s: no detection is gated' % suffix)
        words, sent, dropped = snapshot.stream(cfar_cfg, det_cap)
        if dropped and sent and not any(cell[2] < first_open for cell in ungated[:ungated.index(detections[sent - 1])]):
            problems.append('%s: no gated detection comes before the last one sent, so the cap cannot show it' % suffix)
        if name != 'boundary':
            continue
        power = snapshot.power.copy()
        for t in range(4):
            for a in range(8):
                for r in range(first_open):
                    power[snapshot.cube.cell(t, a, r)] = 0
        untrained = cells_of(cfar_detections(snapshot.cube, power, cfar_cfg))
        for amplitude, range_bin, azimuth, elevation, phase in STRONG_NEIGHBOURS[first_open]:
            cell = (elevation, azimuth, range_bin)
            if range_bin >= first_open and (cell in detections or cell not in untrained):
                problems.append('%s: the target at range bin %d does not show whether its gated neighbour trains it'
                                % (suffix, range_bin))
        for amplitude, range_bin, azimuth, elevation, phase in BOUNDARY_PAIRS[first_open]:
            cell = (elevation, azimuth, range_bin)
            if cell not in ungated:
                problems.append('%s: the target at range bin %d does not detect without the gate' % (suffix, range_bin))
            if (cell in detections) != (range_bin >= first_open):
                problems.append('%s: the target at range bin %d is judged wrongly' % (suffix, range_bin))
    for problem in problems:
        print('near-range case %s, %s' % (name, problem.lstrip('_')), file=sys.stderr)
    return not problems


# FILES

def write_hex(path, command, name, lines):
    with open(path, 'w') as file:
        file.write('// generated by %s, case %s\n' % (command, name))
        for line in lines:
            file.write(line + '\n')


def write_case(folder, command, name, beats, window_writes, settings):
    os.makedirs(folder, exist_ok=True)
    snapshot = Snapshot(beats, window_writes)
    write_hex(os.path.join(folder, 'adc.hex'), command, name,
              ['%013x' % ((first << 48) | data) for first, data in beats])
    write_hex(os.path.join(folder, 'cube.hex'), command, name, ['%08x' % value for value in snapshot.cube_words()])
    write_hex(os.path.join(folder, 'stages.hex'), command, name, ['%x' % shift for shift in snapshot.shifts])

    rows = []
    error, peak = snapshot.float_error()
    for suffix, cfar_cfg, det_cap in settings:
        words, sent, dropped = snapshot.stream(cfar_cfg, det_cap)
        write_hex(os.path.join(folder, 'cfg%s.hex' % suffix), command, name, ['%08x' % cfar_cfg, '%08x' % det_cap])
        write_hex(os.path.join(folder, 'det%s.hex' % suffix), command, name,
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
    cases_folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')
    parser = argparse.ArgumentParser()
    parser.add_argument('--range-bins', type=int, choices=(128, 64), default=128)
    parser.add_argument('--near-range', action='store_true',
                        help='write the cases of the near-range gate (128 bins) instead, to tests/cases/near_range')
    parser.add_argument('--out', help='folder of the case folders (tests/cases, or tests/cases/short for 64 bins)')
    arguments = parser.parse_args()

    if arguments.near_range:
        if arguments.range_bins != 128:
            parser.error('the near-range cases exist for 128 range bins only')
        out = arguments.out or os.path.join(cases_folder, 'near_range')
        command = 'model/gen_vectors.py --near-range'
        rows = []
        good = True
        for name, beats, window_writes, settings in near_range_cases():
            good = check_near_range(name, Snapshot(beats, window_writes), settings) and good
            rows += write_case(os.path.join(out, name), command, name, beats, window_writes, settings)
        print_table(rows)
        return 0 if good else 1

    # the 128-bin header stays as it was, so that those files do not change
    if arguments.range_bins == 128:
        out = arguments.out or cases_folder
        command = 'model/gen_vectors.py'
    else:
        out = arguments.out or os.path.join(cases_folder, 'short')
        command = 'model/gen_vectors.py --range-bins %d' % arguments.range_bins

    rows = []
    for name, beats, window_writes, settings in cases(arguments.range_bins):
        rows += write_case(os.path.join(out, name), command, name, beats, window_writes, settings)
    print_table(rows)
    return 0


if __name__ == '__main__':
    sys.exit(main())
