# clk_core tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Output pin of a tree cell
proc output_pin {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} { return GCLK }
    expr {[string match *inv* $master] ? "Y" : "X"}
}

# Add a clock buffer or inverter at a place in microns and give it a new output net
proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm [output_pin $inst]] connect $net
    return $net
}

# Centre of a pin in microns
proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Split {item x y} entries by the median of their longer side
# Groups hold at most limit entries and span at most span microns either way.
proc bisect {items limit span} {
    if {[llength $items] < 2} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $limit && max($width, $height) <= $span} { return [list $items] }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [bisect [lrange $sorted $half end] $limit $span]
}

# Mean place of a group of {item x y} entries
proc centroid {items} {
    set count [llength $items]
    list [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / $count}]
}

# Move the pins of a group onto a net
proc move_pins {group net} {
    foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Hang a set of sink pins on a net through branches, clusters and leaves
# Leaf inverters take up to 20 sinks within 100 um, cluster inverters up to 8 leaves
# within 300 um and branch buffers up to 4 clusters within 450 um, so every sink sits
# exactly three cells below the net. The branches stand side by side from the given place,
# step microns apart, so that the net that feeds them carries almost no wire.
proc hang_sinks {prefix iterms x y trunk step {branch_master sky130_fd_sc_hd__clkbuf_16}} {
    set level [lmap iterm $iterms { list $iterm {*}[pin_place $iterm] }]
    set counts {}
    foreach {kind limit span} {leaf 20 100 cluster 8 300 branch 4 450} {
        set next {}
        set index 0
        foreach group [bisect $level $limit $span] {
            set name ${prefix}_${kind}_$index
            if {$kind eq "branch"} {
                lassign [list [expr {$x + $step * $index}] $y] place_x place_y
            } else {
                lassign [centroid $group] place_x place_y
            }
            set master [dict get [dict create leaf sky130_fd_sc_hd__clkinv_8 cluster sky130_fd_sc_hd__clkinv_16 branch $branch_master] $kind]
            move_pins $group [clock_buffer $name $master $place_x $place_y $trunk]
            lappend ::tree_buffers($kind) [$::block findInst $name]
            lappend next [list [[$::block findInst $name] findITerm A] $place_x $place_y]
            incr index
        }
        lappend counts $index
        set level $next
    }
    return $counts
}

# Nearest channel to a place
proc nearest_channel {x} {
    set best 0
    for {set i 1} {$i < [llength $::channels]} {incr i} {
        if {abs($x - [lindex $::channels $i]) < abs($x - [lindex $::channels $best])} { set best $i }
    }
    return $best
}

# Sort sink pins by channel and half
proc sort_sinks {iterms} {
    set columns [dict create]
    foreach iterm $iterms {
        lassign [pin_place $iterm] x y
        dict lappend columns [list [nearest_channel $x] [expr {$y > $::row_middle ? "north" : "south"}]] $iterm
    }
    return $columns
}

# Hang the half columns of a set of sinks on column nets
# Each column net reaches the branches of its north half at the channel's north mouth and
# those of its south half at the south mouth, so one wire runs down each channel.
proc hang_columns {prefix columns column_net {branch_master sky130_fd_sc_hd__clkbuf_16}} {
    dict for {key iterms} $columns {
        lassign $key column half
        set x [lindex $::channels $column]
        set y [expr {$half eq "north" ? $::row_top + 14.0 : $::row_bottom - 14.0}]
        lassign [hang_sinks ${prefix}_${column}_$half $iterms $x $y [dict get $column_net $column] \
            [expr {$half eq "north" ? 8.0 : -8.0}] $branch_master] leaves clusters branches
        puts [format "clock spine: %s column %d %s at %.1f %.1f, %d sinks, %d leaves, %d clusters, %d branches" \
            $prefix $column $half $x $y [llength $iterms] $leaves $clusters $branches]
    }
}

# Find the root net and its sinks
array set tree_buffers {root {} node {} column {} branch {} cluster {} leaf {}}
set mux [$block findInst u_clk_mux_core.u_cell]
set root [[$mux findITerm X] getNet]
set gates {}
set sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm getInst] eq $mux} continue
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
    } else {
        lappend sinks $iterm
    }
}
puts [format "clock spine: %d sinks and %d clock gates on %s" [llength $sinks] [llength $gates] [$root getName]]

