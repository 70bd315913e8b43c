# Antenna check of a routed layout by OpenROAD's own checker
# The layout tool's antenna check counted no violation on run R23's final layout, where
# OpenROAD's checker reads a met4 side-area ratio of 1,905 (limit 400) at an SRAM data
# input: the SRAM's pins lie on met4, and at met4 that checker credits no diffusion to
# them, so every micron of met4 on such a net counts against a 0.06 um2 gate. This
# script runs in OpenROAD on a DEF and lists each pin that it reads as violated.
#
# Environment: BUILD, ANTENNA_DEF (layout to read), ANTENNA_REPORT (checker report),
# ANTENNA_PINS (list written: net, instance, pin, master, tab-separated, one pin a line),
# ANTENNA_CLEAN (1: fail on any violation).

set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(ANTENNA_DEF)

set wired 0
foreach net [[ord::get_db_block] getNets] { incr wired [expr {[$net getWire] ne "NULL"}] }
if {$wired == 0} { error "$::env(ANTENNA_DEF) has no routed net" }

set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]

# Read the pins marked as violated, pin by pin
set handle [open $::env(ANTENNA_REPORT)]
set net ""
set pin ""
set pins {}
while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s+\((\S+)\)} $line -> inst mterm master]} {
        set pin [list $net $inst $mterm $master]
    } elseif {[string match *(VIOLATED)* $line]} {
        if {$pin eq ""} { error "violation outside a pin block: $line" }
        if {$pin ni $pins} { lappend pins $pin }
    }
}
close $handle

# Every violating net must have given at least one pin
set nets [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
if {[llength $nets] != $violations} {
    error "the checker counted $violations violating nets, the report gave [llength $nets] ([llength $pins] pins)"
}

set handle [open $::env(ANTENNA_PINS) w]
foreach pin $pins { puts $handle [join $pin \t] }
close $handle
puts "antenna check: $violations nets, [llength $pins] pins violated in $::env(ANTENNA_DEF)"
foreach pin $pins { puts "antenna check: [join $pin { }]" }

if {[info exists ::env(ANTENNA_CLEAN)] && $::env(ANTENNA_CLEAN) && $violations > 0} {
    error "$violations antenna violations left"
}
