# Timing read-back of the hand-off views

# Usage: HQS_DESIGN=LEVEL HQS_READ=netlist|liberty HQS_VIEWS=FOLDER HQS_WORK=FOLDER
# HQS_KIT=FOLDER sta -no_init -exit eco/read_timing_views.tcl
set design $::env(HQS_DESIGN)
set part $::env(HQS_READ)
set views $::env(HQS_VIEWS)
set folder $views/$design
set work $::env(HQS_WORK)/$design
set kit $::env(HQS_KIT)
file mkdir $work

proc fail {message} {
    puts "read_timing_views: FAIL, $message"
    exit 1
}

# Return a view's path, or fail if it is missing or empty
proc view {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing or empty view $path"
    }
    return $path
}

proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] \n]
    close $channel
    return $entries
}

# Read a file with a timer command, and fail on any error
proc read_view {command path args} {
    puts "read_timing_views: $command $path"
    if {[catch {$command {*}$args $path} message]} {
        fail "$command cannot read $path: $message"
    }
}

# Report the worst setup path, print its ends, and its slack where the
# constraints are the level's own, and return the report
proc worst_path {label with_slack args} {
    global design
    with_output_to_variable report [list report_checks -path_delay max -sort_by_slack -format full -digits 2 {*}$args]
    if {![regexp -line {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
        fail "no timed path at $label"
    }
    regexp -line {^Startpoint: (\S+)} $report -> start
    regexp -line {^Endpoint: (\S+)} $report -> end
    if {$with_slack} {
        puts "read_timing_views: $design $label worst path $start to $end, slack $slack ps"
    } else {
        puts "read_timing_views: $design $label longest path $start to $end"
    }
    return $report
}

# Return the arrival of a report's path at its end, in ps
proc arrival {report} {
    if {![regexp -line {^\s*([-0-9.]+)\s+data arrival time} $report -> time]} {
        fail "no arrival in a report"
    }
    return $time
}

if {$part eq "netlist"} {
    # Link the timing netlist on the kit's slow cells and, in the top, the
    # slice's slow view, then time it with its own SDC and SPEF
    foreach liberty [read_list $kit/liberty_slow.list] {
        read_view read_liberty $liberty
    }
    if {$design eq "hqs_top"} {
        read_view read_liberty [view $views/hqs_slice/hqs_slice_slow.lib]
    }
    read_view read_verilog [view $folder/$design.v]
    if {[catch {link_design $design} message]} {
        fail "cannot link $design: $message"
    }
    read_view read_sdc [view $folder/$design.func.sdc]
    read_view read_spef [view $folder/$design.spef]
    puts [worst_path slow 1]
} elseif {$part eq "liberty"} {
    # Read the level's timing view of each corner as that corner
    define_corners slow typical fast
    foreach corner {slow typical fast} {
        read_view read_liberty [view $folder/${design}_$corner.lib] -corner $corner
    }

    # Instantiate the level's cell in a wrapper with the ports of its netlist
    set channel [open [view $folder/$design.v]]
    set header {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s} $line]} {
            append header $line \n
        } elseif {$header ne "" && ![regexp {^\s*$} $line]} {
            break
        }
    }
    close $channel
    set ports [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;} $header]
    set ports [lmap {line name} $ports {set name}]
    if {![llength $ports]} {
        fail "no ports in $folder/$design.v"
    }
    set wrapper $work/${design}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${design}_wrapper ([join $ports {, }]);"
    puts -nonewline $channel $header
    puts $channel "  $design u_block ([join [lmap name $ports {string cat .$name ($name)}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_view read_verilog $wrapper
    if {[catch {link_design ${design}_wrapper} message]} {
        fail "cannot link ${design}_wrapper on the views: $message"
    }

    # Time the wrapper at each corner on zero port delays, which only
    # exercise the view's arcs and say nothing of the block's budgets. No
    # mode and no insertion delay of the clock pin apply here, so no slack
    # is printed.
    create_clock -name clk -period 870 [get_ports clk]
    set_input_delay 0 -clock clk [all_inputs -no_clocks]
    set_output_delay 0 -clock clk [all_outputs]

    # Require a timed path in each view, and outputs that come later from
    # the fast view to the typical view to the slow view
    set previous 0
    foreach corner {fast typical slow} {
        worst_path $corner 0 -scenes $corner
        set time [arrival [worst_path "$corner outputs" 0 -scenes $corner -to [all_outputs]]]
        puts "read_timing_views: $design $corner latest output at $time ps"
        if {$time <= $previous} {
            fail "the $corner view's outputs come no later than the faster corner's ($time ps against $previous ps)"
        }
        set previous $time
    }
} else {
    fail "HQS_READ must be netlist or liberty, not $part"
}
puts "read_timing_views: PASS, $design $part"
