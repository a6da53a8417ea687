# Top level, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 870 [get_ports clk]

# Configuration clock, made by the clock divider's gate from every other core
# edge. The gate is found by its instance name under any divider instance.
set cfg_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_cfg_gate*]
create_generated_clock -name clk_cfg -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $cfg_gate -filter "direction == output"]

set_clock_uncertainty -setup 26 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# Scan enable held off in this mode, since it is low in every functional
# cycle. The flow reads this file with flow_scan_free set, so that placement
# repairs hold on the shift paths too, and cuts only setup from scan_en,
# which the shift mode times against the tester's budget.
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
}

# On-chip variation: 5% on cells and nets, 10% on the slices' memories,
# whose Liberty views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells -quiet */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells -quiet */fakeram*]

# Drivers and loads of the neighbours. Timing views are written without
# the drivers, because a view would carry the driver's delay into every arc.
if {![info exists ::flow_no_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports {qm_* mac_*}]
set_load 10 [get_ports -filter "direction == output" {axi_* scan_out*}]

# The scan ports carry no functional data. The tester drives scan_in and
# reads scan_out only while shifting, which the shift mode times, so setup
# to and from them is cut here and their hold checks stay.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Queue manager, adjacent to the north
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 350 [get_ports -filter "direction == input" qm_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" qm_*]
set_output_delay {*}$outside -max 350 [get_ports -filter "direction == output" qm_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" qm_*]

# Egress MACs, to the south
set_input_delay {*}$outside -max 435 [get_ports -filter "direction == input" mac_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" mac_*]
set_output_delay {*}$outside -max 435 [get_ports -filter "direction == output" mac_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" mac_*]

# Reset, phase and test pins: half the core period
set core_inputs [get_ports {rst_n cfg_phase scan_en scan_in*}]
set core_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 435 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 435 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI4-Lite on the configuration clock: 870 ps of its 1.74 ns
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 870 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$outside -max 870 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" axi_*]

# The flow repairs hold in this mode alone. In the shift mode every input is
# timed against the scan clock's mean arrival, which is up to 15 ps later
# than the core or configuration clock's at the fast corner, so the flow
# asks 20 ps more hold on each input and the shift mode then holds too.
if {[info exists ::flow_scan_free]} {
    set core_side [get_ports -filter "direction == input" {qm_* mac_* rst_n cfg_phase scan_in*}]
    set_input_delay {*}[at_mean_arrival clk_core] -min -20 $core_side
    set_input_delay {*}$outside -min -20 [get_ports -filter "direction == input" axi_*]
}
