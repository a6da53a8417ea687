# Clock tree of one level

source flow/common.tcl
read_views {slow fast}
read_db $work/3_place.odb
read_constraints
source flow/settings.tcl
set block [ord::get_db_block]

# Estimate clock wires on their own layer. The kit's default takes every
# clock wire at 51 ohm/um, which is the lower layers' value and nearly
# three times that of the layer the clocks are routed on.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

# Take the memories' clock pins off the clock net. The tree builder puts
# memories on a tree of their own, balanced by their Liberty latency, which
# clocks them well before the registers that talk to them. They are hung on
# the register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "hqs_slice"} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: memory [$inst getName] has no clock"
    }
    dict set memory_clocks [$inst getName] [$net getName]
    $pin disconnect
}
puts "flow: took [dict size $memory_clocks] memory clock pins off the tree"

# Build the tree. Skew is bounded below the sign-off limit on the spread
# of the port registers' arrivals, so that the builder does not trade it
# for slack on inner paths. Asked for, the top builds its own structure to
# the slices instead and leaves only the strip registers' trees to the
# builder. It is not the default, because it closed with less slack than
# the single tree and missed sign-off's setup.
source tools/cts_options.tcl
set clock_cluster_size 20
set clock_cluster_diameter 40
if {$design eq "hqs_top" && [info exists ::env(HQS_TOP_CLOCK)] && $::env(HQS_TOP_CLOCK) eq "structure"} {
    source flow/top_clock.tcl
} else {
    clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
        -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options
}

# Hang each memory on a buffer of its own, driven from the net above the
# leaf buffer nearest its pin, so that the memory is as deep in the tree
# as the registers. A memory's clock pin loads 25 fF, as much as a whole
# leaf of registers, and sharing leaves clocked memories 220 ps late.
proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $found} {
                    lappend found [$out getNet]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}

proc register_leaves {nets} {
    set leaves {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves [$driver getInst]
                break
            }
        }
    }
    return $leaves
}

set memory_buffer [[ord::get_db] findMaster $clock_memory_cell]
set leaf_cache {}
dict for {name root_name} $memory_clocks {
    if {![dict exists $leaf_cache $root_name]} {
        dict set leaf_cache $root_name [register_leaves [tree_nets [$block findNet $root_name]]]
    }
    set leaves [dict get $leaf_cache $root_name]
    if {![llength $leaves]} {
        error "cts: no register leaf under $root_name for memory $name"
    }
    set inst [$block findInst $name]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$name]
    set net [odb::dbNet_create $block clknet_memory_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
}
detailed_placement
puts "flow: hung [dict size $memory_clocks] memory clock pins on buffers beside the register leaves"

# Time on the built tree, with the port budgets counted from its mean
# arrival as the constraints ask once the tree stands
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
if {$design eq "hqs_top" && !([info exists ::env(HQS_TOP_CLOCK)] && $::env(HQS_TOP_CLOCK) eq "structure")} {
    source flow/balance_slices.tcl
    balance_slice_clocks
    estimate_parasitics -placement
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
save_stage 4_1_tree

# Repair slew and load, then setup, then hold at both corners. Setup
# repair keeps the buffers on nets that this session times for hold only,
# such as the scan enable's tree.
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
source flow/port_buffers.tcl
buffer_bare_ports
detailed_placement
check_placement
save_stage 4_cts

# Report the tree and timing on placement wires
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $work/4_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $work/4_cts_hold_paths.txt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
