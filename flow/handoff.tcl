# Hand-off netlist for LVS and constraints of one routed level

source flow/common.tcl
read_views slow
read_db $work/6_final.odb

# With HQS_MODE, write that mode's constraints as sign-off reads them:
# scan enable held, the neighbours' drivers in, the port budgets counted
# from the routed tree's mean arrival on the extracted wires
if {[info exists ::env(HQS_MODE)]} {
    set mode $::env(HQS_MODE)
    set ::clock_tree_built 1
    read_spef $work/6_final.spef
    read_sdc constraints/$design.$mode.sdc
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    write_sdc $work/$design.$mode.sdc
    puts "flow: wrote $work/$design.$mode.sdc"
} else {
    # Write the netlist for LVS: every cell, with supply pins
    write_verilog -include_pwr_gnd $work/$design.lvs.v
    puts "flow: wrote $work/$design.lvs.v"
}