# Find the channel centres and the SRAM row
set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]] : [continue]}
}]]
set channels {}
for {set i 0} {$i < [llength $macros] - 1} {incr i} {
    lappend channels [expr {([lindex $macros $i 1] + [lindex $macros $i+1 0]) / 2.0 / $dbu}]
}
set row_bottom [expr {[lindex $macros 0 2] / double($dbu)}]
set row_top [expr {[lindex $macros 0 3] / double($dbu)}]
set row_middle [expr {($row_bottom + $row_top) / 2.0}]
set trunk_y [expr {$row_top + 40.0}]

# Set the mux at the middle of the strip and use its stronger size
# The roots stand beside it, so the west and east trunks are equally long.
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
$mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_4]
$mux setLocation [expr {round(($die_middle - 5.0) * $dbu)}] [[$mux getBBox] yMin]
set mux_y [expr {[[$mux getBBox] yMin] / double($dbu)}]
set root_y [expr {$mux_y - 10.0}]

# Place the roots and the nodes
# Each root beside the mux drives one node on the met3 trunk in the north band, and each
# node drives one column buffer at the north mouth of each of its channels. A node stands
# halfway between the mux and the far channel of its group, so that the root and node
# nets share the length and neither edge grows slow. Roots and
# columns are inverters, a pair on every path, because an inverter drives these nets in
# about half the time of a buffer of the same size. The roots stay buffers, whose small
# input keeps the mux fast.
set node_columns {{0 1} {2 3} {4 5} {6 7 8}}
set column_net [dict create]
set index 0
foreach group $node_columns {
    set xs [lmap column $group { lindex $channels $column }]
    set far [lindex [lsort -real -command {apply {{a b} {
        expr {abs($a - $::die_middle) > abs($b - $::die_middle) ? -1 : 1}
    }}} $xs] 0]
    set node_x [expr {($far + $die_middle) / 2.0}]
    set side [expr {$node_x < $die_middle ? -1 : 1}]
    set root_net [clock_buffer clk_core_root_$index sky130_fd_sc_hd__clkbuf_16 \
        [expr {$die_middle + $side * (8.0 + 8.0 * ($index % 2))}] $root_y $root]
    lappend ::tree_buffers(root) [$block findInst clk_core_root_$index]
    set node_net [clock_buffer clk_core_node_$index sky130_fd_sc_hd__clkinv_16 $node_x $trunk_y $root_net]
    lappend ::tree_buffers(node) [$block findInst clk_core_node_$index]
    foreach column $group {
        dict set column_net $column [clock_buffer clk_core_column_$column sky130_fd_sc_hd__clkinv_16 \
            [lindex $channels $column] [expr {$row_top + 24.0}] $node_net]
        lappend ::tree_buffers(column) [$block findInst clk_core_column_$column]
    }
    incr index
}

# Hang the free registers on the columns
hang_columns clk_core [sort_sinks $sinks] $column_net

# Hang each clock gate on a root of its own
# Each gate is set at the middle of its registers, in the band that holds most of them,
# below an inverter pair that runs from the mux to the gates. The gate drives one node
# buffer beside it for each channel that holds its registers, and the node reaches the
# branches at that channel's mouths.
set gate_places [lmap iterm $gates {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    set xs [lmap load [$gated getITerms] { expr {[$load getInst] eq [$iterm getInst] ? [continue] : [lindex [pin_place $load] 0]} }]
    expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}
}]
set gates_x [expr {[tcl::mathop::+ {*}$gate_places] / [llength $gate_places]}]

