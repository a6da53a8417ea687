# Slices' clock pins delayed to the top's registers

# The tree builder balances a slice's clock pin with the latest insertion
# delay of the slice's view, which carries the late derate, so the slices'
# registers come out ahead of the top's own (36 ps at the slow corner in
# run 32). Port budgets count from the mean arrival of the registers, which
# a flat analysis takes mostly from the slices, so the two analyses then
# disagree on every port path. Buffers at each slice's clock pin make up the
# difference at the slow corner. Each is then sized by its measured delay,
# at the tree on placement wires and again in the routed ECO on extracted
# ones, since routing moved the top's registers 13 ps further from the
# slices' pins in run 55, and by a different amount on another layout.
proc slow_arrival {pin} {
    with_output_to_variable out [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $out -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2}]
}

# Mean insertion of the slice's registers, from the slice's own report
proc slice_insertion {} {
    global work
    set path [file dirname $work]/hqs_slice/hqs_slice_clocks_slow.txt
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^registers +clk_core +\d+ +[-0-9.]+ +[-0-9.]+ +([-0-9.]+)} $text -> insertion]} {
        error "balance_slices: no register line in $path"
    }
    return $insertion
}

# Mean arrival of the top's own registers
proc top_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
        set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set arrival [slow_arrival [get_full_name $pin]]
        if {$arrival eq ""} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} {
        error "balance_slices: no register of the top"
    }
    return [expr {$total / $count}]
}

# How early a slice's registers are against the target, in ps
proc slice_early {index target insertion} {
    set arrival [slow_arrival u_slice_$index/clk]
    if {$arrival eq ""} {
        error "balance_slices: no clock arrival at u_slice_$index/clk"
    }
    return [expr {$target - $arrival - $insertion}]
}

# Balance buffers in front of a slice's clock pin, nearest the pin last
proc balance_buffers {index} {
    set found {}
    set pin [[[ord::get_db_block] findInst u_slice_$index] findITerm clk]
    while {1} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_slice_* [[$driver getInst] getName]]} {
            break
        }
        set found [linsert $found 0 [$driver getInst]]
        set pin [[$driver getInst] findITerm A]
    }
    return $found
}

# Give each balance buffer, last first, the master of the list that brings
# the slice closest to the target. The nets keep their parasitics while the
# masters are tried.
proc trim_slice {index target insertion} {
    global balance_cells
    set changed 0
    foreach buffer [lreverse [balance_buffers $index]] {
        set name [$buffer getName]
        set kept [[$buffer getMaster] getName]
        set best $kept
        set best_gap [expr {abs([slice_early $index $target $insertion])}]
        foreach cell $balance_cells {
            replace_cell $name $cell
            set gap [expr {abs([slice_early $index $target $insertion])}]
            if {$gap < $best_gap - 1.0} {
                set best $cell
                set best_gap $gap
            }
        }
        replace_cell $name $best
        if {$best ne $kept} {
            incr changed
        }
    }
    return $changed
}

# Delay each slice's clock pin at the tree to the top's mean
proc balance_slice_clocks {} {
    set block [ord::get_db_block]
    set insertion [slice_insertion]
    set target [top_register_mean]
    puts [format "flow: top registers' mean clock arrival %.1f ps (slow), slice insertion %.1f ps" $target $insertion]

    foreach index {0 1 2 3 4 5} {
        lassign [[[$block findInst u_slice_$index] findITerm clk] getAvgXY] found pin_x pin_y
        set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]

        # Add whole buffers until the slice is no longer early
        set early [slice_early $index $target $insertion]
        set before $early
        set added 0
        while {$early > 0 && $added < 4} {
            set before $early
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins u_slice_$index/clk] -location $location \
                -buffer_name clkbuf_slice_${index}_ -net_name clknet_slice_${index}_
            estimate_parasitics -placement
            set early [slice_early $index $target $insertion]
            incr added
        }

        # Size the buffers, or drop a lone one that overshoots by more than
        # the slice was early without it
        if {$added} {
            trim_slice $index $target $insertion
            set early [slice_early $index $target $insertion]
            set buffers [balance_buffers $index]
            if {[llength $buffers] == 1 && abs($early) > abs($before)} {
                set names [get_cells [[lindex $buffers 0] getName]]
                if {[llength $names] != 1} {
                    error "balance_slices: no single balance buffer at u_slice_$index"
                }
                remove_buffers $names
                estimate_parasitics -placement
                set early [slice_early $index $target $insertion]
            }
        }
        set cells [lmap buffer [balance_buffers $index] {[$buffer getMaster] getName}]
        puts [format "flow: u_slice_%d clock pin delayed by %s, its registers %.1f ps from the top's (slow)" \
                  $index [expr {[llength $cells] ? [join $cells {, }] : "nothing"}] [expr {-$early}]]
    }
    foreach net [$block getNets] {
        if {[string match clknet_slice_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
}

# Trim the balance buffers on extracted wires to the top's own mean. Returns
# the number of buffers whose master changed.
proc trim_slice_clocks {} {
    set insertion [slice_insertion]
    set top_mean [top_register_mean]
    set changed 0
    foreach index {0 1 2 3 4 5} {
        set before [slice_early $index $top_mean $insertion]
        incr changed [trim_slice $index $top_mean $insertion]
        puts [format "flow: u_slice_%d registers %.1f ps from the top's, %.1f ps after trimming (slow)" \
                  $index [expr {-$before}] [expr {-[slice_early $index $top_mean $insertion]}]]
    }
    return $changed
}
