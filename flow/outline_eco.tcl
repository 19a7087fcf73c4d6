# Release 2.3 is a change on the mission outline's routed layout: its die, pins, channels and spare grid
# are the mission's. Only the bounds of the own checks differ (Darter-RSP specification, section Near-range
# gate, subsection Bounds of the own checks).
source [file join [file dirname [info script]] outline_mission.tcl]
set outline eco

# POWER BOUNDS
# Release 2.2's 41.262 mW plus 1%, and its 3.631 mW in ARMED plus the clock power of 14 flip-flops on
# ungated leaves.
set full_load_limit_mw 41.675
set armed_limit_mw 3.70

# CLOCK BOUNDS
# The change may spend release 2.2's margin up to the mission's limits. The clock check reports the figure
# against release 2.2's margin too.
set clk_core_latest_limit_ns 3.5
set clk_core_skew_limit_ns 0.6
set clk_core_latest_margin_ns 3.1
set clk_core_skew_margin_ns 0.50
