# SUPPLIES
# One supply pair. The banks' own pins are vccd1 and vssd1.
add_global_connection -net VPWR -pin_pattern {^VPWR$|^VPB$|^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^VGND$|^VNB$|^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# met5 straps run from the west to the east die edge, and their ends are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $stripe_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $stripe_width -pitch $met5_pitch -offset $met5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# BANK GRID
# The core's met5 straps run on over every bank, and each bank's grid joins them to the met4 edges of its
# vccd1 and vssd1 rings. Straps of the bank grid's own stop at the bank's outline and were cut off from the
# core grid. The halo keeps the core's met4 stripes off the bank edges, where a stripe that stopped 0.6 um
# above banks 3 and 7 shorted to their top-edge pins.
define_pdn_grid -name bank -macro -cells $sram_master -grid_over_boundary \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid bank -layers {met4 met5}

pdngen
