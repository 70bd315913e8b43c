# Floorplan and scan check
#
# Usage: openroad -exit scripts/check_floorplan.tcl
#   PLACED_DEF  placed design to check (default build/flow/3_place.def)
# Prints one line a check and ends with CHECK PASS or CHECK FAIL, exiting 1 on a fail.
# A copy of the placed DEF with u_bank[3] turned to R0, smp_valid moved to the west
# edge and one SCD pin cut from its chain fails the macros, keepouts, pins and chains
# checks.

set def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "build/flow/3_place.def"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set failed 0

proc result {name pass text} {
    puts [format "%-12s %s  %s" $name [expr {$pass ? "PASS" : "FAIL"}] $text]
    if {!$pass} { set ::failed 1 }
}

proc finish {} {
    puts [expr {$::failed ? "CHECK FAIL" : "CHECK PASS"}]
    exit $::failed
}

if {![file exists $def]} {
    result input 0 "no placed design at $def"
    finish
}
puts "check_floorplan: reading $def"
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Sort instances into macros, taps and fill, and logic
set macros {}
set logic {}
set macro_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match {*tapvpwrvgnd*} [$master getName]] && ![$master isFiller] && ![string match {*decap*} [$master getName]]} {
        lappend logic $inst
        set logic_area [expr {$logic_area + $area}]
    }
}

# Utilisation and outline
set utilisation [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
result utilisation [expr {$utilisation >= 43.5 && $utilisation <= 60.0}] \
    [format "%.1f%% of the core is logic and SRAM (43.5 to 60%% allowed), %d logic cells" $utilisation [llength $logic]]
result outline [expr {abs($aspect - 6.0) <= 0.1}] [format "core %.1f x %.1f um, aspect %.2f (6.0 wanted)" \
    [microns [$core dx]] [microns [$core dy]] $aspect]

# Macros: one east-west row, alternately R270 and R90 from the west
set row [lsort -integer -index 0 [lmap inst $macros { list [[$inst getBBox] xMin] $inst }]]
set orients [lmap entry $row { [lindex $entry 1] getOrient }]
set expected {}
for {set i 0} {$i < [llength $row]} {incr i} { lappend expected [expr {$i % 2 ? "R90" : "R270"}] }
set bottoms [lsort -unique [lmap inst $macros { [$inst getBBox] yMin }]]
set inside 1
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} { set inside 0 }
}
result macros [expr {[llength $macros] == 10 && $orients eq $expected && [llength $bottoms] == 1 && $inside}] \
    "[llength $macros] SRAMs, west to east $orients, [llength $bottoms] row(s), inside the core: [expr {$inside ? "yes" : "no"}]"

# Keep-outs: no logic cell within the halo of an SRAM
set halo_x [expr {round(20.0 * $dbu)}]
set halo_y [expr {round(10.0 * $dbu)}]
set intruders {}
foreach inst $logic {
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x &&
            [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
            lappend intruders [$inst getName]
            break
        }
    }
}
set soft [llength [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? 1 : [continue]} }]]
result keepouts [expr {![llength $intruders] && $soft == 27}] \
    "[llength $intruders] cells inside the 20 x 10 um halos [lrange $intruders 0 2], $soft soft blockages over channel mouths and their south corners (27 wanted)"

# Pin sides
proc side {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [$::block getDieArea]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set sides {
    north {smp_* clk_core core_rst_n test_clk clk_cpri cpri_rst_n}
    south {dmd_* res_*}
    west {ahb_* hclk hresetn test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern [$bterm getName]]} { set wanted $edge } }
    }
    if {$wanted eq "" || [side $bterm] ne $wanted} { lappend misplaced "[$bterm getName] ([side $bterm])" }
}
result pins [expr {![llength $misplaced]}] "$signal_pins signal pins, [llength $misplaced] on the wrong edge [lrange $misplaced 0 4]"

