# Hearst-HQS top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the planned 30,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail; each slice holds 1%

[timing]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.740                  # configuration clock, 575 MHz, divided from the core clock
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.870                  # core clock, 1.15 GHz
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.026]

[[timing.port]]
name = "qm_*"
modes = ["func"]
input_ns = [0.0, 0.350]            # queue manager, adjacent to the north
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.435]            # egress MACs, to the south
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.870]            # AXI4-Lite, 870 ps of the 1.74 ns configuration period
output_ns = [0.0, 0.870]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.435]            # reset, phase and test pins: half the core period
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]              # tester pins in scan shift
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_burst_cycles_per_decision"   # worst slice, while every parked node comes due in one wheel slot
max = 2.0

[[goal]]
figure = "bench_slice_cycles_per_decision"   # worst slice, sustained workload
max = 2.0

[[goal]]
figure = "bench_request_latency_cycles"      # port-level request to command at the boundary, no contention
max = 14

[[goal]]
figure = "die_area_um2"                       # 6:1 outline around six slices at the specification's 63% utilization, 10 um channels and the 24 um strip: about 1,355 x 226 um; the bounds are the slices at 60% and 66%
min = 293000
max = 320000
