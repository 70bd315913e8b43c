# Standalone constraints

source flow/views.tcl
set mode $::env(VIEW_MODE)
set source constraints/$mode.sdc

# Read the mode's constraints on the built trees
set ::clock_tree_built 1
source $source

# Name each clock's reference register
# The helper picks the register whose clock arrival lies nearest the mean at every corner
# loaded here, so one pin serves ss, tt and ff. Sign-off, one corner at a time, may pick
# another register at each corner; the offsets are in the clock report.
set text [read_text $source]
set clocks [lsort -unique [regexp -all -inline -- {\[at_mean_arrival\s+[^\]\s]+\]} $text]]
set report [open $views/edpcch_det_$mode.clocks.tsv w]
puts $report "clock\tcorner\tsinks\tearliest_ns\tmean_ns\tlatest_ns\treference_pin\treference_ns"
foreach call $clocks {
    regexp {\[at_mean_arrival\s+([^\]\s]+)\]} $call -> clock
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "views: $clock has no built tree, so no reference pin" }
    set pin [get_full_name [lindex $words $at+1]]
    set escaped [string map {[ \\[ ] \\]} $pin]
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$escaped}\]\]"] $text]
    puts "views: $clock counts from $pin"

    # Record the insertion at each corner
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%s\t%.4f" $clock $corner [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] $pin [dict get $pins [lindex $words $at+1]]]
    }
}
close $report

# Drop the helper
set count [regsub -all -line {^\s*source\s+/opt/signoff/sdc\.tcl\s*\n} $text {} text]
if {$count == 0 && [llength $clocks]} { error "views: $source calls the helper without sourcing it" }
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff clock_tree_built} {
    if {[string first $word $text] >= 0} { error "views: $source still needs '$word' after the rewrite" }
}

# Write the file
set header "# Dhole-EDPCCH $mode mode, standalone\n# Written by flow/view_constraints.tcl from $source and the clock trees of the final layout.\n\n"
append text "\n# Built clock trees\nset_propagated_clock \[all_clocks\]\n"
write_text $views/edpcch_det_$mode.sdc $header$text
puts "views: wrote $views/edpcch_det_$mode.sdc with [llength $clocks] reference pins"
