# OUTLINE
# The short outline of release 4.0, the 64-bin configuration in eight 256x32 banks (Darter-RSP specification,
# section Short-range derivative).
set outline short
set die_area_limit 3100000.0            ;# um2
set core_aspect_range {0.75 1.33334}    ;# width to height, 3:4 to 4:3
set start_utilization 0.665
set start_utilization_tolerance 0.015

# CORE
# Two outer gaps of 25 um, two columns of 479.78 um and a band of 600.44 um. Four banks of 397.5 um and
# 246 um of channels, against the 239 um that their tracks need.
set frozen_core_width 1610.0            ;# um, 3,500 sites
set frozen_core_height 1836.00          ;# 675 rows
set die_margin_sites 22                 ;# 10.12 um to the west and east
set die_margin_rows 4                   ;# 10.88 um to the south and north

# MACROS
# Channel heights in um from south to north, from the tracks that their nets need: one write edge at each
# end, two read edges, two write edges in the middle, two read edges.
set macro_edge_gap 25.0
set channel_heights {35 50 69 50 35}

# PINS
# Release 3.2's order along each edge, placed by region (flow/pin_regions.tcl).
set pin_plan region
set adc_pin_channel 2                   ;# channel index from the south, banks 1 and 2
set det_pin_channel 2
set adc_pin_tracks 1                    ;# met3 tracks from one pin to the next
set det_pin_tracks 2
set ahb_pin_tracks 2                    ;# met2

# PLACEMENT
set place_density 0.55
set place_north_blockage 0.0
set held_region 1

# CLOCK TREE
set always_on_leaf_span 250

# SPARE CELLS
set spare_pitch 190.0

# POWER
# Standard cells at tt in the workload's windows, no higher than release 3.2's (runs/030_releases_2_2_3_2.rst).
set full_load_limit_mw 40.137
set armed_limit_mw 3.647

# CLOCK MARGINS
# clk_core at ss as release 3.2. No SRAM pin may be the latest sink, so the write pin bound is the insertion
# limit itself.
set clk_core_latest_limit_ns 3.1
set clk_core_skew_limit_ns 0.50
set sram_write_pin_limit_ns 3.1
