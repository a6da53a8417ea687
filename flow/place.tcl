# Placement of one level

source flow/common.tcl
read_views slow
read_db $work/2_floorplan.odb
read_constraints
source flow/settings.tcl

# Routing layers: a slice keeps to M1-M6, the top reaches M7
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place for timing
global_placement -timing_driven -density $place_density
save_stage 3_1_global

# Stitch the chains by where the flops now stand
set block [ord::get_db_block]
source flow/scan_groups.tcl
source flow/scan_stitch.tcl
save_stage 3_2_scan

# Buffer every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Repair slew, load and setup on the placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
save_stage 3_3_repair

# Legalize
detailed_placement

# Repair setup again on the legal places. The placer leaves cells over the
# memory columns, where the memories' pins draw them, and legalizing then
# moves them by up to 65 um.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
source flow/port_buffers.tcl
buffer_bare_ports

# Repair slew and load again. Setup repair takes out buffers on nets that
# this session times for hold only, such as the scan enable's tree, whose
# setup the shift mode times.
repair_design

# Repair hold, which the ports' zero minimum delays and the short scan
# hops miss by up to 8 ps even on ideal clocks
repair_timing -hold -hold_margin 0
detailed_placement
check_placement
save_stage 3_place

# Report timing at the slow corner on placement wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $work/3_place_paths.txt
report_checks -path_delay max -group_path_count 50 -format end > $work/3_place_ends.txt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# Estimate congestion by a global route, which is not kept, and time again
# on its layers: the placement estimate takes every wire at the mean of the
# layers, which overstates the long M7 wires to the south pins threefold
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $work/3_place_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 50 -format end > $work/3_place_routed_ends.txt
puts "flow: timing on global routes"
report_worst_slack -max
report_tns
