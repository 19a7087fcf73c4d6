#!/usr/bin/env python3
import argparse
import sys

# CELL INDEX AND BANK MAP

BIT = {'r0': 0, 'r1': 1, 'r2': 2, 'r3': 3, 'r4': 4, 'r5': 5, 'r6': 6,
       'a0': 7, 'a1': 8, 'a2': 9, 't0': 10, 't1': 11}
BIT_NAME = {position: name for name, position in BIT.items()}
CELLS = 4096
BANKS = 8


def cell(t, a, r):
    return (t << 10) | (a << 7) | r


def split(c):
    return (c >> 10) & 3, (c >> 7) & 7, c & 0x7F


def bank(c):
    t, a, r = split(c)
    g = (r & 7) ^ ((r >> 3) & 7) ^ (7 if r & 0x40 else 0)
    h = ((t & 1) << 2) | (((t >> 1) & 1) << 1)
    return a ^ g ^ h


def bank_address(c):
    t, a, r = split(c)
    return (t << 7) | r


def bit_image(position):
    return bank(1 << position)


def bitrev(value, width):
    result = 0
    for index in range(width):
        if value & (1 << index):
            result |= 1 << (width - 1 - index)
    return result


# STAGES

# dimension, stage bit, group bits u and v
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
GROUPS = 512
BUTTERFLIES = 2048
READ_TO_WRITE = 7
STAGE_GAP = 8


def stage_bits(stage, broken=None):
    dimension, s, u, v = STAGES[stage]
    if broken == s:
        u = dependent_bit(s, v)
    return BIT[s], BIT[u], BIT[v]


def dependent_bit(s, v):
    # another bit with the bank image of the stage bit, else one dependent on both
    images = [bit_image(BIT[s]), bit_image(BIT[v]), bit_image(BIT[s]) ^ bit_image(BIT[v])]
    for image in images:
        for position in range(12):
            if position not in (BIT[s], BIT[v]) and bit_image(position) == image:
                return BIT_NAME[position]
    raise ValueError(s)


def counter_bits(stage, broken=None):
    fixed = stage_bits(stage, broken)
    return [position for position in range(12) if position not in fixed]


def group_base(stage, group, broken=None):
    base = 0
    for index, position in enumerate(counter_bits(stage, broken)):
        if group & (1 << index):
            base |= 1 << position
    return base


def group_butterflies(stage, group, broken=None):
    s, u, v = stage_bits(stage, broken)
    base = group_base(stage, group, broken)
    return [base, base | (1 << u), base | (1 << v), base | (1 << u) | (1 << v)]


def pair(stage, p, broken=None):
    s = stage_bits(stage, broken)[0]
    return frozenset((bank(p), bank(p | (1 << s))))


# DISPATCH ORDER

def dispatch_order(stage, num_bfly, broken=None):
    if num_bfly == 2:
        cycles = []
        for group in range(GROUPS):
            butterflies = group_butterflies(stage, group, broken)
            cycles.append(butterflies[0:2])
            cycles.append(butterflies[2:4])
        return cycles

    # three a cycle across groups, pending pairs go last
    stream = []
    for group in range(GROUPS):
        butterflies = group_butterflies(stage, group, broken)
        carried = len(stream) % 3
        pending = [pair(stage, p, broken) for p in stream[len(stream) - carried:]]
        first = [p for p in butterflies if pair(stage, p, broken) not in pending]
        last = [p for p in butterflies if pair(stage, p, broken) in pending]
        stream.extend(first + last)
    return [stream[index:index + 3] for index in range(0, len(stream), 3)]


# RTL TABLE FOR NUM_BFLY = 3

def delta_step(stage):
    # (du, dv) of each counter bit: its bank image in the basis {s, u, v}
    s, u, v = stage_bits(stage)
    images = {}
    for bs in range(2):
        for bu in range(2):
            for bv in range(2):
                image = (bit_image(s) if bs else 0) ^ (bit_image(u) if bu else 0) ^ (bit_image(v) if bv else 0)
                images[image] = bu | (bv << 1)
    return [images[bit_image(position)] for position in counter_bits(stage)]


def delta_table(stage):
    steps = delta_step(stage)
    table = []
    accumulated = 0
    for step in steps:
        accumulated ^= step
        table.append(accumulated)
    return table


def trailing_zeros(value):
    count = 0
    while value and not value & 1:
        value >>= 1
        count += 1
    return count


def rtl_order(stage):
    # order indices (u + 2v) a group, from the table and the pending register
    table = delta_table(stage)
    orders = []
    pending = []
    for group in range(GROUPS):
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


# CHECKS

