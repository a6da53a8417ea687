# Clock structure of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set structure {}
set trunk_nets {}

# Add a clock buffer driven by a net, and return the new net that it drives
proc clock_buffer {name master x y input} {
    global block dbu structure
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend structure $inst
    return $output
}

# Microns of a database length
proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Find the clock pin, the slices on its net and the strip above them
set clock_port [get_full_name [lindex [get_property [get_clocks clk_core] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set slice_pins {}
set slice_top 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        lappend slice_pins [list [microns $x] $iterm]
        set slice_top [expr {max($slice_top, [microns [[$inst getBBox] yMax]])}]
    }
}
if {[llength $slice_pins] < 2} {
    error "top_clock: [llength $slice_pins] slices on $clock_port, two or more expected"
}
set slice_pins [lsort -real -index 0 $slice_pins]
set core [$block getCoreArea]
set strip_middle [expr {($slice_top + [microns [$core yMax]]) / 2}]
set trunk_y 0
foreach row [$block getRows] {
    set row_y [microns [lindex [$row getOrigin] 1]]
    if {abs($row_y - $strip_middle) < abs($trunk_y - $strip_middle)} {
        set trunk_y $row_y
    }
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set pin_box [[$block findBTerm $clock_port] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set first_x [expr {min(max($pin_x, [microns [$core xMin]] + 1), [microns [$core xMax]] - 3)}]
set hub_x [expr {([lindex $slice_pins 0 0] + [lindex $slice_pins end 0]) / 2}]
puts "flow: clock pin $clock_port at x [format %.1f $pin_x], [llength $slice_pins] slices, trunk at y [format %.2f $trunk_y], middle at x [format %.1f $hub_x]"

# Run the trunk from the pin to the middle of the slice row. Its repeaters'
# pitch is derived in the top's document.
set clock_trunk_cell BUFx24_ASAP7_75t_L
set clock_trunk_pitch 240
set segments [expr {max(1, int(ceil(abs($hub_x - $first_x) / $clock_trunk_pitch)))}]
set net $clock_net
for {set index 0} {$index <= $segments} {incr index} {
    set x [expr {$first_x + ($hub_x - $first_x) * $index / $segments}]
    set net [clock_buffer trunk_$index $clock_trunk_cell $x $trunk_y $net]
    lappend trunk_nets $net
}
set first_buffer [lindex $structure 0]
set hub $net
puts "flow: trunk of [expr {$segments + 1}] repeaters, [format %.1f [expr {abs($hub_x - $first_x) / $segments}]] um apart"

# Run a branch each way from the middle to a point midway along that side's
# slices, and from there a leg of the same length to every slice's column:
# out and straight on to the far slices, out and back to the middle one.
# Every column is then reached through the same cells and the same wire,
# at every corner.
set columns {}
foreach side {west east} {
    if {$side eq "west"} {
        set pins [lmap entry $slice_pins {expr {[lindex $entry 0] < $hub_x ? $entry : [continue]}}]
    } else {
        set pins [lmap entry $slice_pins {expr {[lindex $entry 0] >= $hub_x ? $entry : [continue]}}]
    }
    if {![llength $pins]} {
        continue
    }
    set xs [lmap entry $pins {lindex $entry 0}]
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set reach [tcl::mathfunc::max {*}[lmap x $xs {expr {abs($x - $middle_x)}}]]
    set outward [expr {$middle_x < $hub_x ? -1 : 1}]
    set segments [expr {max(1, int(ceil(abs($middle_x - $hub_x) / $clock_trunk_pitch)))}]
    set net $hub
    for {set step 1} {$step <= $segments} {incr step} {
        set net [clock_buffer ${side}_$step $clock_trunk_cell [expr {$hub_x + ($middle_x - $hub_x) * $step / $segments}] $trunk_y $net]
        lappend trunk_nets $net
    }
    set index 0
    foreach entry $pins {
        lassign $entry x pin
        set direction [expr {abs($x - $middle_x) < 1 ? $outward : ($x < $middle_x ? -1 : 1)}]
        set leg [clock_buffer ${side}_leg_$index $clock_trunk_cell [expr {$middle_x + $direction * $reach / 2}] $trunk_y $net]
        lappend trunk_nets $leg
        lappend columns [list $x $pin $leg]
        incr index
    }
    puts "flow: $side branch of $segments repeaters to x [format %.1f $middle_x], and [llength $pins] legs of [format %.1f $reach] um"
}
set columns [lsort -real -index 0 $columns]

# Give each column a buffer shared by its slice and its registers, a tap to
# the slice's clock pin and a tap for the registers' own tree
set clock_tap_cell BUFx12f_ASAP7_75t_L
set column_buffers {}
set slice_buffers {}
set leaf_buffers {}
set leaf_nets {}
set column_nodes {}
set column_index 0
foreach column $columns {
    lassign $column x pin branch
    set column_net [clock_buffer column_$column_index $clock_tap_cell $x [expr {$trunk_y - $row_height}] $branch]
    lappend column_buffers [lindex $structure end]
    lappend column_nodes [list $x $column_net]
    set slice_net [clock_buffer slice_$column_index $clock_tap_cell $x [expr {$trunk_y - 2 * $row_height}] $column_net]
    lappend slice_buffers [lindex $structure end]
    $pin disconnect
    $pin connect $slice_net
    lappend leaf_nets [clock_buffer leaf_$column_index $clock_tap_cell $x [expr {$trunk_y + $row_height}] $column_net]
    lappend leaf_buffers [lindex $structure end]
    incr column_index
}

# Give each clock gate with more registers than a cluster a tap of its own
# from the nearest column, and move it midway along its registers, so that
# its tree reaches them as early as it can
set gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated ""
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set gated [$out getNet]
        }
    }
    if {$gated eq "" || [llength [$gated getITerms]] <= $clock_cluster_size + 1} {
        continue
    }
    set box [$gated getTermBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set best [lindex $column_nodes 0]
    foreach node $column_nodes {
        if {abs([lindex $node 0] - $x) < abs([lindex $best 0] - $x)} {
            set best $node
        }
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($trunk_y + 2 * $row_height) * $dbu)}]
    $iterm disconnect
    $iterm connect [clock_buffer gate_[llength $gates] $clock_tap_cell $x [expr {$trunk_y + $row_height}] [lindex $best 1]]
    lappend gates [list [lindex $structure end] $gated]
    puts "flow: clock gate [$inst getName] with [expr {[llength [$gated getITerms]] - 1}] registers moved to x [format %.1f $x], tapped at x [format %.1f [lindex $best 0]]"
}

