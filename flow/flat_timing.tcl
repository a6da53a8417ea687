# Flat timing of the top with each slice's own netlist and parasitics

# Times the whole block at one corner in one mode, the slices as their
# routed netlists under their instances rather than as timing views, so
# that paths between a slice and the top run through both trees.
source flow/common.tcl
set corner $::env(HQS_CORNER)
set mode $::env(HQS_MODE)
set slice_work [file dirname $work]/hqs_slice
set output [file dirname $work]/flat
file mkdir $output

# Read the kit and both netlists; the slice netlist defines hqs_slice
foreach lef [read_list $kit/lef.list] {
    read_lef $lef
}
foreach liberty [read_list $kit/liberty_$corner.list] {
    read_liberty $liberty
}
read_verilog $slice_work/6_final.v
read_verilog $work/6_final.v
link_design -hier hqs_top

# Constraints of the mode, clocks propagated through both trees
set ::clock_tree_built 1
read_sdc constraints/hqs_top.$mode.sdc
set_propagated_clock [all_clocks]

# Parasitics of the top and of every slice under its instance
read_spef $work/6_final.spef
foreach index {0 1 2 3 4 5} {
    if {![llength [get_cells -quiet u_slice_$index]]} {
        error "flat_timing: no slice u_slice_$index"
    }
    read_spef -path u_slice_$index $slice_work/6_final.spef
}

# Report the worst paths and the summary
set name flat_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $output/${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $output/${name}_hold.txt
set lines {}
foreach kind {max min} {
    with_output_to_variable text "report_worst_slack -$kind"
    if {![regexp "worst slack $kind (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
        error "flat_timing: no worst $kind slack"
    }
    lappend lines "worst slack $kind $slack"
    with_output_to_variable text "report_tns -$kind"
    if {[regexp "tns $kind (\\S+)" $text -> tns]} {
        lappend lines "tns $kind $tns"
    }
}
set channel [open $output/$name.txt w]
puts $channel "Flat timing of hqs_top with six routed slices, mode $mode, corner $corner, in ps"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "flow: wrote $output/$name.txt"
