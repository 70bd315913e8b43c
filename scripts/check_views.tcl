# Timer session of the view checks

set views $::env(VIEWS)
set work $::env(CHECK_WORK)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set step $::env(CHECK_STEP)
set sdc $::env(CHECK_SDC_DIR)/edpcch_det_$mode.sdc
set model $::env(CHECK_LIB_DIR)/edpcch_det_${mode}_$corner.lib
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Whole text of a file
proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Print each port's worst setup and hold slack
proc port_slacks {path ports} {
    set out [open $path w]
    foreach port $ports {
        set name [get_full_name $port]
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            puts $out "$name\t$side\t$slack"
        }
    }
    close $out
}

# Read the libraries
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib

if {$step eq "flat"} {
    # Read the netlist and the extraction
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
    read_verilog $views/edpcch_det.v
    link_design edpcch_det
    read_spef $views/edpcch_det_$corner.spef

    # Count the unannotated drivers that have loads
    # An unread input or an unused adder output has no wire to extract.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} { error "no parasitic annotation report" }
    set loaded {}
    suppress_message STA 101
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set loads 1
        catch {
            if {[llength [get_ports -quiet $name]]} {
                set net [get_nets -quiet $name]
            } else {
                set net [get_nets -quiet -of_objects [get_pins $name]]
            }
            set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
        }
        if {$loads} { lappend loaded $name }
    }
    unsuppress_message STA 101
    puts "check_views: $listed unannotated drivers, [llength $loaded] of them with loads [lrange $loaded 0 4]"

    # Read the constraints alone
    puts "check_views: reading edpcch_det_$mode.sdc"
    read_sdc $sdc
    puts "check_views: constraints read"
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    puts "check_views: setup checked"

    # Record the reference pins' clock arrivals
    # A port delay with a reference pin counts from that pin's late arrival for -max and
    # its early arrival for -min, so the wrapper gets both.
    set out [open $work/references_${mode}_$corner.tsv w]
    foreach {all name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} [read_text $sdc]] {
        set pin [get_pins $name]
        set vertex [lindex [$pin vertices] 0]
        set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
        set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
        puts $out "$name\t$late\t$early"
    }
    close $out
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    port_slacks $work/flat_${mode}_$corner.tsv [concat [all_inputs -no_clocks] [all_outputs]]
} else {
    # Read the model in its wrapper
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $views/edpcch_det.lef
    read_liberty $model
    read_verilog $work/wrapper.v
    link_design edpcch_wrapper

    # Turn reference pins into numbers
    # An input delay adds the pin's arrival to the port's, an output delay moves the
    # capture by it, so an output's number takes the arrival off.
    set arrivals {}
    foreach line [split [string trim [read_text $work/references_${mode}_$corner.tsv]] \n] {
        lassign [split $line \t] name late early
        dict set arrivals $name [list $late $early]
    }
    foreach command {set_input_delay set_output_delay} {
        rename $command real_$command
        proc $command {args} [string map [list COMMAND $command SIGN [expr {$command eq "set_input_delay" ? 1 : -1}]] {
            set at [lsearch -exact $args -reference_pin]
            if {$at >= 0} {
                lassign [dict get $::arrivals [lindex $args $at+1]] late early
                set args [lreplace $args $at $at+1]
                set value [lsearch -regexp $args {^-?[0-9.]+$}]
                set shift [expr {"-min" in $args ? $early : $late}]
                set sign SIGN
                lset args $value [expr {[lindex $args $value] + $sign * $shift}]
            }
            real_COMMAND {*}$args
        }]
    }
    set text [read_text $sdc]
    regsub -all -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $text {-reference_pin {\1}} text
    eval $text
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    port_slacks $work/model_${mode}_$corner.tsv [concat [all_inputs -no_clocks] [all_outputs]]
}
puts "check_views: $step session done"