# Hang every other sink on the column nearest it
set moved 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $first_buffer} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [microns $x]
    set best 0
    for {set index 1} {$index < [llength $columns]} {incr index} {
        if {abs([lindex $columns $index 0] - $x) < abs([lindex $columns $best 0] - $x)} {
            set best $index
        }
    }
    $iterm disconnect
    $iterm connect [lindex $leaf_nets $best]
    incr moved
}
puts "flow: hung $moved sinks on [llength $columns] columns"

# Route trunk and branches with double spacing
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# List the clock gates that need a tree: those with a tap of their own, and
# those under a leaf tap whose registers are more or spread wider than a
# cluster
set tree_nets {}
foreach gate $gates {
    lappend tree_nets [[lindex $gate 1] getName]
}
foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            set gated [$out getNet]
            set box [$gated getTermBBox]
            if {[llength [$gated getITerms]] > $clock_cluster_size + 1 ||
                [microns [expr {[$box getDX] + [$box getDY]}]] > $clock_cluster_diameter} {
                lappend tree_nets [$gated getName]
            }
        }
    }
}

# Build the gates' trees first, so that the leaves' trees are balanced
# against them. Built in one call, the gated registers came about 100 ps
# after the others.
puts "flow: trees on [llength $leaf_nets] leaf taps and [llength $tree_nets] clock gates"
foreach nets [list $tree_nets [lmap net $leaf_nets {$net getName}]] {
    clock_tree_synthesis -clk_nets $nets -root_buf $clock_root_cell -buf_list $clock_cells \
        -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options
}

# Mean of the early and late rising arrival at a pin at the slow corner, in ps
proc mean_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "top_clock: no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# A block's own insertion delay at a slew, midway between the shortest and
# longest clock tree path of its slow timing view
proc block_insertion {master slew} {
    global blocks
    foreach entry $blocks {
        set path [lindex $entry 1]_slow.lib
        if {[file tail [lindex $entry 1]] ne $master || ![file readable $path]} {
            continue
        }
        set channel [open $path]
        set text [read $channel]
        close $channel
        set delays {}
        foreach kind {min max} {
            if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\[^\"\]*\"(\[^\"\]+)\"" $text -> template values] ||
                ![regexp "lu_table_template\\($template\\)\[^\"\]*\"(\[^\"\]+)\"" $text -> slews]} {
                error "top_clock: no ${kind}_clock_tree_path table in $path"
            }
            lappend delays [interpolate [split $slews ,] [split $values ,] $slew]
        }
        return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
    }
    error "top_clock: no slow timing view of $master"
}

