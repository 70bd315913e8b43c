# Mend the routing left by the ECO

source flow/setup.tcl
read_db $build/5_eco.odb
set block [ord::get_db_block]
set report $build/reports/mend_drc.rpt
set_routing_layers -signal met1-met4 -clock met3-met4

# Count the violations of a router report
proc drc_count {path} {
    if {![file exists $path]} { return -1 }
    regexp -all {violation type:} [read_text $path]
}

# Route again in detail from the ECO's wires where its last call left violations
# The ECO's routing calls stop at a time limit, so a large round can leave shorts. Here
# the router runs to the end from the same wires and guides, which only reworks the
# places with violations.
set left [drc_count $build/reports/eco_shift_drc.rpt]
puts "mend drc: $left violations left by the ECO"
if {$left != 0} {
    detailed_route -output_drc $report -verbose 1
    puts "mend drc: [drc_count $report] violations after the first call"
} else {
    file copy -force $build/reports/eco_shift_drc.rpt $report
}

# Route the nets still in violations from their guides
for {set call 2} {$call <= 3 && [drc_count $report] > 0} {incr call} {
    set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read_text $report]] { set name }]]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $report -verbose 1
    puts "mend drc: [drc_count $report] violations after call $call"
}

# Give diodes to antennas the router left
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $report -verbose 1
}
puts "mend drc: [drc_count $report] violations, antennas [check_antennas], wiring faults: [check_wiring]"

write_db $build/5_mend.odb
write_def $build/5_mend.def
