# Placement

source flow/setup.tcl
read_db $build/2_floorplan.odb
read_sdc constraints/func.sdc

# Keep signals on met1 to met4, below the met5 straps
set_routing_layers -signal met1-met4 -clock met3-met4

# Pad the tie cells, which break a well rule beside some cells
source flow/npc_padding.tcl

# Global placement
# The placer's own timing repairs stay virtual, because the repair after placement buffers
# the same nets with fewer cells (85,535 placed instances against 90,173 on the R12 netlist).
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60 -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl

# Repair slew, load and setup, then legalise
# The clock inputs stay bare, because the tree stage buffers them as clocks.
set_dont_touch [get_nets {clk_core clk_cpri hclk test_clk}]
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

source flow/timing.tcl

write_db $build/3_place.odb
write_def $build/3_place.def
