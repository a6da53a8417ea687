# Extraction, final timing and hand-off files of one level

source flow/common.tcl
read_views {slow fast}
read_db $work/5_4_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Count signal nets that connect two or more pins and carry no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        puts "flow: unrouted [$net getName]"
        incr unrouted
    }
}
puts "flow: unrouted nets $unrouted"
if {$unrouted > 0} {
    error "final: $unrouted signal nets carry no wire"
}

# Save the hand-off netlist and database first, because extraction drops
# the router's patches
check_placement
# Leave fillers, decaps and taps out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $work/6_final.v
save_stage 6_final

# Extract
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/6_final.spef
read_spef $work/6_final.spef
write_sdc $work/6_final.sdc

# Report the tree and timing on extracted wires at both corners
report_clock_skew
report_clock_skew -hold
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded > $work/6_final_${corner}_setup.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $work/6_final_${corner}_hold.txt
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/6_final_electrical.txt
report_design_area
