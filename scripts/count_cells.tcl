# Slack and slew of the added buffers

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set layout $::env(LAYOUT)

# Read the views and the layout
# The SRAM views are the flow's own copies beside the layout, whose Liberty has no
# 0.04 ns slew limit, as in the flow.
set views [file dirname $layout]/kit
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram.lef
define_corners ss ff
read_liberty -corner ss $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {ss ff} { read_liberty -corner $corner $views/$sram.lib }
read_def $layout
puts "count_cells: read [llength [[ord::get_db_block] getInsts]] instances"

# Read the constraints with the built trees
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# The extraction is the sign-off one, a SPEF a corner named as the Liberty corner.
read_spef -corner ss $::env(SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner ff $::env(SPEF_DIR)/ff_n40C_1v95.spef
puts "count_cells: parasitics read"

# Worst slack and slew on the output pin of a cell
proc pin_figures {pin} {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    list $setup $hold $slew
}

# Whether a net reaches only scan pins or scan outputs, through buffers and inverters
proc test_only {net depth} {
    if {$depth > 32} { return 0 }
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin in {SCD SCE}} continue
        if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate4sd\d|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]} { return 0 }
        set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        if {$output eq "" || [$output getNet] eq "NULL" || ![test_only [$output getNet] [expr {$depth + 1}]]} { return 0 }
    }
    return 1
}

# Write the figures of every buffer and inverter
set buffers {__(buf|clkbuf|inv|clkinv|bufinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$}
set out $::env(OUT)
set handle [open $out w]
puts $handle "name master setup hold slew fanout test_only"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $buffers $master]} continue
    set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} {
        puts $handle "[$inst getName] $master - - - 0 0"
        continue
    }
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    lassign [pin_figures $pin] setup hold slew
    set net [$output getNet]
    set fanout [llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
    puts $handle [format "%s %s %s %s %s %d %d" [$inst getName] $master $setup $hold $slew $fanout [test_only $net 0]]
    incr count
}
close $handle
puts "count_cells: $count buffers and inverters written to $out"

# Time the layout on placement estimates
# The what-if removal below is timed on placement estimates before and after, because
# the extraction no longer fits nets whose buffers are taken out.
source $platform/setRC.tcl
proc limits {label} {
    estimate_parasitics -placement
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    puts [format "count_cells: %-8s setup %7.3f hold %7.3f  slew %d cap %d" $label $setup $hold $slew $cap]
}
limits before

# Take out the added buffers with ample slack
# Only the names that repair gives its cells are taken, and only buffers and delay cells,
# because an inverter goes in pairs. Untimed cells and cells that feed only scan pins
# stay, because the functional mode does not time them. Port, antenna and ECO slew
# buffers stay for the checks that asked for them.
set remove_min [expr {[info exists ::env(REMOVE_MIN)] ? $::env(REMOVE_MIN) : 3.0}]
set fanout_max [expr {[info exists ::env(REMOVE_FANOUT)] ? $::env(REMOVE_FANOUT) : 1000}]
set slew_max [expr {[info exists ::env(REMOVE_SLEW)] ? $::env(REMOVE_SLEW) : 10.0}]
set added {^(rebuffer|load_slew|max_cap|hold)\d+$}
set chosen {}
set handle [open $out]
gets $handle
while {[gets $handle line] >= 0} {
    lassign $line name master setup hold slew fanout test_only
    if {![regexp $added $name] || ![regexp {__(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+)_\d+$} $master]} continue
    if {$setup eq "-" || $test_only || $setup > 1e6} continue
    if {$setup > $remove_min && $hold > 1.0 && $fanout <= $fanout_max && $slew < $slew_max} { lappend chosen $name }
}
close $handle
puts "count_cells: [llength $chosen] added buffers with setup slack over $remove_min ns, hold slack over 1 ns, fanout $fanout_max or less and slew under $slew_max ns"

# Join each chosen buffer's output net to its input net
# remove_buffers took out every buffer of the design when given this list (13,938 for
# 2,638 named), so the buffers are taken out one by one in the database.
set block [ord::get_db_block]
set removed 0
set joined {}
foreach name $chosen {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getBTerms]] && [llength [$input getBTerms]]} continue
    set loads [lmap iterm [$output getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
    set ports [$output getBTerms]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm $ports {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbNet_destroy $output
    lappend joined [$input getName]
    incr removed
}
puts "count_cells: $removed buffers taken out"
puts "count_cells: [llength [[ord::get_db_block] getInsts]] instances after the what-if removal"
limits after

# Judge each joined net
# A net passes where its loads see at most 0.62 ns, the ECO's aim under the 0.75 ns limit,
# and its driver keeps 1 ns of setup slack. A net that a later join took into another one
# is judged with that one.
set passed 0
set judged 0
foreach name [lsort -unique $joined] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set driver [$net getFirstOutput]
    set slack [expr {$driver eq "NULL" ? 1e30 : [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]}]
    incr judged
    if {$worst <= 0.62 && $slack > 1.0} { incr passed }
}
puts "count_cells: $judged joined nets, $passed within 0.62 ns slew and over 1 ns setup slack"
