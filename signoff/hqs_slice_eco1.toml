# Release 1.1: the slice after its functional ECO on release 1.0's routed
# database, with the patched RTL and testbench
include = "signoff/hqs_slice.limits.toml"
name = "hqs_slice-eco1"
design = "designs/hqs_slice_eco1.json"

[files]
synth = "build/eco1/hqs_slice/synth.v"
def = "build/eco1/hqs_slice/6_final.def"
gds = "build/eco1/hqs_slice/6_final.gds"

# Kept from release 1.0's routed slice: ports, pin shapes and order, the
# outline, the clock tree (no register is added) and the place of every
# start cell but the two gates that the changed logic no longer needs and
# three that the ECO's timing repair resized and the legalizer then moved by
# a few sites. Left out: the netlist and logic, which the functional change
# alters, and the base layers, on which the new cells stand.
[frozen]
start = "build/hqs_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_092429_", "_107936_", "_097906_", "rebuffer2772", "rebuffer2774"]
reason = "the functional change of release 1.1 rewires the held-session mask of the eligibility unit, which removes the first two gates listed; the ECO's setup repair resized the other three and the legalizer moved them to fit"

# The ECO's own targets: no decision slot lost in the in-flight case, and
# a patch of at most 40 cells
[[goal]]
figure = "bench_inflight_lost_slots"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[mode]]
name = "func"
sdc = ["constraints/hqs_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hqs_slice.shift.sdc"]

# Port budgets of the slice, from the top floorplan: every slice input comes
# from a bus-stage register in the top strip and every output goes to one,
# across at most the strip's 24 um and the slice's north-edge pins, so the
# top keeps 200 ps of each 870 ps cycle for its register and wire.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[platform]
lef = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["cmd_data[45]", "cmd_data[46]", "cmd_data[47]"]
reason = "the port field of a dequeue command, which the top's command stage fills in from the slice's index; a slice drives it at 0"

[[allow]]
what = "unread_input"
names = ["evt_data[27]", "evt_data[28]", "evt_data[29]"]
reason = "the port field of a backlog record; the top's event router has already steered the record to its slice by that field"
