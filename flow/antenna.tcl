# Antenna ECO on the routed design
# Mends the pins that OpenROAD's antenna checker reads as violated on the final ECO's
# layout (flow/antenna_check.tcl writes the list). An SRAM input is judged at met4, its
# pin layer, where that checker credits it no diffusion, so a diode does not help: a
# buffer beside the pin takes it off the long net, and the short net from the buffer
# to the pin holds little met4. The stage has no mend for a standard-cell pin, which
# the layout tool's own repair covers in the earlier stages, and stops on one.

source flow/setup.tcl
source flow/clocks.tcl
source flow/eco_round.tcl
read_db $build/5_final_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/npc_padding.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Pins to mend, as the check listed them
set pins {}
foreach line [split [string trim [read_text $::env(ANTENNA_PINS)]] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} { error "unreadable line of $::env(ANTENNA_PINS): $line" }
    lappend pins $fields
}
puts "antenna: [llength $pins] pins to mend"

# Distance from the macro's edge at which the buffer is asked for, in microns
set buffer_offset 8.0

# Put a buffer in front of each listed macro input, beside the pin
proc buffer_macro_inputs {pins} {
    foreach pin $pins {
        lassign $pin net_name inst_name mterm_name master_name
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} { error "antenna: no instance $inst_name" }
        if {![[$inst getMaster] isBlock]} {
            error "antenna: $inst_name/$mterm_name ($master_name) is a standard-cell pin; this stage mends macro inputs only"
        }
        set iterm [$inst findITerm $mterm_name]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "antenna: $inst_name/$mterm_name is not an input" }
        if {[[$iterm getNet] getName] ne $net_name} { error "antenna: $inst_name/$mterm_name is not on $net_name" }
        # The buffer goes out from the macro edge that the pin lies on
        set pin_box [$iterm getBBox]
        set macro_box [$inst getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::dbu}]
        set edges [dict create \
            west [expr {[$pin_box xMin] - [$macro_box xMin]}] east [expr {[$macro_box xMax] - [$pin_box xMax]}] \
            south [expr {[$pin_box yMin] - [$macro_box yMin]}] north [expr {[$macro_box yMax] - [$pin_box yMax]}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
        switch $side {
            west  { set x [expr {[$macro_box xMin] / double($::dbu) - $::buffer_offset}] }
            east  { set x [expr {[$macro_box xMax] / double($::dbu) + $::buffer_offset}] }
            south { set y [expr {[$macro_box yMin] / double($::dbu) - $::buffer_offset}] }
            north { set y [expr {[$macro_box yMax] / double($::dbu) + $::buffer_offset}] }
        }
        set load [get_pins "$inst_name/$mterm_name"]
        if {[llength $load] != 1} { error "antenna: the timer finds no single pin $inst_name/$mterm_name" }
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $load -location [list $x $y] \
            -buffer_name antenna_buffer -net_name antenna_net]
        if {[catch {get_full_name $buffer} name]} { set name [$buffer getName] }
        puts [format "antenna: buffer %s before %s/%s (%s edge), asked at (%.2f, %.2f) um" \
            $name $inst_name $mterm_name $side $x $y]
    }
}

if {[llength $pins]} {
    repair_round antenna [list [list buffer_macro_inputs $pins]]
    foreach pin $pins {
        lassign $pin net_name inst_name mterm_name
        set iterm [[$block findInst $inst_name] findITerm $mterm_name]
        set new_net [$iterm getNet]
        set driver [[$new_net getFirstOutput] getInst]
        set location [$driver getLocation]
        puts [format "antenna: %s/%s now on %s, driven by %s at (%.2f, %.2f) um" $inst_name $mterm_name \
            [$new_net getName] [$driver getName] {*}[lmap value $location { expr {$value / double($dbu)} }]]
    }
    # Time both modes on the new extraction
    set stage antenna
    source flow/timing.tcl
    set_mode shift
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
    dict for {corner name} $rc_spef_names {
        read_spef -corner $corner $build/parasitics/antenna/$name.spef
    }
    set stage antenna_shift
    source flow/timing.tcl
}

write_db $build/5_antenna.odb
write_def $build/5_antenna.def
