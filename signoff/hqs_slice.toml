include = "signoff/hqs_slice.limits.toml"
design = "designs/hqs_slice.json"

[files]
synth = "build/hqs_slice/synth.v"
def = "build/hqs_slice/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/hqs_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hqs_slice.shift.sdc"]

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