# Value of a table at x, by its nearest segment
proc interpolate {xs ys x} {
    for {set index 1} {$index < [llength $xs] - 1 && $x > [lindex $xs $index]} {incr index} {}
    set x0 [lindex $xs [expr {$index - 1}]]
    set x1 [lindex $xs $index]
    set y0 [lindex $ys [expr {$index - 1}]]
    set y1 [lindex $ys $index]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Clock pins of the registers under a net, through buffers and gates
proc register_pins {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# Put pad buffers in front of a buffer
proc pad {inst count} {
    global block structure clock_tap_cell
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set input [[$inst findITerm A] getNet]
        set name [$inst getName]_pad[llength [lsearch -all -glob [lmap cell $structure {$cell getName}] [$inst getName]_pad*]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_tap_cell] $name]
        set output [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend structure $buffer
    }
}

# Mean arrival of the registers under a buffer
proc register_mean {buffer} {
    set pins [register_pins [[$buffer findITerm Y] getNet]]
    if {![llength $pins]} {
        return {}
    }
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins {mean_arrival $pin}]] / [llength $pins]}]
}
# Balance the columns and the gates with taps of their own: every slice's
# registers, through the slice's own insertion delay, every column's strip
# registers and every such gate's registers come at the latest group's
# time, at the slow corner on placement wires. Pads go first in front of
# the column buffer, which its slice and its registers share, and only the
# difference between the two in front of the earlier tap.
set pad_delay 0
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    # Take a pad's delay from the first column buffer, which drives as little
    if {$pad_delay == 0} {
        set probe [[lindex $column_buffers 0] getName]
        set pad_delay [expr {max([mean_arrival $probe/Y] - [mean_arrival $probe/A], 5.0)}]
    }

    # Measure each group
    set times {}
    set insertions {}
    foreach column $columns leaf $leaf_buffers {
        set pin [lindex $column 1]
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set insertion [block_insertion [[[$pin getInst] getMaster] getName] [get_property [get_pins $name] slew_max_rise]]
        set slice_time [expr {[mean_arrival $name] + $insertion}]
        set register_time [register_mean $leaf]
        if {$register_time eq ""} {
            set register_time $slice_time
        }
        lappend times [list $slice_time $register_time]
        lappend insertions $insertion
    }
    set gate_times {}
    foreach gate $gates {
        lappend gate_times [register_mean [lindex $gate 0]]
    }
    set target [tcl::mathfunc::max {*}[concat {*}$times] {*}$gate_times]

    # Report every group and pad it to the target; the last round only reports
    set pads {}
    foreach entry $times column $column_buffers slice $slice_buffers leaf $leaf_buffers insertion $insertions index [lsearch -all $columns *] {
        lassign $entry slice_time register_time
        set later [expr {max($slice_time, $register_time)}]
        puts [format "flow: round %d column %d slice registers %.1f ps (its own tree %.1f ps), strip registers %.1f ps, target %.1f ps" \
            $round $index $slice_time $insertion $register_time $target]
        lappend pads $column [expr {$target - $later}] $slice [expr {$later - $slice_time}] $leaf [expr {$later - $register_time}]
    }
    foreach gate $gates time $gate_times {
        puts [format "flow: round %d gate %s registers %.1f ps" $round [[lindex $gate 0] getName] $time]
        lappend pads [lindex $gate 0] [expr {$target - $time}]
    }
    if {$round == 4} {
        break
    }
    set added 0
    foreach {inst need} $pads {
        set count [expr {int(($round == 1 ? 0.0 : 0.5) + $need / $pad_delay)}]
        if {$count > 0} {
            pad $inst $count
            incr added $count
        }
    }
    puts "flow: round $round added $added pads of about [format %.1f $pad_delay] ps"
    if {$added == 0} {
        break
    }
}

# Keep the structure as built through the repairs
foreach inst $structure {
    set_dont_touch [$inst getName]
}
puts "flow: clock structure of [llength $structure] cells"