# Routing layers: signal pins and wires up to met4, supply pins met4 north and south, met5 west and east
set high {}
set supply_wrong {}
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {!$supply && $layer ni {met1 met2 met3 met4}} { lappend high [$bterm getName] }
            if {$supply} {
                set edge [expr {[$box yMax] >= [$die yMax] || [$box yMin] <= [$die yMin] ? "ns" : "we"}]
                if {($edge eq "ns" && $layer ne "met4") || ($edge eq "we" && $layer ne "met5")} { lappend supply_wrong "[$bterm getName] $layer" }
            }
        }
    }
}

# Read the routed signal nets from the DEF text, because the database gives a wire's
# segments no layer by shape in Tcl
set handle [open $def]
set in_nets 0
set net_name ""
while {[gets $handle line] >= 0} {
    if {!$in_nets} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        continue
    }
    if {[string match "END NETS*" $line]} break
    regexp {^\s*-\s+(\S+)} $line -> net_name
    if {[regexp {(ROUTED|NEW)\s+met5\s} $line] && [lindex $high end] ne $net_name} { lappend high $net_name }
}
close $handle
result layers [expr {![llength $high] && ![llength $supply_wrong]}] \
    "[llength $high] signal pins or wires above met4 [lrange $high 0 2], [llength $supply_wrong] supply pins off met4 (north, south) or met5 (west, east)"

# Scan chains
# Follow each chain from its scan_in pin through the SCD pins to its scan_out pin, and
# name each flop's domain by the clock mux it hangs on.
proc domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return none }
        set name [[$driver getInst] getName]
        foreach root {core cpri hclk} { if {[string match "u_clk_mux_${root}*" $name]} { return $root } }
        set next "NULL"
        foreach pin {CLK A} { if {[set next [[$driver getInst] findITerm $pin]] ne "NULL"} break }
        if {$next eq "NULL"} { return none }
        set net [$next getNet]
    }
    return none
}

# Find the next SCD pin or the scan_out pin behind a net, through the buffers and
# inverters that repair puts in
proc next_stage {net scan_out} {
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {$net eq "NULL"} continue
        if {$scan_out in [$net getBTerms]} { return [list port $scan_out $inverted] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst $inverted] }
            if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd[123]|dlymetal6s[246]s)_\d+$} $master]} {
                lappend queue [[$inst findITerm X] getNet] $inverted
            } elseif {[regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return {none NULL 0}
}

# Find the cell that drives a net, behind any buffers and inverters
proc source_cell {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|inv|clkinv|bufinv|dlygate4sd[123]|dlymetal6s[246]s)_\d+$} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set stitched 0
set chain_text {}
set chain_fail 0
for {set index 0} {$index < 10} {incr index} {
    set wanted [expr {$index < 8 ? "core" : ($index == 8 ? "cpri" : "hclk")}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        set chain_fail 1
        lappend chain_text "$index: no ports"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set domains {}
    set ends 0
    set last "NULL"
    set inversions 0
    while {$length <= 100000} {
        lassign [next_stage $net $scan_out] kind next inverted
        incr inversions $inverted
        if {$kind eq "port"} { set ends 1; break }
        if {$kind ne "flop"} break
        set last $next
        incr length
        dict set domains [domain $next] 1
        set net [[$next findITerm Q] getNet]
    }
    set one_domain [expr {[dict keys $domains] eq [list $wanted]}]

    # Refuse a chain whose last flop a flop of its own domain does not feed, through
    # repair buffers at most, since only such a flop is surely no synchroniser's first stage
    set first_stage 1
    if {$last ne "NULL"} {
        set source [source_cell [[$last findITerm D] getNet]]
        if {$source ne "NULL" && [$source findITerm SCD] ne "NULL" && [domain $source] eq [domain $last]} { set first_stage 0 }
    }
    if {!$ends || !$one_domain || $length == 0 || $first_stage} { set chain_fail 1 }
    incr stitched $length
    lappend chain_text "$index:$length [dict keys $domains] $inversions inverted[expr {$ends ? "" : " open"}][expr {$first_stage ? " may end on a synchroniser" : ""}]"
}
set scan_flops [llength [lmap inst $logic { expr {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
result chains [expr {!$chain_fail && $stitched == $scan_flops}] \
    "$stitched of $scan_flops scan flops on 10 chains ([join $chain_text {, }])"

finish
