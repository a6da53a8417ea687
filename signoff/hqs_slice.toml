include = "signoff/hqs_slice.limits.toml"
design = "designs/hqs_slice.json"

[files]
synth = "build/hqs_slice/synth.v"
def = "build/hqs_slice/6_final.def"
gds = "build/hqs_slice/6_final.gds"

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
