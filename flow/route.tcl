# Global and detailed routing of one level

source flow/common.tcl
read_views {slow fast}
read_db $work/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

# Route globally, with the lower layers' capacity cut for pin access
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $work/5_1_congestion.rpt

# Repair timing on the global routes, and route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $work/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
save_stage 5_1_grt

# Fill the rows before detailed routing, each flavour with its own fillers
# so that the implant layers stay continuous. Decap cells placed after
# routing can break the spacing to wires.
set fillers {}
foreach flavour {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement
global_connect
save_stage 5_2_fill

# Route in detail
detailed_route -output_drc $work/5_3_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $signal_layers -] 1]
save_stage 5_3_route

