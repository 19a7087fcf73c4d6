# OUTLINE
# The compact outline of release 3.0 (Darter-RSP specification, section Compact outline).
set outline compact
set die_area_limit 4000000.0            ;# um2
set core_aspect_range {1.0 1.33334}     ;# width to height, 1:1 to 4:3
set start_utilization 0.702
set start_utilization_tolerance 0.015

# CORE
# Two outer gaps of 25 um, two columns of 683.1 um and a band of 600 um. Four banks and 248.72 um of
# channels, which come within 1 um of their heights once the banks stand on the 6.9 um grid.
set frozen_core_width 2016.18           ;# um, 4,383 sites
set frozen_core_height 1914.88          ;# 704 rows
set die_margin_sites 22                 ;# 10.12 um to the west and east
set die_margin_rows 4                   ;# 10.88 um to the south and north

# MACROS
# Channel heights in um from south to north, from the tracks that their nets need: one write edge at each
# end, two read edges, two write edges in the middle, two read edges.
set macro_edge_gap 25.0
set channel_heights {35 51 70 51 35}

# PINS
# Release 2.0's order along each edge, placed by region (flow/pin_regions.tcl).
set pin_plan region
set adc_pin_channel 2                   ;# channel index from the south, banks 1 and 2
set det_pin_channel 2
set adc_pin_tracks 1                    ;# met3 tracks from one pin to the next
set det_pin_tracks 2
set ahb_pin_tracks 2                    ;# met2

# PLACEMENT
set place_density 0.55
set place_north_blockage 0.0

# The held write groups stand in a region at the middle of the registers that feed them
# (runs/029_second_power_changes.rst).
set held_region 1

# CLOCK TREE
# The always-on trees (ungated clk_core, clk_fab) take leaves of 250 um half perimeter, which took ARMED
# from 3.861 to 3.668 mW (runs/029_second_power_changes.rst, runs h6 and h7).
set always_on_leaf_span 250

# SPARE CELLS
# 3 x 10 clusters over the band and three at each end of each channel row, the 60 of release 2.0's kit.
set spare_pitch 200.0

# POWER
# Standard cells at tt in the workload's windows. Full load at least 10 percent under release 3.0's 46.85 mW,
# and ARMED no higher than its 3.80 mW (Darter-RSP specification, section Power recovery).
set full_load_limit_mw 42.1
set armed_limit_mw 3.80

# CLOCK MARGINS
# clk_core at ss keeps 0.4 ns of insertion and 0.1 ns of skew below the limits for a later metal-only change.
# The SRAM write pins stay no later than in release 3.1 (3.065 ns, make check-clocks on run f13).
set clk_core_latest_limit_ns 3.1
set clk_core_skew_limit_ns 0.50
set sram_write_pin_limit_ns 3.065
