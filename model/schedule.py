#!/usr/bin/env python3
import argparse
import sys

# STAGES

# dimension, stage bit, group bits u and v; the 64-bin cube has no r6 stage
STAGES = [
    ('range', 'r0', 'a1', 'a2'),
    ('range', 'r1', 'a0', 'a2'),
    ('range', 'r2', 'a0', 'a1'),
    ('range', 'r3', 'a1', 'a2'),
    ('range', 'r4', 'a0', 'a2'),
    ('range', 'r5', 'a0', 'a1'),
    ('range', 'r6', 'a0', 'a1'),
    ('azimuth', 'a0', 'r1', 'r2'),
    ('azimuth', 'a1', 'r0', 'r2'),
    ('azimuth', 'a2', 'r0', 'r1'),
    ('elevation', 't0', 'r0', 'r1'),
    ('elevation', 't1', 'r0', 'r2'),
]
BANKS = 8
RANGE_BINS = (128, 64)
READ_TO_WRITE = 7
STAGE_GAP = 8


# CELL INDEX AND BANK MAP

def bitrev(value, width):
    result = 0
    for index in range(width):
        if value & (1 << index):
            result |= 1 << (width - 1 - index)
    return result


class Cube:
    def __init__(self, range_bins=128, broken_map=None):
        assert range_bins in RANGE_BINS
        self.range_bins = range_bins
        self.range_bits = range_bins.bit_length() - 1
        names = ['r%d' % index for index in range(self.range_bits)] + ['a0', 'a1', 'a2', 't0', 't1']
        self.bit = {name: position for position, name in enumerate(names)}
        self.bit_name = dict(enumerate(names))
        self.width = len(names)
        self.cells = 1 << self.width
        self.groups = self.cells // 8
        self.butterflies = self.cells // 2
        self.stages = [stage for stage in STAGES if stage[1] in self.bit]
        self.broken_map = broken_map

    def cell(self, t, a, r):
        return (t << (self.range_bits + 3)) | (a << self.range_bits) | r

    def split(self, c):
        return (c >> (self.range_bits + 3)) & 3, (c >> self.range_bits) & 7, c & (self.range_bins - 1)

    def g(self, r):
        if self.range_bits == 7:
            return (r & 7) ^ ((r >> 3) & 7) ^ (7 if r & 0x40 else 0)
        if self.broken_map == 'bank':
            return r & 7
        return (r & 7) ^ ((r >> 3) & 7)

    def bank(self, c):
        t, a, r = self.split(c)
        h = ((t & 1) << 2) | (((t >> 1) & 1) << 1)
        return a ^ self.g(r) ^ h

    def bank_address(self, c):
        t, a, r = self.split(c)
        if self.broken_map == 'address':
            r &= self.range_bins // 2 - 1
        return (t << self.range_bits) | r

    def bit_image(self, position):
        return self.bank(1 << position)

    # GROUPS

    def stage_bits(self, stage, broken=None):
        dimension, s, u, v = self.stages[stage]
        if broken == s:
            u = self.dependent_bit(s, v)
        return self.bit[s], self.bit[u], self.bit[v]

    def dependent_bit(self, s, v):
        # another bit with the bank image of the stage bit, else one dependent on both
        image_s = self.bit_image(self.bit[s])
        image_v = self.bit_image(self.bit[v])
        for image in (image_s, image_v, image_s ^ image_v):
            for position in range(self.width):
                if position not in (self.bit[s], self.bit[v]) and self.bit_image(position) == image:
                    return self.bit_name[position]
        raise ValueError(s)

    def counter_bits(self, stage, broken=None):
        fixed = self.stage_bits(stage, broken)
        return [position for position in range(self.width) if position not in fixed]

    def group_base(self, stage, group, broken=None):
        base = 0
        for index, position in enumerate(self.counter_bits(stage, broken)):
            if group & (1 << index):
                base |= 1 << position
        return base

    def group_butterflies(self, stage, group, broken=None):
        s, u, v = self.stage_bits(stage, broken)
        base = self.group_base(stage, group, broken)
        return [base, base | (1 << u), base | (1 << v), base | (1 << u) | (1 << v)]

    def pair(self, stage, p, broken=None):
        s = self.stage_bits(stage, broken)[0]
        return frozenset((self.bank(p), self.bank(p | (1 << s))))

    # DISPATCH ORDER

    def dispatch_order(self, stage, num_bfly, broken=None):
        if num_bfly == 2:
            cycles = []
            for group in range(self.groups):
                butterflies = self.group_butterflies(stage, group, broken)
                cycles.append(butterflies[0:2])
                cycles.append(butterflies[2:4])
            return cycles

        # three a cycle across groups, pending pairs go last
        stream = []
        for group in range(self.groups):
            butterflies = self.group_butterflies(stage, group, broken)
            carried = len(stream) % 3
            pending = [self.pair(stage, p, broken) for p in stream[len(stream) - carried:]]
            first = [p for p in butterflies if self.pair(stage, p, broken) not in pending]
            last = [p for p in butterflies if self.pair(stage, p, broken) in pending]
            stream.extend(first + last)
        return [stream[index:index + 3] for index in range(0, len(stream), 3)]

    # RTL TABLE FOR NUM_BFLY = 3

    def delta_step(self, stage):
        # (du, dv) of each counter bit: its bank image in the basis {s, u, v}
        s, u, v = self.stage_bits(stage)
        images = {}
        for bs in range(2):
            for bu in range(2):
                for bv in range(2):
                    image = ((self.bit_image(s) if bs else 0) ^ (self.bit_image(u) if bu else 0)
                             ^ (self.bit_image(v) if bv else 0))
                    images[image] = bu | (bv << 1)
        return [images[self.bit_image(position)] for position in self.counter_bits(stage)]

    def delta_table(self, stage):
        table = []
        accumulated = 0
        for step in self.delta_step(stage):
            accumulated ^= step
            table.append(accumulated)
        return table

    def rtl_order(self, stage):
        # order indices (u + 2v) a group, from the table and the pending register
        table = self.delta_table(stage)
        orders = []
        pending = []
        for group in range(self.groups):
            carried = group % 3
            if group == 0:
                matched = []
            else:
                delta = table[trailing_zeros(group)]
                matched = [index ^ delta for index in pending[len(pending) - carried:]] if carried else []
            order = [index for index in range(4) if index not in matched] + sorted(matched)
            orders.append(order)
            pending = order
        return orders


