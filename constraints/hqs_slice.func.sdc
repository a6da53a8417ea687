# Port slice, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 870 [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan enable held off in this mode, since it is low in every functional
# cycle. The flow reads this file with flow_scan_free set, so that placement
# repairs hold on the shift paths too, and cuts only setup from scan_en,
# which the shift mode times against the tester's budget.
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
}

# On-chip variation: 5% on cells and nets, 10% on the memories,
# whose Liberty views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads of the top's bus stages. Timing views are written
# without the drivers, because a view would carry the driver's delay into
# every arc.
if {![info exists ::flow_no_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets. Every slice port sits on the north edge under the top strip,
# where a bus-stage register of the top launches or captures it. Outside the
# slice, 200 ps covers that register's clock-to-output or setup, about 100 um
# of buffered strip wire and the skew between the two trees, which leaves the
# slice 644 ps of the 870 ps cycle after the 26 ps uncertainty.
set outside [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 200 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 200 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
