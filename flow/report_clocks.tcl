# Clock tree report of one routed level

# Reports, for each clock at one corner, the insertion delay at the
# registers, the memories and the hardened blocks, and the skew among the
# registers. A block's registers are reported through the block's own
# insertion delay, taken from its own report, so that the top's figures
# run across the hierarchy. Writes LEVEL_clocks_CORNER.txt.
source flow/common.tcl
set corner $::env(HQS_CORNER)
read_views $corner
set stage [expr {[info exists ::env(HQS_CLOCK_STAGE)] ? $::env(HQS_CLOCK_STAGE) : "6_final"}]
read_db $work/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
    read_spef $work/6_final.spef
} else {
    source flow/settings.tcl
    set_wire_rc -clock -layer $clock_estimate_layer
    estimate_parasitics -placement
}

# Early and late arrival of a clock's rising edge at a pin, in ps
proc arrival {clock pin} {
    with_output_to_variable out [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $out -> early late]} {
        return {}
    }
    return [list $early $late]
}

# Insertion delay of each block's registers from the block's own report
proc block_insertion {master} {
    global work corner
    set path [file dirname $work]/$master/${master}_clocks_$corner.txt
    if {![file readable $path]} {
        error "report_clocks: no clock report $path of block $master"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^registers +\S+ +\d+ +([-0-9.]+) +([-0-9.]+) +([-0-9.]+)} $text -> low high mean]} {
        error "report_clocks: no register line in $path"
    }
    return [list $low $high $mean]
}

# Registers on port paths: those that a data input reaches or that reach an
# output. Clock and scan ports are left out, since the scan enable reaches
# every register.
set port_registers {}
set inputs [lmap port [all_inputs -no_clocks] {expr {[string match scan* [get_name $port]] ? [continue] : $port}}]
set outputs [lmap port [all_outputs] {expr {[string match scan* [get_name $port]] ? [continue] : $port}}]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}

set lines {}
lappend lines [format "%-10s %-8s %7s %9s %9s %9s %9s" kind clock sinks min max mean spread]
set block [ord::get_db_block]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set groups {registers {} ports {} gates {} memories {} blocks {}}
    foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        set master [$inst getMaster]
        set times [arrival $name [get_full_name $pin]]
        if {![llength $times]} {
            continue
        }
        lassign $times early late
        if {[$master isBlock] && [$master getName] eq "hqs_slice"} {
            lassign [block_insertion hqs_slice] low high mean
            dict lappend groups blocks [list [expr {$early + $low}] [expr {$late + $high}] [expr {($early + $late) / 2 + $mean}]]
        } elseif {[$master isBlock]} {
            dict lappend groups memories [list $early $late [expr {($early + $late) / 2}]]
        } elseif {[string match ICG* [$master getName]]} {
            dict lappend groups gates [list $early $late [expr {($early + $late) / 2}]]
        } else {
            dict lappend groups registers [list $early $late [expr {($early + $late) / 2}]]
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                dict lappend groups ports [list $early $late [expr {($early + $late) / 2}]]
            }
        }
    }
    dict for {kind entries} $groups {
        if {![llength $entries]} {
            continue
        }
        set low [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
        set high [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
        set means [lmap entry $entries {lindex $entry 2}]
        set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
        set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
        lappend lines [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f" $kind $name [llength $entries] $low $high $mean $spread]
    }
}
if {[llength $lines] < 2} {
    error "report_clocks: no clock sink found"
}

# Write and print the report
set report $work/${design}_clocks_$corner[expr {$stage eq "6_final" ? "" : "_$stage"}].txt
set channel [open $report w]
puts $channel "Clock insertion delay of $design at the $corner corner, in ps: early minimum,"
puts $channel "late maximum, the mean of each sink's early and late arrival, and the spread"
puts $channel "of those means. Block rows add the block's own register insertion delay."
puts $channel "Port rows count the registers on paths from data inputs or to outputs."
puts $channel ""
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "flow: wrote $report"
