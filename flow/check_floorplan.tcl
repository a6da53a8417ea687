# Floorplan and scan check of a placed level

set design $::env(HQS_DESIGN)
set kit $::env(HQS_KIT)
set work $::env(HQS_WORK)
set def [expr {[info exists ::env(HQS_DEF)] ? $::env(HQS_DEF) : "$work/3_place.def"}]
set failures 0

# Open items: a finding whose key (KEY_DESIGN) signoff/pending lists is
# reported but not counted
set open_items {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} {
            lappend open_items [lindex [split $line] 0]
        }
    }
    close $channel
}

proc fail {text {key ""}} {
    global failures open_items design
    if {$key ne "" && "${key}_$design" in $open_items} {
        puts "check: open $text, listed as ${key}_$design"
        return
    }
    puts "check: FAIL $text"
    incr failures
}

proc listed {key} {
    global open_items design
    return [expr {"${key}_$design" in $open_items}]
}

proc pass {text} {
    puts "check: pass $text"
}

proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] \n]
    close $channel
    return $entries
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the views and the layout
foreach lef [read_list $kit/lef.list] {
    read_lef $lef
}
if {[info exists ::env(HQS_BLOCK_LEFS)]} {
    foreach lef $::env(HQS_BLOCK_LEFS) {
        read_lef $lef
    }
}
if {![file exists $def]} {
    puts "check: FAIL no layout $def"
    exit 1
}
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $design from $def, die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um"

# Sort the instances
set macros {}
set cells {}
set flops {}
set plain_flops {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        continue
    }
    lappend cells $inst
    if {[string match SDFH* $name]} {
        lappend flops $inst
    } elseif {[string match DFF* $name]} {
        lappend plain_flops $inst
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
if {[llength $cells] == 0} {
    fail "no standard cells in the layout"
}

# Every cell placed
set unplaced 0
foreach inst [concat $cells $macros] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    fail "$unplaced instances unplaced"
} else {
    pass "every instance placed"
}

# Vt mix: SLVT at most 28% of the cells
set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 0}]
if {$share > 28.0} {
    fail "SLVT is [format %.1f $share]% of cells, above 28%"
} else {
    pass "SLVT [format %.1f $share]% of [llength $cells] cells"
}

# Full scan: no flop without a scan twin
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] flops without scan, such as [[lindex $plain_flops 0] getName]"
} else {
    pass "[llength $flops] scan flops, no plain flop"
}

# Utilization of the core by cells and macros
set area 0.0
foreach inst [concat $cells $macros] {
    set box [$inst getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]

# Sides of the die in microns
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

proc pin_side {bterm} {
    global die_lx die_ly die_ux die_uy
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[um [$box yMax]] > $die_uy - 0.01} { return [list north $x $y] }
    if {[um [$box yMin]] < $die_ly + 0.01} { return [list south $x $y] }
    if {[um [$box xMin]] < $die_lx + 0.01} { return [list west $x $y] }
    if {[um [$box xMax]] > $die_ux - 0.01} { return [list east $x $y] }
    return [list inside $x $y]
}

proc pin_layer {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc layer_number {name} {
    return [string range $name 1 end]
}

if {$design eq "hqs_slice"} {
    source flow/check_slice.tcl
} else {
    source flow/check_top.tcl
}

# Follow a net through repair buffers and inverters (the kit's clock
# inverters among them) to the next scan input,
# or to the chain's output port
proc chain_step {net port} {
    set pending [list $net]
    set next "NULL"
    set ended 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                set ended 1
            }
        }
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[[$pin getMTerm] getName] eq "SI"} {
                if {$next ne "NULL"} {
                    fail "a chain forks at net [$net getName]"
                }
                set next $inst
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return [list $next $ended]
}

# Scan chains: trace each from its input port to its output port
set chain_file $work/scan_chains.txt
if {![file exists $chain_file]} {
    fail "no chain record $chain_file"
} else {
    set chained 0
    set lengths {}
    foreach line [read_list $chain_file] {
        if {[string match #* $line]} {
            continue
        }
        lassign $line index length first last
        set port [$block findBTerm scan_in\[$index\]]
        if {$port eq "NULL"} {
            fail "no port scan_in\[$index\] for chain $index"
            continue
        }
        set net [$port getNet]
        set count 0
        set ended 0
        while {$net ne "NULL" && $count <= [llength $flops]} {
            lassign [chain_step $net "scan_out\[$index\]"] next ended
            if {$next eq "NULL"} {
                break
            }
            incr count
            set net [[$next findITerm QN] getNet]
        }
        if {!$ended} {
            fail "chain $index does not reach scan_out\[$index\] after $count flops"
        } elseif {$count != $length} {
            fail "chain $index has $count flops, its record says $length"
        }
        lappend lengths $count
        incr chained $count
    }
    if {$chained != [llength $flops]} {
        fail "chains hold $chained of [llength $flops] scan flops"
    } else {
        pass "[llength $lengths] chains ([join $lengths {, }] flops) hold every scan flop"
    }
    if {[llength $lengths] != $chain_count} {
        fail "[llength $lengths] chains, [expr {$chain_count}] expected"
    }
}

# Routing layers of the flow's settings
source flow/settings.tcl
set expected_top [expr {$design eq "hqs_slice" ? 6 : 7}]
if {![regexp {^M2-M(\d)$} $signal_layers -> top_layer] || $top_layer != $expected_top} {
    fail "the flow routes signals on $signal_layers, M2-M$expected_top expected"
} else {
    pass "signals routed on $signal_layers"
}

if {$failures} {
    puts "check: $design FAILED, $failures findings"
    exit 1
}
puts "check: $design passed"
