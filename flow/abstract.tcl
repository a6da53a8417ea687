# Abstract and timing views of one level

source flow/common.tcl
set corner $::env(HQS_CORNER)
read_views $corner

# Views come from the routed level, timed on its extracted wires.
# HQS_VIEW_STAGE can name an earlier checkpoint, whose wires are then
# estimated from the placement.
set stage [expr {[info exists ::env(HQS_VIEW_STAGE)] ? $::env(HQS_VIEW_STAGE) : "6_final"}]
read_db $work/$stage.odb
puts "flow: views from $stage"

# Time from an SDC without drivers, so that no arc carries a driver's delay
set ::flow_no_drivers 1
if {[string match {[456]_*} $stage]} {
    set ::clock_tree_built 1
}
read_constraints
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "6_final"} {
    read_spef $work/6_final.spef
} else {
    estimate_parasitics -placement
}

# Write the LEF in the slow session, ahead of the timing view, so that
# every timing view is newer than the LEF that make builds them with
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $work/$design.lef
    puts "flow: wrote $work/$design.lef"
}

# Write this corner's timing view
set liberty $work/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# Fill the library's comment with the memories' caveat. Both levels hold
# the SRAMs, whose kit Liberty is typical only, so every arc through them
# is an estimate at the slow and fast corners.
set note "Timing through the SRAMs fakeram_256x64 and fakeram7_256x34 rests on their typical-only Liberty, derated by 10% at every corner. Views from $stage."
set channel [open $liberty]
set text [read $channel]
close $channel
if {[regsub {comment : "[^"]*";} $text "comment : \"$note\";" text] != 1} {
    error "abstract: no library comment in $liberty"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "flow: wrote $liberty"
