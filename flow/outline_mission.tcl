# OUTLINE
# The mission's outline of releases 1.0 to 2.0: 4:3 at 45% starting utilization.
set outline mission
set die_area_limit 6107000.0            ;# um2
set core_aspect_range {1.3233 1.3433}   ;# width to height, 4:3 +- 0.01
set start_utilization 0.45
set start_utilization_tolerance 0.015

# CORE
# The core was sized at a starting utilization of 0.45 and 4:3, and is frozen with the RTL.
set frozen_core_width 2829.00           ;# um
set frozen_core_height 2121.60
set die_margin_sites 22                 ;# 10.12 um to the west and east
set die_margin_rows 4                   ;# 10.88 um to the south and north

# MACROS
# Channel heights are shares of the core height left beside the banks, from south to north: an end channel
# takes the signals of one bank, a channel between banks those of two.
set macro_edge_gap 40.0
set channel_heights {2 3 3 3 2}

# PINS
# Every pin keeps its layer and box of release 1.2.1 (flow/pin_places.tcl).
set pin_plan release

# PLACEMENT
# The northern share of the band is blocked during global placement only (runs/016_cluster_south.rst).
set place_density 0.45
set place_north_blockage 0.35

# The held write groups are left where the placer puts them. In the region they saved 0.30 mW at full load,
# but the routed tree of that placement made a far SRAM write pin the latest clk_core sink; without it every
# clock margin held (runs/029_second_power_changes.rst, runs h5 and h6).
set held_region 0

# CLOCK TREE
# The always-on trees keep the leaves of the gated ones; ARMED is 0.5 mW under its bound.
set always_on_leaf_span 150

# SPARE CELLS
set spare_pitch 275.0

# POWER
# Standard cells at tt in the workload's windows. Full load at least 10 percent under release 2.0's 48.76 mW,
# and ARMED no higher than its 4.07 mW (Darter-RSP specification, section Power recovery).
set full_load_limit_mw 43.8
set armed_limit_mw 4.07

# CLOCK MARGINS
# clk_core at ss keeps 0.4 ns of insertion and 0.1 ns of skew below the limits for a later metal-only change.
# The SRAM write pins stay no later than in release 2.1 (3.249 ns, make check-clocks on run f12).
set clk_core_latest_limit_ns 3.1
set clk_core_skew_limit_ns 0.50
set sram_write_pin_limit_ns 3.249
