# Floorplan

source flow/setup.tcl

read_verilog $build/1_synth.v
link_design edpcch_det
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros [list [$inst getName] $inst]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %d macros, %.0f um2 of macros, %.0f um2 of cells" [llength $macros] $macro_area $cell_area]
if {[llength $macros] != 10} { error "expected 10 SRAM macros, found [llength $macros]" }

# Set the outline frozen at RTL freeze
# It was sized once from the frozen netlist at 44% utilisation and 6:1, and stays fixed so
# that later netlists keep the block's footprint.
set site_width 0.46
set row_height 2.72
set core_width 6985.10
set core_height 1164.16
set margin_x [expr {23 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %.1f%% of the core for cells and macros" $utilisation]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

# Place the SRAMs in one east-west row
# Each SRAM is turned a quarter turn, 416.54 um wide and 683.1 um tall. R270 puts port 0
# on the west face and R90 on the east face, so alternating them makes neighbours share
# a read channel (port 1) or a write channel (port 0).
set macro_width 416.54
set macro_height 683.1
set channel 240.0
set end_space [expr {($core_width - 10 * $macro_width - 9 * $channel) / 2.0}]

# Set the end SRAMs flush with the core edge where the end space is too short for a
# tapped row.
if {$end_space < 14.0} {
    set end_space 0.0
    set channel [expr {($core_width - 10 * $macro_width) / 9.0}]
}
set channel [expr {$site_width * floor($channel / $site_width)}]
puts [format "floorplan: channels %.2f um, end space %.2f um" $channel $end_space]

# Set the SRAM tops 0.8 um above a multiple of 6.9 um
# SRAMs at this offset routed their pins clean, where offsets of 2.5 and 3.6 um overflowed.
set centre_y [expr {$margin_y + ($core_height - $macro_height) / 2.0}]
set top [expr {6.9 * round(($centre_y + $macro_height - 0.8) / 6.9) + 0.8}]
set macro_y [expr {round(($top - $macro_height) * $dbu)}]

# Place the SRAMs west to east in bank order
set index 0
foreach entry [lsort -dictionary -index 0 $macros] {
    set inst [lindex $entry 1]
    set x [expr {$margin_x + $site_width * round(($end_space + $index * ($macro_width + $channel)) / $site_width)}]
    if {$index == 9 && $end_space == 0.0} {
        set x [expr {$margin_x + $core_width - $macro_width}]
    }
    $inst setOrient [expr {$index % 2 ? "R90" : "R270"}]
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {$macro_y - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    incr index
}

# Cut rows around the SRAMs and place taps
# The halo is wider on the pin faces (east and west) to leave the router room for pin
# access.
set halo_x 20.0
set halo_y 10.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Block the channel mouths for the placer
# Logic packed where a channel opens into the north and south bands overflows the
# routes into the channel, so the 40 um at each end of a channel are soft blockages.
set depth [expr {round(40.0 * $dbu)}]
set edges [lsort -integer -index 0 [lmap entry $macros {
    set box [[lindex $entry 1] getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
for {set i 0} {$i < 9} {incr i} {
    lassign [lindex $edges $i] west channel_west bottom top
    set channel_east [lindex $edges $i+1 0]
    foreach {y1 y2} [list $bottom [expr {$bottom + $depth}] [expr {$top - $depth}] $top] {
        set blockage [odb::dbBlockage_create $block $channel_west $y1 $channel_east $y2]
        $blockage setSoft
    }
}

# Keep logic off the south corners of the channels
# The pins low on the SRAMs' east and west faces turn round the bottom corners into the
# south band, and the logic placed there took the tracks they need: after routing, the
# corners of one bank held the only global-route overflow, and ECO rounds that put hold
# buffers there could not route again. Each channel's mouth therefore reaches 40 um down
# into the south band and 30 um under the SRAMs on both sides.
set reach [expr {round(30.0 * $dbu)}]
for {set i 0} {$i < 9} {incr i} {
    lassign [lindex $edges $i] west channel_west bottom top
    set channel_east [lindex $edges $i+1 0]
    set blockage [odb::dbBlockage_create $block [expr {$channel_west - $reach}] [expr {$bottom - $depth}] \
        [expr {$channel_east + $reach}] $bottom]
    $blockage setSoft
}

source flow/pins.tcl
source flow/grid.tcl
source flow/scan_swap.tcl

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
