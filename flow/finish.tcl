# Fill and final views

source flow/setup.tcl
read_db $build/5_antenna.odb

# Fill the rows
# Plain fill cells only, because decap cells placed after routing can break spacing to
# the signal wires.
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells $fillers $build/6_final_pg.v
