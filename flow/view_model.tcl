# Timing model of one mode at one corner

source flow/views.tcl
set mode $::env(VIEW_MODE)
if {[llength $corners] != 1} { error "views: a timing model takes exactly one corner, not '$corners'" }
set corner [lindex $corners 0]
set name edpcch_det_${mode}_$corner

# Read the standalone constraints without drivers
# A driving cell would be counted into every arc of the model, and the chip adds its
# own driver on top.
set text [read_text $views/edpcch_det_$mode.sdc]
set count [regsub -all -line {^\s*set_driving_cell\s.*\n} $text {} text]
if {$count == 0} { error "views: no set_driving_cell line found in edpcch_det_$mode.sdc" }
file mkdir $views/work
write_text $views/work/$name.sdc $text
source $views/work/$name.sdc

# Print the block's own worst slacks
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model
write_timing_model -library_name $name -cell_name edpcch_det $views/$name.lib
puts "views: wrote $views/$name.lib"
