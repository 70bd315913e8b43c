# Wire parasitics by corner

# Extraction rules of each corner
# Slow timing takes the max rules and fast timing the min rules, as the sign-off
# extraction does.
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create \
    ss $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
    tt $rc_rules_dir/rules.openrcx.sky130A.nom.calibre \
    ff $rc_rules_dir/rules.openrcx.sky130A.min.calibre]
set rc_spef_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}

# Per-layer values for estimates, in pF and kohm per um
# The table is fitted to an extraction of a routed layout with the rules above:
# each net's extracted capacitance and resistor sum against its length on each
# layer and its vias. Signal and clock values are the layer values weighted by
# how much of each kind of wire lies on each layer.
# Begin fitted values
# Written by scripts/rc_fit.py from 6_final.def and the SPEF files of edpcch_det
set rc_fitted {
    ss met1 1.77126e-04 1.67008e-03
    ss met2 1.54824e-04 1.66937e-03
    ss met3 1.85769e-04 2.30751e-04
    ss met4 1.84343e-04 2.30768e-04
    ss signal 1.73679e-04 1.11813e-03
    ss clock 1.74847e-04 9.83452e-04
    tt met1 1.70612e-04 1.24165e-03
    tt met2 1.36794e-04 1.24112e-03
    tt met3 1.76908e-04 1.69774e-04
    tt met4 1.68759e-04 1.69803e-04
    tt signal 1.61964e-04 8.30613e-04
    tt clock 1.62588e-04 7.30317e-04
    ff met1 1.52804e-04 9.39754e-04
    ff met2 1.25963e-04 9.39356e-04
    ff met3 1.56720e-04 1.26101e-04
    ff met4 1.52717e-04 1.26140e-04
    ff signal 1.45859e-04 6.27743e-04
    ff clock 1.46464e-04 5.51611e-04
}
# End fitted values

# Via resistance of one cut, from the contact resistances in the kit's extraction tech
# The rules files hold no via resistance, and the database holds the platform's own
# values, of which via3 and via4 are far lower than the kit's.
proc rc_via_ohms {} {
    set handle [open $::env(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech]
    set text [read $handle]
    close $handle
    set ohms {}
    foreach {magic layer} {mcon mcon m2c via m3c via2 via3 via3 via4 via4} {
        if {![regexp -line "^\\s*contact\\s+$magic\\s+(\\d+)\\s*$" $text -> milliohms]} {
            error "rc: no contact resistance of $magic in the kit's tech file"
        }
        dict set ohms $layer [expr {$milliohms / 1000.0}]
    }
    return $ohms
}

# Set the via resistance in the database
proc rc_set_vias {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [rc_via_ohms] {
        [$tech findLayer $layer] setResistance $ohms
        puts [format "rc: %s %.2f ohm a cut" $layer $ohms]
    }
}

# Set layer and wire values for the estimates of every corner
proc rc_set_estimates {} {
    if {![llength $::rc_fitted]} { error "rc: the fitted table is empty" }
    rc_set_vias
    foreach {corner layer capacitance resistance} $::rc_fitted {
        if {$corner ni [dict keys $::rc_rules]} { error "rc: unknown corner $corner in the fitted table" }
        if {$layer eq "signal" || $layer eq "clock"} {
            set_wire_rc -$layer -corner $corner -capacitance $capacitance -resistance $resistance
        } else {
            set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
        }
        puts [format "rc: %s %s %.4f fF/um %.4f ohm/um" $corner $layer [expr {$capacitance * 1e3}] [expr {$resistance * 1e3}]]
    }
}

# Extract each corner with its own rules and give the timer the result
# Every corner's SPEF is written to the folder, named as the sign-off run names its
# own, so that the two sets can be compared file by file.
proc rc_extract {folder} {
    file mkdir $folder
    rc_set_vias
    dict for {corner rules} $::rc_rules {
        set spef $folder/[dict get $::rc_spef_names $corner].spef
        puts "rc: extracting $corner with [file tail $rules]"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        read_spef -corner $corner $spef
    }
}
