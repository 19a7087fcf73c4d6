set input_db $::env(FLOW_DIR)/final/$::env(TOP).odb
set flow_scripts [file dirname [info script]]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
source $flow_scripts/setup.tcl
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $handoff_dir $work_dir

# PARASITICS
# Read ahead of the constraints, because they measure the clock arrivals at the registers.
set process [lindex [split $corner _] 0]
read_spef $flow_dir/final/${top}_$process.spef

# CONSTRAINTS
set ::clock_tree_built 1
source $flow_scripts/timing.tcl

# MEAN CLOCK ARRIVALS
set arrivals {}
set table [open $work_dir/arrivals_${mode}_$corner.csv w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set mean [mean_clock_arrival $clock]
    dict set arrivals $clock $mean
    puts $table [format "%s,%s,%s,%.6f" $mode $corner $clock $mean]
}
close $table

# CONSTRAINTS AS THE TIMER HOLDS THEM
# A port delay against the mean clock arrival keeps the register nearest the mean at this corner as its
# reference pin, as sign-off times it: early and late arrivals of that pin, with credit for the clock path
# that it shares with the register at the other end. A plain number would take the mean alone and show
# input hold up to 0.13 ns better than sign-off does.
set written $work_dir/${mode}_$corner.written.sdc
write_sdc -digits 6 $written
set file [open $written]
set text [string trimright [read $file] \n]
close $file
set references [llength [regexp -all -inline -- {-reference_pin} $text]]

set budgets {}
dict for {clock mean} $arrivals {
    lappend budgets [format "%s %.6f ns" $clock $mean]
}
set file [open $handoff_dir/${top}_${mode}_$corner.sdc w]
puts $file "# Mode $mode at $corner. Port budgets that count from the mean clock arrival at the registers name the"
puts $file "# register nearest the mean as the reference pin. Mean arrivals: [join $budgets {, }]."
puts $file $text
close $file
puts "handoff: $mode constraints at $corner, $references port delays against a reference pin"
