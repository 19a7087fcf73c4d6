run,source,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow_edges,router_drc,std_cell_area_um2,record
p1,working tree before 968ebf8 (first RTL landing),synthesis and floorplan,,,,,,421771,001_first_synthesis.rst
p1b,same with NUM_BFLY=3,synthesis,,,,,,490807,001_first_synthesis.rst
p3,working tree before 968ebf8,detailed placement (density 0.62),0.993,0,,1,,493004,002_placement_density.rst
p4,working tree before 968ebf8,detailed placement (density 0.45),0.719,0,,1,,493513,002_placement_density.rst
p7,working tree at 968ebf8,detailed placement,1.096,0,,0,,501330,002_placement_density.rst
b1,p7,GDS,0.638,0,0.113,0,3,511633,003_antenna_pin_buffers.rst
b2,p7 with SRAM pin buffers,ECO (stopped on shorts),0.942,0,0.150,0,5,520588,004_grid_halo.rst
b5,p7 with bank grid halo,GDS,0.955,0,0.110,0,0,515907,004_grid_halo.rst
f1,3836ec8 whole sign-off run 1,GDS and sign-off (electrical drc mutants failed),1.235,0,0.125,0,3,530018,007_first_signoff.rst
f2,b0855f6 whole sign-off run 2,GDS and sign-off (electrical failed),0.700,0,0.082,0,0,523521,008_second_signoff.rst
f3,9efdc78 rebuilt in a separate folder,GDS and partial sign-off (electrical slack clocks pass),1.002,0,0.091,0,,520233,008_second_signoff.rst
f4,13fee79 whole sign-off run 3,GDS and sign-off (SIGNOFF PASS; own checks miss clock insertion and idle ratio),1.001,0,0.091,0,0,520233,010_third_signoff.rst
c1,d37c02e with unit groups under the CFAR and engine gates,GDS (clock tree figures only),,,,,,,012_clock_insertion.rst
c2,d37c02e with a trunk buffer for each gate,GDS,0.898,0,0.127,,,524333,012_clock_insertion.rst
c3,a4ec4a9 (one buf_16 trunk; lockups and balance fixed),GDS,0.890,0,0.139,,,523796,012_clock_insertion.rst
c4,2fc4242 (c3 with the clk_scan port buffer as clkbuf_8),GDS,0.923,0,0.126,,,521553,012_clock_insertion.rst
f5,33ea656 whole sign-off run (c3 layout),GDS and sign-off (electrical failed on the clk_scan port buffer; stopped in DRC),,,,,,,013_release.rst
f6,2fc4242 make signoff from a clean clone,GDS and sign-off (SIGNOFF PASS; own checks miss clock insertion),1.054,0,0.126,0,0,521553,013_release.rst
r1,b191b92 signoff run --release on the f6 build,sign-off (SIGNOFF PASS with the release bars),1.054,0,0.126,0,0,521553,013_release.rst
a1,89f2e83 gate copies per unit with planned trees (from the f6 placement),GDS (flow extraction; final summary not kept; setup at global route 0.973),,,,0,0,,014_unit_clock_gates.rst
a2r,a1 with trunk repeaters among gate groups and the wide rule (working tree),GDS (flow extraction; final summary not kept; setup at global route 0.957),,,,0,0,,015_trunk_edge.rst
a2,af42398 gates at a hub with unit roots,GDS (flow extraction),0.918,0,0.115,0,0,519438,015_trunk_edge.rst
a2b,a2 with a repeater at the hub (working tree),GDS (flow extraction),0.899,0,0.109,0,0,518570,015_trunk_edge.rst
a2d,a2 with the routed balance rounding up by 0.04 ns (working tree),GDS (flow extraction; setup 0.803 at ss),0.803,0,,0,0,,015_trunk_edge.rst
a3,0469a95 cluster moved south with the routed balance,GDS (flow extraction),1.072,0,0.112,0,0,520616,016_cluster_south.rst
a3c,a3 with leaves limited to a 120 um box (working tree),GDS (flow extraction),0.209,0,0.079,0,0,521769,016_cluster_south.rst
a3d,a3 with leaves limited to a 180 um box (working tree),GDS (flow extraction),0.256,0,0.087,0,0,517012,016_cluster_south.rst
a1b,a3d without the placement blockage (working tree),GDS (flow extraction),0.758,0,0.114,0,0,517860,016_cluster_south.rst
a3e,d574b49 leaves limited to a 150 um box,GDS (flow extraction),1.272,0,0.078,0,0,531084,016_cluster_south.rst
f7,36d64d0 make signoff from a clean clone,GDS and sign-off (SIGNOFF PASS; own checks pass but the routed equivalence proof is inconclusive),1.368,0,0.071,0,0,531084,017_release_1_1.rst
r2,2241e1e signoff run --release on the f7 build,sign-off (SIGNOFF PASS with the release bars),1.368,0,0.071,0,0,531084,017_release_1_1.rst
f8a,789dc61 make signoff from a clean clone (spare cells and lane controls),GDS and sign-off (SIGNOFF FAIL: goals; die two sites wider than frozen; stopped in own checks),1.229,0,0.072,0,0,542330,018_release_1_2.rst
f8,c8032e2 make signoff from a clean clone (frozen core),GDS and sign-off (SIGNOFF PASS; every own check passes),1.059,0,0.068,0,0,545498,018_release_1_2.rst
r3,af3618a make signoff --release from a clean clone,GDS and sign-off (SIGNOFF PASS with the release bars; every own check passes; same DEF as f8),1.059,0,0.068,0,0,545498,018_release_1_2.rst
f9a,63983ba make signoff from a clean clone (release 1.2.1 metal ECO),GDS and sign-off (SIGNOFF FAIL: patched sources not built; every check but lock ERROR),,,,0,0,,019_release_1_2_1.rst
f9b,94b8479 make signoff from a clean clone,GDS and sign-off (SIGNOFF FAIL: electrical; window_active tap 140 fF and 2.04 ns),1.060,0,0.068,0,0,545500,019_release_1_2_1.rst
f9,5bd7006 make signoff from a clean clone,GDS and sign-off (SIGNOFF PASS with [frozen] against release 1.2; own checks pass),1.062,0,0.068,0,0,545498,019_release_1_2_1.rst
r4,00d678f make signoff --release from a clean clone,GDS and sign-off (SIGNOFF PASS with the release bars and [frozen]; every own check passes; same DEFs as f9),1.062,0,0.068,0,0,545498,019_release_1_2_1.rst
p10,534e0dc (release 1.2.1 RTL at 10 ns),detailed placement (ideal clocks at ss),0.562,0,,,,,020_grade_100.rst
g10a,534e0dc with the pins of the pin placer,GDS (flow extraction; drop-in check fails on 123 moved pins),0.416,0,0.074,0,0,543800,020_grade_100.rst
g10b,4dc89f0 pins of release 1.2.1,GDS (flow extraction; drop-in check passes),0.271,0,0.047,0,0,544804,020_grade_100.rst
q10,g10b sign-off timing only,sign-off slack clocks electrical sdc constrained exceptions (all pass),0.293,0,0.046,0,0,544804,020_grade_100.rst
f10,8b25eb9 make signoff --record from a clean clone,GDS and sign-off (SIGNOFF PASS; every own check passes; lock not applicable outside the project folder),0.293,0,0.046,0,0,544804,021_release_2_0.rst
r5,c658940 make signoff --release from a clean clone beside the locked files,GDS and sign-off (SIGNOFF PASS with the release bars and the lock; every own check passes; same DEF as f10),0.293,0,0.046,0,0,544804,021_release_2_0.rst
l10a,e8669df with a leaf box of 120 um,GDS (flow extraction; lane paths +0.979 ns),0.570,0,0.047,0,0,551291,022_lane_paths_10ns.rst
l10b,e8669df with a leaf box of 180 um,GDS (flow extraction; lane paths +0.815 ns),0.397,0,0.117,0,0,544254,022_lane_paths_10ns.rst
l10c,e8669df with a leaf box of 225 um,GDS (flow extraction; lane paths +0.885 ns),0.423,0,0.114,0,0,546945,022_lane_paths_10ns.rst
m1,working tree before c5dc118 (both outlines from one tree) with OUTLINE=mission,GDS (flow extraction; routed DEF equal to r5's),0.271,0,0.047,0,0,544804,023_compact_floorplan.rst
k1,working tree before c5dc118 with OUTLINE=compact (first compact floorplan),GDS (flow extraction; 23 gcell edges one track over at the trial global route),0.649,0,0.143,23,0,542157,023_compact_floorplan.rst
f11,b1ce989 make signoff OUTLINE=compact --record from a clean clone beside the locked files,GDS and sign-off (SIGNOFF PASS; every own check passes; same DEF as k1),0.725,0,0.132,23,0,542157,024_release_3_0.rst
r6,264cfdf make signoff OUTLINE=compact --release from a clean clone beside the locked files,GDS and sign-off (SIGNOFF PASS with the release bars and the lock; every own check passes; same DEF as f11),0.725,0,0.132,23,0,542157,024_release_3_0.rst
m20,cc0c4fc (release 2.0's routed DEF) signoff --only power and ir,sign-off power and IR (106.911 mW; 0.831 mV),,,,,,,025_power_measured.rst
m30,cc0c4fc (release 3.0's routed DEF) OUTLINE=compact signoff --only power and ir,sign-off power and IR (104.953 mW; 0.831 mV),,,,,,,025_power_measured.rst
b20,cc0c4fc make idle-ratio power-breakdown,idle check and breakdown (48.758 mW full load; 4.071 mW ARMED),,,,,,,025_power_measured.rst
b30,cc0c4fc make idle-ratio power-breakdown OUTLINE=compact,idle check and breakdown (46.853 mW full load; 3.796 mW ARMED),,,,,,,025_power_measured.rst
pp20,cc0c4fc placed database of release 2.0 with the idle check's windows,detailed placement power (41.301 mW full load; 2.232 mW ARMED),,,,,,,025_power_measured.rst
pp30,cc0c4fc placed database of release 3.0 with the idle check's windows,detailed placement power (38.857 mW full load; 2.289 mW ARMED),,,,,,,025_power_measured.rst
spA,53ae8fa OUTLINE=compact stage power at placement (port gates),detailed placement power (39.722 mW full load; 2.320 mW ARMED),,,,,,,026_power_changes.rst
spB,e8e6a83 OUTLINE=compact stage power at placement (and held write inputs),detailed placement power (37.015 mW full load; 2.280 mW ARMED),,,,,,,026_power_changes.rst
spC,0f4e85b OUTLINE=compact stage power at placement (and held read address),detailed placement power (37.757 mW full load; 2.442 mW ARMED),,,,,,,026_power_changes.rst
spD,d0c8882 OUTLINE=compact stage power at placement (port gates; held write inputs; CFAR hold),detailed placement power (35.889 mW full load; 2.334 mW ARMED),,,,,,,026_power_changes.rst
spD20,d0c8882 stage power at placement,detailed placement power (38.290 mW full load; 2.303 mW ARMED),,,,,,,026_power_changes.rst
ck1,working tree before 1f396dd with leaves sized by load,GDS (flow extraction; clk_core 4.098 ns latest and 1.553 ns skew; taken back),0.101,0,0.094,,0,551570,026_power_changes.rst
e20,3c0cfea make gds,GDS (flow extraction; 83.475 mW sign-off power; 47.574 mW full load; 3.570 mW ARMED),0.234,0,0.073,,0,559029,026_power_changes.rst
e30,3c0cfea make gds OUTLINE=compact,GDS (flow extraction; 82.520 mW sign-off power; 45.632 mW full load; 3.861 mW ARMED),0.297,0,0.137,,0,550307,026_power_changes.rst
f12,a73341d make signoff --record from a clean clone beside the locked files,GDS and sign-off (SIGNOFF FAIL on the stale pending row of the met power goal alone; own checks pass but the idle check's full-load bound),0.181,0,0.081,,0,559029,027_releases_2_1_3_1.rst
f13,9cc3d14 make signoff OUTLINE=compact --record from a clean clone beside the locked files,GDS and sign-off (SIGNOFF PASS; own checks pass but the idle check's full-load and ARMED bounds),0.388,0,0.128,,0,550307,027_releases_2_1_3_1.rst
r7,a4c028a make signoff --release from a clean clone beside the locked files,GDS and sign-off (SIGNOFF PASS with the release bars and the record; own checks pass but the idle check's full-load bound; same DEF as f12),0.181,0,0.081,,0,559029,027_releases_2_1_3_1.rst
r8,a4c028a make signoff OUTLINE=compact --release from a clean clone beside the locked files,GDS and sign-off (SIGNOFF PASS with the release bars and the record; own checks pass but the idle check's full-load and ARMED bounds; same DEF as f13),0.388,0,0.128,,0,550307,027_releases_2_1_3_1.rst
d20,f10's routed DEF (release 2.0) make power-breakdown HELD_WRITE=no with the breakdown of f6d1bd0,power breakdown (write path 10.472 mW at full load; dout1 logic 0.509 mW),,,,,,,028_second_power_measured.rst
d21,f12's routed DEF (release 2.1) make power-breakdown with the breakdown of f6d1bd0,power breakdown (write path 11.602 mW at full load; held copy 6.32 mW given back against 5.17 mW saved; dout1 logic 0.594 mW),,,,,,,028_second_power_measured.rst
d30,r6's routed DEF (release 3.0) make power-breakdown HELD_WRITE=no with the breakdown of f6d1bd0,power breakdown (write path 8.961 mW at full load; dout1 logic 0.899 mW),,,,,,,028_second_power_measured.rst
d31,f13's routed DEF (release 3.1) make power-breakdown with the breakdown of f6d1bd0,power breakdown (write path 10.985 mW at full load; held copy 6.38 mW given back against 4.29 mW saved; dout1 logic 0.644 mW),,,,,,,028_second_power_measured.rst
s22,6702a44 synthesized netlist as an unplaced DEF with the breakdown of f6d1bd0,power breakdown groups only (16 held group gates found; the locked workload fails on the netlist in the idle check's simulation),,,,,,,028_second_power_measured.rst
h1,6702a44 make stage-power POWER_STAGE=sizing (both outlines; release tree scripts),sizing recovery (std cells 41.136 and 39.009 mW at full load on placement wires),,,,,,,029_second_power_changes.rst
h2,5dbd2cd make stage-power POWER_STAGE=sizing (both outlines),sizing recovery (std cells 40.636 and 38.614 mW at full load on placement wires),,,,,,,029_second_power_changes.rst
h3,5dbd2cd with the new tree scripts make final (both outlines),final DEF (mission: std cells 44.782 mW; clk_core 2.926 ns and 0.470 ns; compact: 43.781 mW; skew 0.633 ns),0.321,0,0.111,,0,553102,029_second_power_changes.rst
h4,h3 with a second root for the group gates and SRAM spines delayed at both balance steps make final (both outlines),final DEF (mission 45.249 mW and skew 0.605 ns; compact 44.652 mW and skew 0.574 ns),0.255,0,0.086,,0,554472,029_second_power_changes.rst
h5,2d876ea without the held region make final (both outlines),final DEF (mission 41.262 and 3.631 mW; every clock margin met; compact 39.686 and 3.918 mW; clk_core 3.383 ns and 0.644 ns),0.543,0,0.143,,0,559445,029_second_power_changes.rst
h6,2d876ea make final (both outlines),final DEF (mission 40.960 and 3.480 mW; a write pin latest; compact 40.305 and 3.861 mW; skew 0.505 ns),0.419,0,0.089,,0,556010,029_second_power_changes.rst
h7,2d876ea with wider always-on leaves and a root for each port's spines make final (both outlines),final DEF (mission 41.020 and 3.311 mW; skew 0.551 ns; compact 40.131 and 3.668 mW; clk_core 3.147 ns),0.348,0,0.105,,0,556486,029_second_power_changes.rst
h8,2d876ea with the group gates on the crossbar's root make final (both outlines),final DEF (mission skew 0.542 ns and a write pin latest; compact clk_core 3.121 ns and skew 0.537 ns),0.357,0,0.102,,0,,029_second_power_changes.rst
h9,4051055 make final (both outlines),final DEF (mission as h5; compact 40.137 and 3.647 mW; clk_core 3.040 ns and 0.483 ns; every target of the round met),0.543,0,0.143,,0,559445,029_second_power_changes.rst
f14,4051055 make signoff --record from a clean clone beside the locked files,GDS and sign-off (SIGNOFF PASS; every own check passes),0.602,0,0.128,,0,559445,030_releases_2_2_3_2.rst
f15,4051055 make signoff OUTLINE=compact --record from a clean clone beside the locked files (flow built first in the clone),GDS and sign-off (SIGNOFF PASS; every own check passes),0.537,0,0.136,,0,560356,030_releases_2_2_3_2.rst
r9,c7ee3f1 make signoff --release from a clean clone beside the locked files,GDS and sign-off (SIGNOFF PASS with the release bars and the record; every own check passes; same DEF as f14),0.602,0,0.128,,0,559445,030_releases_2_2_3_2.rst
r10,c7ee3f1 make signoff OUTLINE=compact --release from a clean clone beside the locked files (flow built first in the clone),GDS and sign-off (SIGNOFF PASS with the release bars and the record; every own check passes; same DEF as f15),0.537,0,0.136,,0,560356,030_releases_2_2_3_2.rst
s23,6702a44 make synth THREADS=4; netlist written to DEF without placement; the idle check's netlist bench,synthesis (workload fails in the netlist simulation: 146 errors; a simulation artefact),,,,,,442847,031_s22_trace.rst
s24,c7ee3f1 (release 2.2) same as s23,synthesis (workload fails in the netlist simulation: 146 errors; a simulation artefact),,,,,,443734,031_s22_trace.rst
s25,a4c028a (release 2.1) same as s23,synthesis (workload fails in the netlist simulation: 146 errors; a simulation artefact),,,,,,,031_s22_trace.rst
n1,34429f9 make synth floorplan place congestion OUTLINE=short THREADS=8 (path-classes-placed from e3dda31),placement (trial route: 30 gcell edges over capacity),0.571,0,,30,,,033_short_floorplan.rst
k2,34429f9 make place congestion OUTLINE=compact THREADS=6 (reference for n1),placement (trial route: 318 gcell edges over capacity),0.389,0,,318,,,033_short_floorplan.rst
n1g,34429f9 make gds OUTLINE=short THREADS=8 after n1's placement; signoff --only timing layout decks logic size goals,GDS and sign-off without the bench (22 checks pass; goals fails for want of the bench figure),0.515,0,0.099,51,0,550633,035_short_layout.rst
rb1,236ce03 make gds THREADS=4 from a clean clone (release 2.2 rebuilt),GDS (DEF equal to run f14's byte for byte),,,,,0,,036_release_4_0.rst
rb2,236ce03 make gds OUTLINE=compact THREADS=4 from the same clone (release 3.2 rebuilt),GDS (DEF equal to run f15's byte for byte),,,,,0,,036_release_4_0.rst
f16,7ff5dc2 make signoff OUTLINE=short SIGNOFF_ARGS=--record from a clean clone beside the locked files,GDS and sign-off (SIGNOFF FAIL: gatesim of the routed netlist fails the 64-bin registers run through shift; every own check passes),0.515,0,0.099,,0,550633,036_release_4_0.rst
f17,5f25bc9 make signoff OUTLINE=short SIGNOFF_ARGS=--record from a clean clone beside the locked files,GDS and sign-off (SIGNOFF PASS with 29 checks; every own check passes; DEF as n1),0.515,0,0.099,,0,550633,036_release_4_0.rst
r11,df3976b make signoff OUTLINE=short SIGNOFF_ARGS=--release from a clean clone beside the locked files,GDS and sign-off (SIGNOFF PASS with the release bars and the record; every own check passes; same DEF as f17),0.515,0,0.099,,0,550633,036_release_4_0.rst
rb3,df3976b make gds and make gds OUTLINE=compact THREADS=4 from a clean clone (releases 2.2 and 3.2 rebuilt),GDS (DEFs equal to runs f14's and f15's byte for byte),,,,,0,,036_release_4_0.rst
nu1,df3976b the README's commands for the derivative in a clean clone with an empty HOME (make model; bench extra; place path-classes-placed; gds check-pin-order; OUTLINE=short THREADS=4),GDS (DEF equal to f17's; every command passes),,,,,0,,036_release_4_0.rst
ci40,5f25bc9 .ci/run from a clean clone with an empty HOME beside run f17,CI (passes in 1536 s),,,,,,,036_release_4_0.rst
ci41,df3976b .ci/run from a clean clone with an empty HOME alone,CI (passes in 1498 s),,,,,,,036_release_4_0.rst
ci42,37f6752 .ci/run from a clean clone with an empty HOME alone,CI (passes in 908 s),,,,,,,036_release_4_0.rst
e1,b7473be with whole cones copied from the patched netlist (make gds OUTLINE=eco THREADS=8),GDS (132 cells added),-0.310,-1.919,0.142,,0,560615,038_near_range_eco.rst
e2,b7473be with shared logic read from the layout,GDS (70 cells added; sign-off could not read the netlist: a cell and a net of one name),0.543,0,0.144,,0,560297,038_near_range_eco.rst
e3,b7473be with distinct names,sign-off FAIL (frozen; parasitics; power; ir; lvs),0.543,0,0.144,,0,560297,038_near_range_eco.rst
e4,e423812 before the data muxes moved (escaped names; start cells held; SRAM view in the GDS),sign-off 30 passed; record had no rows; ARMED 3.708 mW,0.542,0,0.143,,0,560320,038_near_range_eco.rst
e5,e423812 (make gds OUTLINE=eco THREADS=8),GDS and own checks (ARMED 3.688 mW; DEF d265519bc25c),0.542,0,0.143,,0,560559,038_near_range_eco.rst
f18,4dcbbc2 make signoff OUTLINE=eco SIGNOFF_ARGS=--record from a clean clone,SIGNOFF PASS (30 checks) and every own check; DEF d265519bc25c as e5,0.601,0,0.131,,0,560559,039_release_2_3.rst
r12,a9590d3 make signoff OUTLINE=eco SIGNOFF_ARGS=--release from a clean clone beside the locked files,SIGNOFF PASS (31 checks with the release bars) and every own check; DEF d265519bc25c as f18,0.601,0,0.131,,0,560559,039_release_2_3.rst
rb4,a9590d3 make gds OUTLINE=compact from a clean clone,GDS (DEF 391901ce14e4 as release 3.2),,,,,0,,039_release_2_3.rst
rb5,a9590d3 make gds OUTLINE=short from a clean clone,GDS (DEF bfa1e0b2009a as release 4.0),,,,,0,,039_release_2_3.rst
nu2,a9590d3 the README's commands for release 2.3 in a clean clone with an empty HOME (make model; bench extra gds check-dropin eco-pictures OUTLINE=eco),GDS (DEFs as release 2.2 and f18; every command passes),,,,,0,,039_release_2_3.rst
ci43,04f8d33 .ci/run from a clean clone with an empty HOME,CI (fails after 713 s: release 2.3's early check on its synthesized netlist),,,,,,,039_release_2_3.rst
ci44,741d44f .ci/run from a clean clone with an empty HOME,CI (passes in 682 s),,,,,,,039_release_2_3.rst
t10a,c6c074c signoff run darter_rsp_100.toml --only lock design bench coverage mutants (10 ns),PARTIAL (5 passed; 27/30 and 16/20; spare register unreached),,,,,,,040_simulation_80mhz.rst
t80a,c6c074c signoff run darter_rsp.toml --only lock design bench coverage mutants (12.5 ns),PARTIAL (5 passed; 27/30 and 18/20; 96 and 100 caught),,,,,,,040_simulation_80mhz.rst
t10b,4adca63 signoff run darter_rsp_100.toml --only bench coverage mutants --record (10 ns),PARTIAL (3 passed; 28/30 and 16/20; mutant 10 caught by framing),,,,,,,040_simulation_80mhz.rst
t80b,4adca63 signoff run darter_rsp.toml --only lock design bench coverage mutants --record (12.5 ns),PARTIAL (5 passed; 28/30 and 18/20; 99.47% lines and 98.93% branches),,,,,,,040_simulation_80mhz.rst
f19,4adca63 make signoff OUTLINE=eco THREADS=8 SIGNOFF_ARGS=--record,SIGNOFF PASS (30 checks); darter_rsp_eco_80 PARTIAL (5 passed); every own check; DEF d265519bc25c as f18,0.601,0,0.131,,0,560559,040_simulation_80mhz.rst
ci45,d050b35 .ci/run from a clean clone with an empty HOME,CI (passes in 1827 s),,,,,,,040_simulation_80mhz.rst
ci46,876ff40 .ci/run from a clean clone with an empty HOME,CI (passes in 1692 s),,,,,,,040_simulation_80mhz.rst
ci47,915b629 (tree of 1f1cc41) .ci/run from a clean clone with an empty HOME,CI (passes in 1121 s),,,,,,,040_simulation_80mhz.rst
b3a,f8e68fc with NUM_BFLY=3 set in a scratch copy of the testbench,bench (128 bins 23/24 at 10 and 12.5 ns; 64 bins 11/12),,,,,,,041_three_butterflies.rst
b3m,b3a with the three-way dispatch's stage end inverted (darter_addrgen.v line 328),bench (0/24),,,,,,,041_three_butterflies.rst
b3b,22f808a make bench NUM_BFLY=3,bench (24/24),,,,,,,041_three_butterflies.rst
b3s,22f808a make bench OUTLINE=short NUM_BFLY=3,bench (11/12 pass; workload pending on workload_load),,,,,,,041_three_butterflies.rst
b2c,22f808a make bench (two butterflies; 128 bins),bench (24/24; figures as before),,,,,,,041_three_butterflies.rst
s2c,22f808a make bench OUTLINE=short (two butterflies; 64 bins),bench (12/12; figures as before),,,,,,,041_three_butterflies.rst
ng49,22f808a tests/extra/negative.sh entry three_stops_early,negative run (fails as expected),,,,,,,041_three_butterflies.rst
t10c,22f808a signoff run darter_rsp_100.toml --only lock design bench coverage mutants (10 ns),PARTIAL (5 passed; 28/30 and 16/20),,,,,,,041_three_butterflies.rst
t80c,22f808a signoff run darter_rsp.toml --only lock design bench coverage mutants (12.5 ns),PARTIAL (5 passed; 28/30 and 18/20),,,,,,,041_three_butterflies.rst
t64a,22f808a signoff run darter_rsp_short.toml --only lock design bench coverage mutants,PARTIAL (5 passed; 28/30 and 16/20),,,,,,,041_three_butterflies.rst
ci48,5f73da3 .ci/run from a clean clone with an empty HOME,CI (passes in 756 s),,,,,,,041_three_butterflies.rst