def trailing_zeros(value):
    count = 0
    while value and not value & 1:
        value >>= 1
        count += 1
    return count


# CHECKS

def check_stage_cycles(cube, stage, num_bfly, broken, errors):
    cycles = cube.dispatch_order(stage, num_bfly, broken)
    s = cube.stage_bits(stage, broken)[0]
    name = cube.stages[stage][1]
    ordered = []
    for number, butterflies in enumerate(cycles):
        cells = []
        for p in butterflies:
            cells += [p, p | (1 << s)]
        banks = [cube.bank(c) for c in cells]
        if len(set(banks)) != len(banks):
            errors.append('NUM_BFLY %d stage %d (%s) cycle %d: cells %s in banks %s' % (
                num_bfly, stage, name, number, ' '.join('%03x' % c for c in cells), banks))
        ordered += butterflies
    expected = sorted(p for p in range(cube.cells) if not p & (1 << s))
    if sorted(ordered) != expected:
        errors.append('NUM_BFLY %d stage %d (%s): butterflies not ordered exactly once' % (num_bfly, stage, name))
    limit = -(-cube.butterflies // num_bfly)
    if len(cycles) != limit:
        errors.append('NUM_BFLY %d stage %d (%s): %d cycles, expected %d' % (num_bfly, stage, name, len(cycles), limit))
    return cycles


def check_timeline(cube, num_bfly, broken, errors):
    # reads go out in cycle n, writes are captured at the end of cycle n + 7
    reads = {}
    writes = {}
    write_cycle = {}
    start = 0
    total = 0
    for stage in range(len(cube.stages)):
        cycles = cube.dispatch_order(stage, num_bfly, broken)
        s = cube.stage_bits(stage, broken)[0]
        for number, butterflies in enumerate(cycles):
            now = start + number
            for p in butterflies:
                for c in (p, p | (1 << s)):
                    reads.setdefault(now, []).append(c)
                    writes.setdefault(now + READ_TO_WRITE, []).append(c)
                    if stage > 0 and write_cycle.get((stage - 1, c), now) >= now:
                        errors.append('NUM_BFLY %d stage %d: cell %03x read in cycle %d before its write' % (
                            num_bfly, stage, c, now))
                    write_cycle[(stage, c)] = now + READ_TO_WRITE
        total += len(cycles)
        start += len(cycles) - 1 + STAGE_GAP

    for now in sorted(set(reads) | set(writes)):
        read_cells = reads.get(now, [])
        write_cells = writes.get(now, [])
        if len({cube.bank(c) for c in write_cells}) != len(write_cells):
            errors.append('NUM_BFLY %d cycle %d: write banks conflict %s' % (
                num_bfly, now, [cube.bank(c) for c in write_cells]))
        written = {(cube.bank(c), cube.bank_address(c)) for c in write_cells}
        for c in read_cells:
            if (cube.bank(c), cube.bank_address(c)) in written:
                errors.append('NUM_BFLY %d cycle %d: read and write of cell %03x at one edge' % (num_bfly, now, c))
    return total, start - STAGE_GAP + 1 + READ_TO_WRITE


def check_rtl_table(cube, errors):
    for stage in range(len(cube.stages)):
        cycles = cube.dispatch_order(stage, 3)
        stream = [p for butterflies in cycles for p in butterflies]
        orders = cube.rtl_order(stage)
        for group in range(cube.groups):
            butterflies = cube.group_butterflies(stage, group)
            expected = [butterflies[index] for index in orders[group]]
            if stream[4 * group:4 * group + 4] != expected:
                errors.append('stage %d group %d: table order %s differs from the rule' % (stage, group, orders[group]))
                return


def check_map(cube, errors):
    places = {(cube.bank(c), cube.bank_address(c)) for c in range(cube.cells)}
    if len(places) != cube.cells:
        errors.append('bank map is not one to one: %d places for %d cells' % (len(places), cube.cells))
    words = cube.cells // BANKS
    if any(address >= words for bank, address in places):
        errors.append('bank address beyond %d words' % words)
    for stage, (dimension, s, u, v) in enumerate(cube.stages):
        images = {cube.bit_image(cube.bit[name]) for name in (s, u, v)} | {0}
        span = {x ^ y ^ z for x in images for y in images for z in images}
        if len(span) != BANKS:
            errors.append('stage %d (%s): group bit images are dependent' % (stage, s))


def check_ingress(cube, errors):
    beats = 4 * cube.range_bins
    for chirp in range(4):
        for beat in range(beats):
            sample = beat >> 2
            receiver = 2 * (beat & 3)
            cells = [cube.cell(bitrev(chirp, 2), bitrev(x, 3), bitrev(sample, cube.range_bits))
                     for x in (receiver, receiver + 1)]
            if cube.bank(cells[0]) == cube.bank(cells[1]):
                errors.append('chirp %d beat %d: both words in bank %d' % (chirp, beat, cube.bank(cells[0])))


def check_cfar(cube, errors):
    for t in range(4):
        for group in range(2):
            for r in range(cube.range_bins):
                banks = [cube.bank(cube.cell(t, 4 * group + lane, r)) for lane in range(4)]
                if len(set(banks)) != 4:
                    errors.append('CFAR t %d agrp %d r %d: lane banks %s' % (t, group, r, banks))


def run_check(cube, broken):
    errors = []
    check_map(cube, errors)
    map_errors = len(errors)
    check_ingress(cube, errors)
    check_cfar(cube, errors)
    stages = len(cube.stages)
    for num_bfly in (2, 3):
        before = len(errors)
        for stage in range(stages):
            check_stage_cycles(cube, stage, num_bfly, broken, errors)
        total, span = check_timeline(cube, num_bfly, broken, errors)
        # the table form needs independent group bits, which a bad map has not
        if broken is None and num_bfly == 3 and not map_errors:
            check_rtl_table(cube, errors)
        print('%d bins, NUM_BFLY %d: %d butterfly cycles in %d stages, %d cycles from first read to last write, '
              '%d errors' % (cube.range_bins, num_bfly, total, stages, span, len(errors) - before))
    for line in errors[:20]:
        print('ERROR %d bins: %s' % (cube.range_bins, line))
    if len(errors) > 20:
        print('ERROR %d bins: ... %d more' % (cube.range_bins, len(errors) - 20))
    return len(errors)


def print_table(cube):
    print('%d range bins' % cube.range_bins)
    print('stage  bit  u   v   counter bits                    delta by trailing zeros of j')
    for stage, (dimension, s, u, v) in enumerate(cube.stages):
        bits = ' '.join(cube.bit_name[position] for position in cube.counter_bits(stage))
        table = ' '.join(str(value) for value in cube.delta_table(stage))
        print('%5d  %-3s  %-3s %-3s %-31s %s' % (stage, s, u, v, bits, table))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--check', action='store_true', help='check both butterfly counts')
    parser.add_argument('--range-bins', type=int, choices=RANGE_BINS, action='append',
                        help='cube size to check, 128 or 64 (default both)')
    parser.add_argument('--break', dest='broken', choices=[stage[1] for stage in STAGES],
                        help='replace group bit u of this stage with a dependent bit')
    parser.add_argument('--broken-map', choices=['bank', 'address'],
                        help='64 bins only: g(r) = r[2:0], or an address without r[5]')
    parser.add_argument('--table', action='store_true', help='print the NUM_BFLY = 3 order table')
    arguments = parser.parse_args()
    sizes = arguments.range_bins or list(RANGE_BINS)
    if arguments.broken_map and sizes != [64]:
        parser.error('--broken-map needs --range-bins 64')
    cubes = [Cube(size, arguments.broken_map) for size in sizes]
    if arguments.broken == 'r6' and 64 in sizes:
        parser.error('the 64-bin cube has no r6 stage')

    if arguments.table:
        for cube in cubes:
            print_table(cube)
    if not arguments.check:
        return 0

    errors = sum(run_check(cube, arguments.broken) for cube in cubes)
    if errors:
        print('schedule check FAILED with %d errors' % errors)
        return 1
    print('schedule check passed for %s range bins: distinct banks in every read and write cycle, every butterfly'
          % ' and '.join(str(size) for size in sizes))
    print('once, a one-to-one map, both words of every ADC beat and the four CFAR lanes of every read in distinct banks')
    return 0


if __name__ == '__main__':
    sys.exit(main())
