# Port slice views for the top

source flow/common.tcl
set corner $::env(HQS_CORNER)
read_views $corner

# Views come from the routed slice, timed on its extracted wires.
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

# Write this corner's timing view; the slow session also writes the LEF
write_timing_model -library_name hqs_slice_$corner -cell_name hqs_slice $work/hqs_slice_$corner.lib
puts "flow: wrote $work/hqs_slice_$corner.lib"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $work/hqs_slice.lef
    puts "flow: wrote $work/hqs_slice.lef"
}
