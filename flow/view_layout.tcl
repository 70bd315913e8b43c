# Abstract and netlists

source flow/views.tcl

# Write the abstract
# Every layer that the block uses is closed over the whole outline, so the chip can
# reach the signal pins at the edge and the supply pins on met4 and met5, and nothing else.
write_abstract_lef -bloat_occupied_layers $views/edpcch_det.lef
puts "views: wrote $views/edpcch_det.lef"

# List the physical-only cells
# Antenna diodes stay in both netlists, because their pin load is in the extraction.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|tapvpwrvgnd|decap|fakediode)_} [$master getName]]} { lappend physical [$master getName] }
    }
}
set fillers [lsearch -all -inline -regexp $physical {__fill_}]

# Write the simulation netlist without them
write_verilog -remove_cells $physical $views/edpcch_det.v
puts "views: wrote $views/edpcch_det.v without [llength $physical] physical-only cell types"

# Write the netlist for LVS with supplies and every cell that has devices
write_verilog -include_pwr_gnd -remove_cells $fillers $views/edpcch_det_pg.v
puts "views: wrote $views/edpcch_det_pg.v"
