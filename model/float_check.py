#!/usr/bin/env python3
import argparse
import sys

from darter_model import Snapshot
from gen_vectors import cases

FFT_TOLERANCE = 1e-3


def check_size(range_bins, half_angle_stride):
    failures = 0
    print('%d range bins' % range_bins)
    print('case          E   FFT error  sure hits  undecided  missed  extra')
    for name, beats, window_writes, settings in cases(range_bins):
        snapshot = Snapshot(beats, window_writes, half_angle_stride)
        error, peak = snapshot.float_error()
        for suffix, cfar_cfg, det_cap in settings:
            hits, undecided, missed, extra = snapshot.float_cfar(cfar_cfg, FFT_TOLERANCE)
            verdict = ''
            if error > FFT_TOLERANCE or missed or extra:
                verdict = 'FAIL'
                failures += 1
            print('%-13s %-3d %-10s %-10d %-10d %-7d %-5d %s' % (
                name + suffix.replace('_', ' '), snapshot.exponent, '%.1e' % error if peak else '-',
                hits, undecided, missed, extra, verdict))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--range-bins', type=int, choices=(128, 64), action='append',
                        help='cube size, 128 or 64 (default both)')
    parser.add_argument('--half-angle-stride', action='store_true',
                        help='take every 8th and 16th W128 entry in the azimuth and elevation passes')
    arguments = parser.parse_args()

    failures = 0
    for range_bins in arguments.range_bins or [128, 64]:
        failures += check_size(range_bins, arguments.half_angle_stride)
    if failures:
        print('float check FAILED in %d cases' % failures)
        return 1
    print('float check passed: every FFT error within %.0e of the peak and no CFAR decision against the float one'
          % FFT_TOLERANCE)
    return 0


if __name__ == '__main__':
    sys.exit(main())