# Band of the north or south logic that holds most of a set of sink pins
proc band_y {iterms} {
    set north 0
    foreach iterm $iterms { if {[lindex [pin_place $iterm] 1] > $::row_middle} { incr north } }
    expr {2 * $north > [llength $iterms] ? $::row_top + 30.0 : $::row_bottom - 30.0}
}
set gated_sinks {}
foreach iterm $gates {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    lappend gated_sinks {*}[lmap load [$gated getITerms] { expr {[$load getInst] eq [$iterm getInst] ? [continue] : $load} }]
}
set gate_relay [clock_buffer clk_core_root_gates sky130_fd_sc_hd__clkinv_16 $die_middle [expr {$root_y - 10.0}] $root]
lappend ::tree_buffers(root) [$block findInst clk_core_root_gates]
set gate_root [clock_buffer clk_core_node_gates sky130_fd_sc_hd__clkinv_16 $gates_x [band_y $gated_sinks] $gate_relay]
lappend ::tree_buffers(node) [$block findInst clk_core_node_gates]
set gate_cells {}
foreach iterm $gates {
    set gate [$iterm getInst]
    $gate swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
    $iterm disconnect
    $iterm connect $gate_root
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lmap load [$gated getITerms] { expr {[$load getInst] eq $gate ? [continue] : $load} }]
    set places [lmap load $loads { pin_place $load }]
    set gate_x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set gate_y [band_y $loads]
    lappend gate_cells $gate
    $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
    set name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
    set columns [sort_sinks $loads]
    set gate_columns [dict create]
    set offset 0
    foreach column [lsort -integer -unique [lmap key [dict keys $columns] { lindex $key 0 }]] {
        dict set gate_columns $column [clock_buffer ${name}_node_$column sky130_fd_sc_hd__clkbuf_16 \
            [expr {$gate_x + 8.0 * $offset - 12.0}] [expr {$gate_y + 5.0}] $gated]
        lappend ::tree_buffers(node) [$block findInst ${name}_node_$column]
        incr offset
    }
    hang_columns $name $columns $gate_columns
}

detailed_placement

# Sink pins below a tree buffer or clock gate
proc sinks_below {inst} {
    if {[info exists ::below($inst)]} { return $::below($inst) }
    set pins {}
    foreach iterm [[[$inst findITerm [output_pin $inst]] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        if {[info exists ::tree_member($load)]} {
            lappend pins {*}[sinks_below $load]
        } else {
            lappend pins $iterm
        }
    }
    set ::below($inst) $pins
    return $pins
}

# Worst slew at the loads of a buffer, at ss
proc output_slew {inst} {
    set pin [get_pins [get_full_name [get_cells [$inst getName]]]/[output_pin $inst]]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Balance the tree level by level
# A buffer whose latest register comes early against the latest of the tree gets a
# smaller cell, one size a pass, from the roots down to the leaves. A smaller cell
# whose edge would pass 0.45 ns is taken back, so the balance never costs slew.
foreach kind {root node column branch cluster leaf} {
    foreach inst $tree_buffers($kind) { set tree_member($inst) 1 }
}
foreach iterm $gates { set tree_member([$iterm getInst]) 1 }
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the roots of the inner channels and the early gates
# The inner nodes stand close to the mux, so their registers come about half a
# nanosecond before those of the outer channels, and a gate with few distant registers
# is early too. Delay cells in front of such a root or node, up to three, take up most of
# that, and the sizing below the rest.
set arrival [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}[dict values $arrival]]
foreach inst [concat $tree_buffers(root) $tree_buffers(node)] {
    for {set count 0} {$count < 3} {incr count} {
        if {$count > 0} {
            set arrival [dict create]
            foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
                dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
            }
        }
        set under [lmap pin [sinks_below $inst] { expr {[dict exists $arrival $pin] ? [dict get $arrival $pin] : [continue]} }]
        set lead [expr {$latest - [tcl::mathfunc::max {*}$under]}]
        if {$lead < 0.35} break
        lassign [pin_place [$inst findITerm A]] x y
        set input [[$inst findITerm A] getNet]
        [$inst findITerm A] disconnect
        set delay_name [$inst getName]_delay_$count
        [$inst findITerm A] connect [clock_buffer $delay_name sky130_fd_sc_hd__clkdlybuf4s18_2 $x [expr {$y + 5.0 * ($count + 1)}] $input]
        set tree_member([$block findInst $delay_name]) 1
        lappend tree_buffers(node) [$block findInst $delay_name]
        estimate_parasitics -placement
        puts [format "clock spine: %s leads by %.3f ns, delay cell %d added" [$inst getName] $lead $count]
    }
}
detailed_placement

