# Register-by-register comparison of two netlists of one level

# Usage: tclsh tools/compare_netlists.tcl LEVEL KIT GOLDEN CANDIDATE FOLDER DIFFERENCES
# Writes the registers whose next state differs to DIFFERENCES, one a line.
# Exits 0 when the netlists are equal, 1 when registers differ, 2 when the
# checker gives no answer. Scan is held off.
lassign $argv design kit golden candidate folder differences
set kit [file normalize $kit]
set golden [file normalize $golden]
set candidate [file normalize $candidate]
set differences [file normalize $differences]
file delete -force $differences
set threads [expr {[info exists ::env(HQS_THREADS)] ? $::env(HQS_THREADS) : 4}]

proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] \n]
    close $channel
    return $entries
}

# The checker refuses paths through links and inputs in its own folder
file delete -force $folder
file mkdir $folder/in
set folder [exec realpath $folder]

# Copy a netlist with scan_out turned into a wire
proc copy_without_scan_out {from to} {
    set channel [open $from]
    set text [read $channel]
    close $channel
    if {![regsub {(\n\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)} $text {\1wire\2} text]} {
        error "compare_netlists: no scan_out output in $from"
    }
    regsub {module\s+(\w+)\s*\(([^;]*?)\mscan_out,\s*} $text {module \1 (\2} text
    regsub {,\s*scan_out(\s*\);)} $text {\1} text
    set channel [open $to w]
    puts -nonewline $channel $text
    close $channel
}
copy_without_scan_out $golden $folder/in/golden.v
copy_without_scan_out $candidate $folder/in/candidate.v

set libraries [lmap library [read_list $kit/liberty_slow.list] {string cat ' [file normalize $library] '}]
set channel [open $folder/compare.yaml w]
puts $channel "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $channel "verilog_design1_top: '$design'"
puts $channel "verilog_design2_top: '$design'"
puts $channel "liberty_files: \[[join $libraries {, }]\]"
puts $channel "clock: \['clk'\]"
puts $channel "constants: {scan_en: 0}"
puts $channel "mode: replace"
puts $channel "registers: paired"
puts $channel "clock_gates: as_cells"
puts $channel "control_rule: off"
puts $channel "max_reported_differences: 5000"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 1500"
puts $channel "report_json: 'compare.json'"
puts $channel "log_file: 'compare.log'"
close $channel

cd $folder
set status [catch {exec eqcheck --config compare.yaml > compare.out 2>@1} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
package require json
set channel [open compare.json]
set report [json::json2dict [read $channel]]
close $channel
set names {}
if {$code == 1} {
    foreach entry [dict get $report comparison differences] {
        lappend names [lindex [split [dict get $entry golden] :] 0]
    }
    if {[dict exists $report diagnosis failing]} {
        foreach entry [dict get $report diagnosis failing] {
            lappend names [lindex [split [dict get $entry golden] :] 0]
        }
    }
}
set channel [open $differences w]
foreach name [lsort -unique $names] {
    puts $channel $name
}
close $channel
puts "compare_netlists: [dict get $report verdict], [llength [lsort -unique $names]] registers differ"
exit [expr {$code == 0 ? 0 : ($code == 1 && [llength $names] ? 1 : 2)}]
