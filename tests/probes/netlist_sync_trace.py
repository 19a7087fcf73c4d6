#!/usr/bin/env python3
"""Probes of run record 037: a netlist simulation traced against the RTL's, flip-flop by flip-flop.

    netlist_sync_trace.py nba-primitives OUT.v
        Writes a copy of the kit's primitives.v in which the rising-edge flip-flop tables
        (udp_dff$P and udp_dff$PR) are modules that update their output with a nonblocking assignment.
    netlist_sync_trace.py first RTL_TRACE NETLIST_TRACE NETLIST [--to NS] [--count N] [--net-delay-ps PS]
        Lists the flip-flops of NETLIST whose value in NETLIST_TRACE departs from the register of the same
        name in RTL_TRACE after both had agreed, earliest first.
    netlist_sync_trace.py syncs TRACE NETLIST
        For each two-stage synchronizer (first_stage, second_stage) of NETLIST, counts the changes of the
        second stage that fall at the same time as a change of the first stage.

Traces are FST or VCD files of the idle check's wrapper (darter_power_top, dumped from bench.dut), read
with pywellen (python3 -m pip install pywellen). Nothing here is run by the checks or CI.
"""
import argparse
import bisect
import os
import re
import sys

SCOPE = 'darter_power_top.bench.dut.'
FLOP = re.compile(r'^\s*sky130_fd_sc_hd__((?:s?df|edf)\w+)\s+\\?(\S+)\s', re.M)


def waveform(path):
    import pywellen
    return {var.full_name: var for var in pywellen.Waveform(path).all_vars()}


def nba_primitives(out):
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v')
    text = open(kit).read()
    for name in ('udp_dff$P', 'udp_dff$PR'):
        pattern = re.compile(r'primitive sky130_fd_sc_hd__' + re.escape(name) + r' \(.*?endprimitive', re.S)
        text, count = pattern.subn('// table replaced by a module at the end of this file', text)
        if count != 1:
            sys.exit(f'{kit}: {count} definitions of {name}')
    text += '''
// Run record 037: rising-edge flip-flops that update their output with a nonblocking assignment.
module sky130_fd_sc_hd__udp_dff$P (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule
module sky130_fd_sc_hd__udp_dff$PR (output reg Q, input D, input CLK, input RESET);
  always @(posedge CLK or posedge RESET)
    if (RESET) Q <= 1'b0;
    else Q <= D;
endmodule
'''
    open(out, 'w').write(text)


def rtl_bit(rtl, instance):
    """The RTL variable and bit of a netlist flip-flop named reg[i]...$_KIND_."""
    base = re.sub(r'\$.*$', '', instance)
    match = re.match(r'^(.*?)((?:\[\d+\])*)$', base)
    register, indices = match.group(1), re.findall(r'\d+', match.group(2))
    for keep in range(len(indices), -1, -1):
        for name in (SCOPE + register + ''.join(f'[{i}]' for i in indices[:keep]),
                     SCOPE + register + ''.join(f'.[{i}]' for i in indices[:keep])):
            if name in rtl:
                rest = indices[keep:]
                if len(rest) > 1:
                    return None, None
                return rtl[name], int(rest[0]) if rest else 0
    return None, None


def first(args):
    rtl = waveform(args.rtl)
    net = waveform(args.net)
    end = args.to * 1000 if args.to is not None else float('inf')
    found, differing, unmapped, undefined, mapped = [], [], 0, 0, 0
    for cell, instance in FLOP.findall(open(args.netlist).read()):
        q = SCOPE + instance + '.Q'
        var, bit = rtl_bit(rtl, instance)
        if q not in net or var is None:
            unmapped += 1
            continue
        mapped += 1
        n = [(t - args.net_delay_ps, v) for t, v in net[q].tv]
        r = [(t, (v >> bit) & 1 if var.bitwidth > 1 and isinstance(v, int) else v) for t, v in var.tv]
        n_times, r_times = [t for t, _ in n], [t for t, _ in r]
        agreed = False
        for t in sorted(set(n_times) | set(r_times)):
            if t > end:
                break
            i, j = bisect.bisect_right(n_times, t) - 1, bisect.bisect_right(r_times, t) - 1
            if i < 0 or j < 0:
                continue
            if n[i][1] == r[j][1]:
                agreed = True
            elif agreed:
                found.append((t, instance, cell, n[i][1], r[j][1]))
                break
        else:
            if not agreed and all(v == 'x' for _, v in n):
                undefined += 1
            elif not agreed:
                differing.append(instance)
    print(f'{mapped} flip-flops compared, {unmapped} without an RTL register (spares), '
          f'{undefined} unknown throughout (a four-state run), {len(differing)} known and never equal to the RTL')
    for instance in differing[:args.count]:
        print(f'  never equal: {instance}')
    for t, instance, cell, a, b in sorted(found)[:args.count]:
        print(f'{t / 1000:10.3f} ns  {instance}  ({cell})  netlist {a}  RTL {b}')
    if not found:
        print('no flip-flop departs from the RTL')


def syncs(args):
    trace = waveform(args.trace)
    names = sorted({instance.split('.first_stage')[0] for _, instance in FLOP.findall(open(args.netlist).read())
                    if '.first_stage' in instance})
    for name in names:
        stages = []
        for stage in ('first_stage', 'second_stage'):
            key = next((k for k in trace if k.startswith(SCOPE + name + '.' + stage + '$') and k.endswith('.Q')), None)
            stages.append(list(trace[key].tv)[1:] if key else [])
        first_times = {t for t, _ in stages[0]}
        same = sum(1 for t, _ in stages[1] if t in first_times)
        print(f'{name:42s} first stage {len(stages[0]):5d} changes, second stage {len(stages[1]):5d}, '
              f'at the same time {same:5d}')


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
sub = parser.add_subparsers(dest='command', required=True)
p = sub.add_parser('nba-primitives')
p.add_argument('out')
p = sub.add_parser('first')
p.add_argument('rtl')
p.add_argument('net')
p.add_argument('netlist')
p.add_argument('--to', type=int, help='last time compared, ns (the shorter trace\'s end)')
p.add_argument('--count', type=int, default=10)
p.add_argument('--net-delay-ps', type=int, default=0, help='clock-to-q of the netlist\'s flops, taken off their times')
p = sub.add_parser('syncs')
p.add_argument('trace')
p.add_argument('netlist')
args = parser.parse_args()
{'nba-primitives': lambda a: nba_primitives(a.out), 'first': first, 'syncs': syncs}[args.command](args)
