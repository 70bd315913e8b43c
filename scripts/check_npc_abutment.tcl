# NPC abutment check
#
# Usage: openroad -no_splash -exit scripts/check_npc_abutment.tcl
#   NPC_DEF    placed design (default build/flow/6_final.def)
#   NPC_PAIRS  pair list (default flow/npc_padding.tcl)
# Ends with CHECK PASS, or CHECK FAIL and exit 1 when a listed pair abuts in a row or an
# input cannot be read.

set def [expr {[info exists ::env(NPC_DEF)] ? $::env(NPC_DEF) : "build/flow/6_final.def"}]
set pairs_file [expr {[info exists ::env(NPC_PAIRS)] ? $::env(NPC_PAIRS) : "flow/npc_padding.tcl"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_2kbyte_1rw1r_32x512_8

proc give_up {text} {
    puts "npc: $text"
    puts "CHECK FAIL"
    exit 1
}

foreach path [list $def $pairs_file] {
    if {![file readable $path]} { give_up "cannot read $path" }
}

# Read the pair list alone
# The list file also pads masters, which must not act on the design under check.
set handle [open $pairs_file]
set text [read $handle]
close $handle
if {![regexp {\nset npc_pairs \{(.*?)\n\}} $text -> body]} { give_up "no npc_pairs list in $pairs_file" }
set listed [dict create]
foreach pair $body {
    if {[llength $pair] != 2} { give_up "unparsed pair '$pair' in $pairs_file" }
    dict set listed [join $pair " "] 0
}
if {[dict size $listed] == 0} { give_up "empty pair list in $pairs_file" }
puts "npc: [dict size $listed] pairs listed in $pairs_file"

# Read libraries and the design
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/$sram.lef
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the placed core cells into rows by their lower edge
set rows [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
if {[dict size $rows] == 0} { give_up "no placed core cells in $def" }
puts "npc: [dict size $rows] rows of placed cells"

# Name a cell's side of a pair, marking cells mirrored in x
proc side {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[$inst getOrient] in {MY R180} ? "$name:FN" : $name}]
}

# Walk each row in x order and test every abutment
set spots 0
foreach y [dict keys $rows] {
    set cells [lsort -integer -index 0 [dict get $rows $y]]
    for {set index 1} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells [expr {$index - 1}]] left_x left_end left
        lassign [lindex $cells $index] right_x right_end right
        if {$left_end != $right_x} continue
        set key "[side $left] [side $right]"
        if {![dict exists $listed $key]} continue
        dict incr listed $key
        incr spots
        puts [format "npc: abutment at (%.2f, %.2f) um: %s %s against %s %s" \
            [expr {double($right_x) / $dbu}] [expr {double($y) / $dbu}] \
            [$left getName] [side $left] [$right getName] [side $right]]
    }
}

# Report the count of each pair found
dict for {key count} $listed {
    if {$count > 0} { puts [format "npc: %5d  %s" $count $key] }
}
puts "npc: $spots listed abutments in $def"
if {$spots > 0} {
    puts "CHECK FAIL"
    exit 1
}
puts "CHECK PASS"