def check_stage_cycles(stage, num_bfly, broken, errors):
    cycles = dispatch_order(stage, num_bfly, broken)
    s = stage_bits(stage, broken)[0]
    name = STAGES[stage][1]
    ordered = []
    for number, butterflies in enumerate(cycles):
        cells = []
        for p in butterflies:
            cells += [p, p | (1 << s)]
        banks = [bank(c) for c in cells]
        if len(set(banks)) != len(banks):
            errors.append('NUM_BFLY %d stage %d (%s) cycle %d: cells %s in banks %s' % (
                num_bfly, stage, name, number, ' '.join('%03x' % c for c in cells), banks))
        ordered += butterflies
    expected = sorted(p for p in range(CELLS) if not p & (1 << s))
    if sorted(ordered) != expected:
        errors.append('NUM_BFLY %d stage %d (%s): butterflies not ordered exactly once' % (num_bfly, stage, name))
    limit = -(-BUTTERFLIES // num_bfly)
    if len(cycles) != limit:
        errors.append('NUM_BFLY %d stage %d (%s): %d cycles, expected %d' % (num_bfly, stage, name, len(cycles), limit))
    return cycles


def check_timeline(num_bfly, broken, errors):
    # reads go out in cycle n, writes are captured at the end of cycle n + 7
    reads = {}
    writes = {}
    read_cycle = {}
    write_cycle = {}
    start = 0
    total = 0
    for stage in range(len(STAGES)):
        cycles = dispatch_order(stage, num_bfly, broken)
        s = stage_bits(stage, broken)[0]
        for number, butterflies in enumerate(cycles):
            now = start + number
            for p in butterflies:
                for c in (p, p | (1 << s)):
                    reads.setdefault(now, []).append(c)
                    writes.setdefault(now + READ_TO_WRITE, []).append(c)
                    if stage > 0 and write_cycle.get((stage - 1, c), now) >= now:
                        errors.append('NUM_BFLY %d stage %d: cell %03x read in cycle %d before its write' % (
                            num_bfly, stage, c, now))
                    read_cycle[(stage, c)] = now
                    write_cycle[(stage, c)] = now + READ_TO_WRITE
        total += len(cycles)
        start += len(cycles) - 1 + STAGE_GAP

    for now in sorted(set(reads) | set(writes)):
        read_cells = reads.get(now, [])
        write_cells = writes.get(now, [])
        if len({bank(c) for c in write_cells}) != len(write_cells):
            errors.append('NUM_BFLY %d cycle %d: write banks conflict %s' % (
                num_bfly, now, [bank(c) for c in write_cells]))
        for c in read_cells:
            if c in write_cells:
                errors.append('NUM_BFLY %d cycle %d: read and write of cell %03x at one edge' % (num_bfly, now, c))
    return total, start - STAGE_GAP + 1 + READ_TO_WRITE


def check_rtl_table(errors):
    for stage in range(len(STAGES)):
        cycles = dispatch_order(stage, 3)
        stream = [p for butterflies in cycles for p in butterflies]
        orders = rtl_order(stage)
        for group in range(GROUPS):
            butterflies = group_butterflies(stage, group)
            expected = [butterflies[index] for index in orders[group]]
            if stream[4 * group:4 * group + 4] != expected:
                errors.append('stage %d group %d: table order %s differs from the rule' % (stage, group, orders[group]))
                return


def check_map(errors):
    places = {(bank(c), bank_address(c)) for c in range(CELLS)}
    if len(places) != CELLS:
        errors.append('bank map is not one to one')
    for stage, (dimension, s, u, v) in enumerate(STAGES):
        images = {bit_image(BIT[s]), bit_image(BIT[u]), bit_image(BIT[v])}
        span = {x ^ y ^ z for x in images | {0} for y in images | {0} for z in images | {0}}
        if len(span) != BANKS:
            errors.append('stage %d (%s): group bit images are dependent' % (stage, s))


def check_ingress(errors):
    for chirp in range(4):
        for beat in range(512):
            sample = beat >> 2
            receiver = 2 * (beat & 3)
            cells = [cell(bitrev(chirp, 2), bitrev(x, 3), bitrev(sample, 7)) for x in (receiver, receiver + 1)]
            if bank(cells[0]) == bank(cells[1]):
                errors.append('chirp %d beat %d: both words in bank %d' % (chirp, beat, bank(cells[0])))


def check_cfar(errors):
    for t in range(4):
        for group in range(2):
            for r in range(128):
                banks = [bank(cell(t, 4 * group + lane, r)) for lane in range(4)]
                if len(set(banks)) != 4:
                    errors.append('CFAR t %d agrp %d r %d: lane banks %s' % (t, group, r, banks))


def run_check(broken):
    errors = []
    check_map(errors)
    check_ingress(errors)
    check_cfar(errors)
    for num_bfly in (2, 3):
        before = len(errors)
        for stage in range(len(STAGES)):
            check_stage_cycles(stage, num_bfly, broken, errors)
        total, span = check_timeline(num_bfly, broken, errors)
        if broken is None and num_bfly == 3:
            check_rtl_table(errors)
        print('NUM_BFLY %d: %d butterfly cycles in 12 stages, %d cycles from first read to last write, %d errors' % (
            num_bfly, total, span, len(errors) - before))
    for line in errors[:20]:
        print('ERROR ' + line)
    if len(errors) > 20:
        print('ERROR ... %d more' % (len(errors) - 20))
    if errors:
        print('schedule check FAILED with %d errors' % len(errors))
        return 1
    print('schedule check passed: distinct banks in every read and write cycle, every butterfly once,')
    print('both words of every ADC beat and the four CFAR lanes of every read in distinct banks')
    return 0


def print_table():
    print('stage  bit  u   v   counter bits                    delta by trailing zeros of j')
    for stage, (dimension, s, u, v) in enumerate(STAGES):
        bits = ' '.join(BIT_NAME[position] for position in counter_bits(stage))
        table = ' '.join(str(value) for value in delta_table(stage))
        print('%5d  %-3s  %-3s %-3s %-31s %s' % (stage, s, u, v, bits, table))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--check', action='store_true', help='check both butterfly counts')
    parser.add_argument('--break', dest='broken', choices=[stage[1] for stage in STAGES],
                        help='replace group bit u of this stage with a dependent bit')
    parser.add_argument('--table', action='store_true', help='print the NUM_BFLY = 3 order table')
    arguments = parser.parse_args()
    if arguments.table:
        print_table()
    if arguments.check:
        return run_check(arguments.broken)
    return 0


if __name__ == '__main__':
    sys.exit(main())
