# CONSTRAINTS
# Every warning while the constraints are read is an error, so that a constraint that matches nothing stops
# the flow.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING .*$} $sdc_log warning]} {
    error "constraints: $warning"
}

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
