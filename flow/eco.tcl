# Timing ECO on the routed level

source flow/common.tcl
read_views {slow fast}
read_db $work/5_3_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Widen the hold budget of the outputs to the queue manager
if {$eco_output_hold > 0} {
    set_output_delay {*}[at_mean_arrival clk_core] -min -$eco_output_hold [get_ports -filter "direction == output" qm_*]
}

# Time on extracted wires
proc worst_slacks {} {
    set slacks {}
    foreach kind {max min} {
        with_output_to_variable text {report_worst_slack -$kind}
        if {![regexp "worst slack $kind (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
            error "eco: no worst $kind slack in '$text'"
        }
        lappend slacks $slack
    }
    return $slacks
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/5_4_eco_before.spef
read_spef $work/5_4_eco_before.spef
lassign [worst_slacks] setup hold
puts "flow: before the ECO, worst setup slack $setup, worst hold slack $hold"

# Note each cell's master and place, to find the nets that the ECO touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Size the buffers at the slices' clock pins again on extracted wires
set trimmed 0
if {$design eq "hqs_top" && !([info exists ::env(HQS_TOP_CLOCK)] && $::env(HQS_TOP_CLOCK) eq "structure")} {
    source flow/balance_slices.tcl
    set trimmed [trim_slice_clocks]
    if {$trimmed} {
        lassign [worst_slacks] setup hold
        puts "flow: with $trimmed balance buffers resized, worst setup slack $setup, worst hold slack $hold"
    }
}

# Repair only where the routed design misses. Hold repair keeps the setup
# margin too, since padding that takes a path to zero setup slack leaves
# nothing for sign-off's heavier extraction of the top's clock nets.
if {$setup < $eco_setup_margin || $hold < $hold_margin || $trimmed} {
    remove_fillers
    global_route -start_incremental
    source tools/eco_options.tcl

    # Take the hold buffers off the top's paths that miss the setup margin.
    # The repairs before the route padded the credit pins' paths from the
    # south edge for the flow's wider input hold budget, where the same
    # paths are the latest at the slow corner. Hold repair below pads again
    # where it must, within the setup margin.
    if {$design eq "hqs_top"} {
        set padding {}
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                          -slack_max $eco_setup_margin] {
            foreach point [get_property $path points] {
                set inst [[get_property $point pin] instance]
                if {$inst ne "NULL" && [string match hold* [get_full_name $inst]]} {
                    dict set padding [get_full_name $inst] 1
                }
            }
        }
        if {[dict size $padding]} {
            remove_buffers [get_cells [dict keys $padding]]
        }
        puts "flow: took [dict size $padding] hold buffers off paths under the setup margin"
    }
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin

    # Pad what the margin left, down to zero setup slack. A credit pin's
    # path from the MAC can be the latest at the slow corner and too early
    # at the fast one, and the margin above then leaves its hold unrepaired.
    repair_timing -hold -hold_margin 0 -setup_margin 0
    detailed_placement
    check_placement

    # Take the wires off every net of a new, resized or moved cell
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "flow: the ECO touched [dict size $touched] nets"
    global_route -end_incremental

    # Fill the rows again and route the touched nets in detail
    set fillers {}
    foreach flavour {L SL R} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $work/5_4_eco_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer [lindex [split $signal_layers -] 1]

    # Stop on any violation that the router leaves
    source flow/violations.tcl
    stop_on_violations $work/5_4_eco_drc.rpt eco
} else {
    puts "flow: no ECO needed"
}
save_stage 5_4_eco
