# Hand-off views: shared set-up

set build $::env(BUILD)
set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set corners $::env(VIEW_CORNERS)
file mkdir $views

# Whole text of a file
proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Write a text to a file
proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Read the corners' libraries
# The SRAM has a typical view only, which stands in at every corner, as in sign-off.
# A single corner is read without define_corners, so that nothing of another corner
# can leak into its figures.
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$options $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty {*}$options $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

# Read the final database
read_db $build/6_final.odb

# Read each corner's extraction
if {[info exists ::env(VIEW_SPEF_DIR)] && $::env(VIEW_SPEF_DIR) ne ""} {
    foreach corner $corners {
        set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$options $::env(VIEW_SPEF_DIR)/$corner.spef
    }
}
