# Clock tree skew and insertion

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set skew_limit 0.6
set insertion_limit 3.5
set failed 0

proc env_or {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail_now {text} {
    puts "clock_tree_check: $text"
    puts "CLOCK TREE FAIL"
    exit 1
}

# Check the inputs
set design [env_or DESIGN ""]
set mode [env_or MODE ""]
set corner [env_or CORNER ""]
set sdc [env_or SDC constraints/$mode.sdc]
set spef [env_or SPEF ""]
set usage "set DESIGN (DEF or database after the clock tree), MODE (func or shift), CORNER (ss, tt or ff), optionally SDC and SPEF"
set libraries {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set clocks_of_mode {
    func {clk_core core clk_cpri cpri hclk hclk}
    shift {test_clk {core cpri hclk}}
}
if {$design eq "" || ![file exists $design]} { fail_now "no layout at '$design': $usage" }
if {![dict exists $libraries $corner]} { fail_now "unknown corner '$corner': $usage" }
if {![dict exists $clocks_of_mode $mode]} { fail_now "unknown mode '$mode': $usage" }
set cell_lib $kit/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
set sram_lib $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
foreach file [list $sdc $cell_lib $sram_lib] {
    if {![file exists $file]} { fail_now "missing $file" }
}
if {$spef ne "" && ![file exists $spef]} { fail_now "missing parasitics $spef" }
puts "clock_tree_check: mode $mode, corner $corner, layout $design"

# Read the layout, the corner's views and the mode's constraints
# The SRAM has a typical view only. It stands in at every corner with the 10% derate
# that the constraints put on it, so figures of trees that reach SRAM pins are
# estimates at ss and ff.
if {[catch {
    if {[string match *.odb $design]} {
        read_db $design
    } else {
        read_lef $platform/lef/sky130_fd_sc_hd.tlef
        read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
        read_lef $kit/sky130_sram_macros/lef/$sram.lef
        read_def $design
    }
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_sdc $sdc
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
} message]} {
    fail_now "could not read the inputs: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail_now "$design holds no design" }

# Set the wire parasitics
if {$spef ne ""} {
    puts "clock_tree_check: parasitics from $spef"
    if {[catch { read_spef $spef } message]} { fail_now "could not read $spef: $message" }
} else {
    puts "clock_tree_check: parasitics estimated from placement (give SPEF for a routed layout)"
    estimate_parasitics -placement
}

# Trace a clock net back to its clock mux
# Returns the domain and the number of buffers and inverters on the way. Clock gates
# are passed through but not counted as tree levels.
set net_domain [dict create]
proc trace_net {net} {
    set walked {}
    set result {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { set result {none 0}; break }
        set name [$net getName]
        if {[dict exists $::net_domain $name]} { set result [dict get $::net_domain $name]; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { set result {none 0}; break }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {(?:^|_)u_clk_mux_(core|cpri|hclk)[._/]} [$inst getName] -> domain]} {
            set result [list $domain 0]
            break
        }
        if {[regexp {__(clkbuf|buf|clkinv|inv|clkinvlp|bufinv|clkdlybuf4s\d+)_\d+$} $cell]} {
            lappend walked [list $name 1]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(sdlclkp|dlclkp)_\d+$} $cell]} {
            lappend walked [list $name 0]
            set net [[$inst findITerm CLK] getNet]
        } else {
            set result {none 0}
            break
        }
    }
    if {$result eq ""} { set result {none 0} }
    lassign $result domain levels
    foreach pair [lreverse $walked] {
        lassign $pair name step
        incr levels $step
        dict set ::net_domain $name [list $domain $levels]
    }
    return [list $domain $levels]
}

