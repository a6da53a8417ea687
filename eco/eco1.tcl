# Functional ECO on the routed slice

source flow/common.tcl
read_views {slow fast}
read_db $::env(HQS_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc is_physical {inst} {
    return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

# Note each start cell's master, place and nets
set before {}
set start_nets {}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
puts "eco: [dict size $before] start cells"

# Take the patched netlist, with fillers out of the way of new cells
remove_fillers
global_route -start_incremental
source tools/eco_netlist.tcl
set changed [take_netlist $::env(HQS_TARGET)]
puts "eco: $changed nets changed their pins"

# Sort the cells into kept, resized, added and removed ones
set added {}
set resized {}
set rewired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_physical $inst]} {
        continue
    }
    if {![dict exists $before $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $before $name] master location nets
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $inst
    }
    set now {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend now [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    if {$now ne $nets} {
        lappend rewired $name
    }
}
set removed {}
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed [list $name [lindex $entry 0]]
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $rewired] rewired"

# Place the new cells in free sites near their nets, every start cell held
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Take the wires off every net that a new or rewired cell touches
set touched {}
foreach inst [concat $added [lmap name $rewired {$block findInst $name}]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"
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

# Time on extracted wires
proc extract_and_time {name} {
    global work platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/$name.spef
    read_spef $work/$name.spef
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
lassign [extract_and_time 5_4_eco_routed] setup hold
puts "eco: after the netlist change, worst setup slack $setup, worst hold slack $hold"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $work/5_4_eco_routed_paths.txt
write_db $work/5_4_eco_routed.odb

# Repair where the change misses. Start cells may be resized, but only new
# and resized cells may move.
if {$setup < $eco_setup_margin || $hold < $hold_margin} {
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    # Registers and the clock tree keep their cells
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] || [regexp {^clk} [$inst getName]]} {
            set_dont_touch [$inst getName]
        }
    }
    remove_fillers
    global_route -start_incremental
    source tools/eco_options.tcl
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    }
    if {$hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $cells_before $name] 0]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement

    # Route again every net of a new, resized or moved cell
    set repaired {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_physical $inst]} {
            continue
        }
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        if {![dict exists $before $name]} {
            lappend added $inst
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                dict set repaired [$net getName] $net
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $repaired {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: the repair touched [dict size $repaired] nets"
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $work/5_4_eco_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer [lindex [split $signal_layers -] 1]
} else {
    puts "eco: no repair needed"
}

# Check that no start cell moved but resized ones
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $inst
    }
    if {[$inst getLocation] ne $location} {
        lappend moved $name
        if {[[$inst getMaster] getName] eq $master} {
            error "eco: $name moved without being resized"
        }
        puts "eco: resized $name moved"
    }
}
puts "eco: [llength $resized] start cells resized, [llength $moved] of them moved"

# Report the change
set channel [open $work/eco_changes.txt w]
puts $channel "# kind cell master"
set added [lsort -unique [lmap inst $added {$inst getName}]]
foreach name $added {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        puts $channel [list added $name [[$inst getMaster] getName]]
    }
}
foreach entry $removed {
    puts $channel [list removed {*}$entry]
}
foreach inst $resized {
    puts $channel [list resized [$inst getName] [[$inst getMaster] getName]]
}
foreach name $moved {
    puts $channel [list moved $name [[[$block findInst $name] getMaster] getName]]
}
foreach name $rewired {
    puts $channel [list rewired $name [[[$block findInst $name] getMaster] getName]]
}
dict for {name net} $touched {
    puts $channel [list rerouted $name]
}
close $channel
puts "eco: wrote $work/eco_changes.txt"
save_stage 5_4_eco
