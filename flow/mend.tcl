# Mend the routing left by the ECO, and repair what the mended nets broke

source flow/setup.tcl
source flow/clocks.tcl
source flow/eco_round.tcl
read_db $build/5_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/npc_padding.tcl

# Route to the end from the wires left by a time-limited routing call
# The ECO's routing calls stop at a time limit, so a large round can leave shorts. Here
# the router runs to the end from the same wires and guides, which only reworks the
# places with violations. Nets still in violations then lose their wires and are routed
# again from their guides, and antennas the router left get diodes.
proc route_to_end {label left_by} {
    set report $::build/reports/${label}_drc.rpt
    set left [drc_count $left_by]
    puts "$label drc: $left violations left by the last routing call"
    if {$left != 0} {
        detailed_route -output_drc $report -verbose 1
        puts "$label drc: [drc_count $report] violations after the first call"
    } else {
        file copy -force $left_by $report
    }
    for {set call 2} {$call <= 3 && [drc_count $report] > 0} {incr call} {
        set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read_text $report]] { set name }]]
        foreach name $names {
            set net [$::block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route -output_drc $report -verbose 1
        puts "$label drc: [drc_count $report] violations after call $call"
    }
    if {[check_antennas] > 0} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        detailed_route -output_drc $report -verbose 1
    }
    puts "$label drc: [drc_count $report] violations, antennas [check_antennas], wiring faults: [check_wiring]"
}

# Count the pins over their slew or load limit
proc electrical_misses {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    regexp -all {\(VIOLATED\)} $text
}

route_to_end mend $build/reports/eco_shift_drc.rpt

# Time the mended layout in the functional mode
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set sinks [domain_sinks]
extract_round $build/parasitics/mend
set stage mend
source flow/timing.tcl

# Repair what the rerouted nets broke
# Nets that lost their wires above can come back on long detours around the crowded
# channel mouths (run R12: 0.95 and 1.3 mm for pins 0.3 mm apart, 1.9 ns edges at ss),
# which the ECO's timing never saw. While such misses are left, a round repairs only
# them: drivers of edges over 0.70 ns get stronger, and the repair keeps a small margin,
# so that few nets change and the routing closes again.
for {set round 1} {$round <= 2} {incr round} {
    set misses [electrical_misses]
    set setup [tcl::mathfunc::min {*}[end_slacks -path_delay max -corner ss -group_path_count 1]]
    set hold [tcl::mathfunc::min {*}[end_slacks -path_delay min -group_path_count 1]]
    puts [format "mend round %d: %d slew or load misses, worst setup %.3f ns, worst hold %.3f ns" $round $misses $setup $hold]
    if {$misses == 0 && $setup >= 0.0 && $hold >= 0.0} break
    set label mend_repair_$round
    repair_round $label {
        {strengthen_slow_drivers 0.70}
        {repair_design -case_ports -slew_margin 5}
        {repair_timing -setup -setup_margin 0.02}
        {repair_timing -hold -hold_margin 0.02}
        {repair_design_free "test_mode scan_en scan_in*" 0}
    }
    route_to_end ${label}_end $build/reports/${label}_drc.rpt
    extract_round $build/parasitics/mend
    set stage $label
    source flow/timing.tcl
}
puts [format "mend: %d slew or load misses left" [electrical_misses]]

write_db $build/5_mend.odb
write_def $build/5_mend.def
