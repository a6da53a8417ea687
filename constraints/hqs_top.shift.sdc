# Top level, scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock. The configuration registers shift on it too, through the
# divider's gate, whose test enable is scan_en.
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# On-chip variation, as in the functional mode
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells -quiet */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells -quiet */fakeram*]

# Drivers and loads of the tester
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tester pins: 3 ns of the 10 ns shift cycle. scan_en is one of the inputs,
# so its tree to every SE pin and clock gate is timed here.
set outside [at_mean_arrival clk_scan]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
