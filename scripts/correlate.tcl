# Slack and slew of one mode and corner on given parasitics

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_2kbyte_1rw1r_32x512_8

proc fail_now {text} {
    puts "correlate: $text"
    puts "CORRELATE FAIL"
    exit 1
}

# Check the inputs
foreach name {DESIGN MODE CORNER SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_now "set DESIGN (routed DEF), MODE, CORNER (ss, tt or ff) and SPEF" }
}
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60.lib tt sky130_fd_sc_hd__tt_025C_1v80.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {![dict exists $libraries $corner]} { fail_now "unknown corner $corner" }
set sdc constraints/$mode.sdc

# Take the flow's SRAM view, without the 0.04 ns pin limit that no cell meets
# With the kit's view the slew report names an SRAM pin held to that limit, not
# the slowest edge in the design.
set sram_lib [expr {[info exists ::env(SRAM_LIB)] ? $::env(SRAM_LIB) : "build/flow/kit/$sram.lib"}]
foreach file [list $design $spef $sdc $sram_lib] {
    if {![file exists $file]} { fail_now "missing $file" }
}

# Read the layout, the corner's views, the constraints and the parasitics
# The SDC counts port budgets from the clock arrivals, so the SPEF is read before it.
puts "correlate: $mode at $corner, $design, $spef"
if {[catch {
    if {[string match *.odb $design]} {
        read_db $design
    } else {
        read_lef $platform/lef/sky130_fd_sc_hd.tlef
        read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
        read_lef $kit/sky130_sram_macros/lef/$sram.lef
        read_def $design
    }
    read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
    read_liberty $sram_lib
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} message]} {
    fail_now "could not read the inputs: $message"
}

# Worst slack of a side
proc worst {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { fail_now "no $side path" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# Worst slew at any pin, from the timer's slew limit report
# Every pin is held to the constraints' one limit, so the pin of least slack is the
# pin of the slowest edge.
proc worst_slew {} {
    sta::redirect_string_begin
    report_check_types -max_slew -verbose -digits 4
    set text [sta::redirect_string_end]
    if {![regexp -line {^Pin\s+(\S+)} $text -> pin] || ![regexp -line {^slew\s+([-\d.]+)} $text -> slew]} {
        fail_now "no slew found in the slew report:\n$text"
    }
    list $slew $pin
}

# Print the figures
lassign [worst max] slack where
puts [format "FIGURE setup %.4f %s" $slack $where]
lassign [worst min] slack where
puts [format "FIGURE hold %.4f %s" $slack $where]
lassign [worst_slew] slew where
puts [format "FIGURE slew %.4f %s" $slew $where]
puts "CORRELATE DONE"