# Cell sizes a step down and a step up
set smaller [dict create sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 \
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 \
    sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 \
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2]
set larger [dict create]
dict for {big small} $smaller { dict set larger $small $big }
set built [dict create]
foreach kind {root node column branch cluster leaf} {
    foreach inst $tree_buffers($kind) { dict set built $inst [[$inst getMaster] getName] }
}

# Leaves are not sized, and clusters stop at clkinv_4
# Sign-off holds register clock pins to 150 ps at tt. Leaves shrunk to clkinv_2 and
# clkinv_4 gave up to 0.55 ns at ss and 263 ps at tt in run R12, while clkinv_8 leaves of
# up to 20 sinks gave at most 0.21 ns at ss. So leaves keep their built clkinv_8, and a
# cluster, whose edge is the leaves' input, gets no smaller than clkinv_4.
set floor [dict create cluster sky130_fd_sc_hd__clkinv_4]

# Size each level against the latest register
# A cell whose registers lead the latest by more than the margin goes a size down, and
# one that was made smaller and now lies on the latest registers goes a size back up.
proc balance_sizes {label estimate} {
    foreach {kind margin} {root 0.15 node 0.15 column 0.15 branch 0.15 cluster 0.2} {
        for {set pass 0} {$pass < 3} {incr pass} {
            set arrival [dict create]
            foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
                dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
            }
            set latest [tcl::mathfunc::max {*}[dict values $arrival]]
            set changed 0
            foreach inst $::tree_buffers($kind) {
                set master [[$inst getMaster] getName]
                set under [lmap pin [sinks_below $inst] { expr {[dict exists $arrival $pin] ? [dict get $arrival $pin] : [continue]} }]
                if {[llength $under] == 0} continue
                set lead [expr {$latest - [tcl::mathfunc::max {*}$under]}]
                set at_floor [expr {[dict exists $::floor $kind] && $master eq [dict get $::floor $kind]}]
                if {$lead >= $margin && [dict exists $::smaller $master] && !$at_floor} {
                    $inst swapMaster [$::db findMaster [dict get $::smaller $master]]
                    if {[output_slew $inst] > 0.45} {
                        $inst swapMaster [$::db findMaster $master]
                        continue
                    }
                    incr changed
                } elseif {$lead < 0.03 && $master ne [dict get $::built $inst] && [dict exists $::larger $master]} {
                    $inst swapMaster [$::db findMaster [dict get $::larger $master]]
                    incr changed
                }
            }
            {*}$estimate
            puts [format "clock spine: %s %s pass %d, latest %.3f, earliest %.3f, %d resized" \
                $label $kind $pass $latest [tcl::mathfunc::min {*}[dict values $arrival]] $changed]
            if {!$changed} break
        }
    }
}
balance_sizes placement {estimate_parasitics -placement}

# Size again on global routes
# Routed wires came out up to 0.35 ns away from the placement estimate on single nets of
# the tree, west slower and east faster, so the final sizing reads the global routes.
global_route
estimate_parasitics -global_routing
balance_sizes "global route" {estimate_parasitics -global_routing}

# Keep the tree as built
# Timing repair sizes every cell for slack and area, which would undo the balance.
foreach kind {root node column branch cluster leaf} {
    foreach inst $tree_buffers($kind) { set_dont_touch [get_cells [$inst getName]] }
}
foreach cell [concat $gate_cells $mux] {
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$cell getName]]]
}