# Collect the sinks of each clock
# Register and SRAM clock pins are the sinks, and clock gates only pass the clock on.
set sinks [dict create]
set unplaced {}
dict for {clock domains} [dict get $clocks_of_mode $mode] {
    if {[catch { get_clocks $clock } found] || ![llength $found]} { fail_now "the constraints of $mode define no clock $clock" }
    set pins [all_registers -clock_pins -clock $clock]
    if {![llength $pins]} { fail_now "no register is clocked by $clock" }
    puts "clock_tree_check: $clock reaches [llength $pins] register and macro clock pins"
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} { lappend unplaced [get_full_name $pin]; continue }
        lassign [trace_net [$iterm getNet]] domain levels
        if {$domain ni $domains} { lappend unplaced "[get_full_name $pin] ($domain)"; continue }
        set macro [[[$iterm getInst] getMaster] isBlock]
        dict lappend sinks "$clock $domain" [list $pin $levels $macro]
    }
}
if {[llength $unplaced]} {
    fail_now "[llength $unplaced] clock pins trace to no clock mux of their domain: [lrange $unplaced 0 4]"
}

# Measure each domain
# Arrivals are the late rise arrivals at the sinks, with the constraints' derates, so
# insertion is counted as the timer sees it and skew is the spread within one analysis.
proc measure {entries} {
    set earliest 1e9
    set latest -1e9
    set depth 0
    set macros 0
    foreach entry $entries {
        lassign $entry pin levels macro
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "no arrival at [get_full_name $pin]" }
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
        set depth [expr {max($depth, $levels)}]
        incr macros $macro
    }
    list [llength $entries] $macros $depth $earliest $latest [expr {$latest - $earliest}]
}

puts ""
puts [format "%-10s %-8s %7s %6s %6s %9s %9s %8s  %s" clock domain sinks macros levels "min ns" "max ns" "skew ns" result]
set insertions {}
set estimate 0
set ideal 0
proc judge {clock domain figures} {
    lassign $figures count macros depth earliest latest skew
    set faults {}
    if {$depth == 0} {
        lappend faults "no tree (ideal clock)"
        set ::ideal 1
    }
    if {$skew > $::skew_limit} { lappend faults "skew over $::skew_limit" }
    if {$::corner eq "ss" && $latest > $::insertion_limit} { lappend faults "insertion over $::insertion_limit" }
    set note ""
    if {$macros && $::corner ne "tt"} {
        set note " (estimate)"
        set ::estimate 1
    }
    if {[llength $faults]} { set ::failed 1 }
    puts [format "%-10s %-8s %7d %6d %6d %9.3f %9.3f %8.3f  %s%s" $clock $domain $count $macros $depth \
        $earliest $latest $skew [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "PASS"}] $note]
}
if {[catch {
    dict for {clock domains} [dict get $clocks_of_mode $mode] {
        set everything {}
        foreach domain $domains {
            if {![dict exists $sinks "$clock $domain"]} { error "no sink of $clock traces to the $domain mux" }
            set entries [dict get $sinks "$clock $domain"]
            set figures [measure $entries]
            judge $clock $domain $figures
            lappend insertions $domain [lindex $figures 4]
            lappend everything {*}$entries
        }
        if {[llength $domains] > 1} { judge $clock all [measure $everything] }
    }
} message]} {
    fail_now "could not measure the trees: $message"
}

# Compare the three trees in shift
if {$mode eq "shift"} {
    set values [dict values $insertions]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set pass [expr {$spread <= $skew_limit}]
    if {!$pass} { set failed 1 }
    puts [format "%-10s %-8s %.3f ns between the insertions of %s (limit %.1f)  %s" test_clk spread $spread \
        [join [lmap {domain value} $insertions { format "%s %.3f" $domain $value }] ", "] $skew_limit \
        [expr {$pass ? "PASS" : "FAIL"}]]
}
puts ""

# Say what the figures rest on
if {$corner ne "ss"} { puts "clock_tree_check: insertion is judged at ss only, skew at every corner" }
if {$estimate} { puts "clock_tree_check: trees that reach SRAM clock pins are estimates at $corner (typical SRAM view with a 10% derate)" }
if {$ideal} { puts "clock_tree_check: sinks hang on the clock mux with no buffer between, so no tree is built and the flow still times these clocks as ideal; the figures are those of the bare clock nets" }
puts [expr {$failed ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
exit $failed
