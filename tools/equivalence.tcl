# Equivalence of the last netlist with the RTL

# Usage: tclsh tools/equivalence.tcl LEVEL SYNTH_NETLIST LAST_NETLIST KIT HINTS RTL...
# Two proofs chain the RTL to the last netlist: the RTL against the synthesis
# netlist, guided by the synthesis hints, then that netlist against the last
# one, register by register. Scan is held off in both.
lassign $argv design synthesized netlist kit hints_folder
set sources [lrange $argv 5 end]
set threads [expr {[info exists ::env(HQS_THREADS)] ? $::env(HQS_THREADS) : 4}]

# The checker refuses paths through links and inputs in its own folder
set folder [exec realpath [file dirname $netlist]]/equivalence
file delete -force $folder
file mkdir $folder/in
puts "equivalence: $design in $folder"

proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] \n]
    close $channel
    return $entries
}
set libraries [read_list $kit/liberty_slow.list]
set boxes {}
if {$design eq "hqs_top"} {
    set boxes [list --blackbox hqs_slice]
}

# Write the reference from the RTL without the scan outputs
set library_words {}
foreach library $libraries {
    lappend library_words --lib $library
}
puts "equivalence: writing the reference"
exec gatesyn ref --top $design {*}$library_words {*}$boxes --remove-port scan_out \
    --findings $folder/in/findings.txt -o $folder/in/ref.v {*}$sources >@ stdout 2>@ stderr

# Copy a netlist with scan_out turned into a wire
proc copy_without_scan_out {from to} {
    set channel [open $from]
    set text [read $channel]
    close $channel
    if {![regsub {(\n\s*)output(\s+\[\d+:\d+\]\s+scan_out;)} $text {\1wire\2} text]} {
        error "equivalence: no scan_out output in $from"
    }
    regsub {module\s+(\w+)\s*\(([^;]*?)\mscan_out,\s*} $text {module \1 (\2} text
    regsub {,\s*scan_out(\s*\);)} $text {\1} text
    set channel [open $to w]
    puts -nonewline $channel $text
    close $channel
}
copy_without_scan_out $synthesized $folder/in/synth.v
copy_without_scan_out $netlist $folder/in/net.v
if {![file exists $hints_folder/hints.lec]} {
    error "equivalence: no synthesis hints in $hints_folder"
}
file copy $hints_folder $folder/in/hints

# Write a job; memories and slices are compared at their pins
proc write_job {path golden candidate settings} {
    global design libraries threads
    set channel [open $path w]
    puts $channel "input_paths:"
    puts $channel "  - \['$golden', 'in/ref.v.boxes'\]"
    puts $channel "  - \['$candidate', 'in/ref.v.boxes'\]"
    puts $channel "verilog_design1_top: '$design'"
    puts $channel "verilog_design2_top: '$design'"
    puts $channel "liberty_files: \[[join [lmap library $libraries {string cat ' [file normalize $library] '}] {, }]\]"
    puts $channel "clock: \['clk'\]"
    puts $channel "constants: {scan_en: 0}"
    foreach line $settings {
        puts $channel $line
    }
    puts $channel "threads: $threads"
    puts $channel "budget_wall_s: 1500"
    close $channel
}
# Take the keys that the hints ask for
set settings {"mode: replace" "coarse_cells: true" "hints: ['in/hints']"}

# Let an x of the RTL take any value where the reference has one (reads past
# the end of an array, undriven nets, full or parallel cases), else hold the
# netlist to every value of it
set golden_x free
set channel [open $folder/in/findings.txt]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $channel
lappend settings "golden_x: $golden_x"
puts "equivalence: golden_x $golden_x"

# Hold the slice's reset at the start, and let registers that it leaves unset
# power up as the proof needs
if {$design eq "hqs_slice"} {
    lappend settings "reset: {rst_n: 0}" "reset_cycles: 2" "unset_registers: chosen_after_reset"
}
set channel [open $folder/in/hints/hints.lec]
foreach line [split [read $channel] \n] {
    if {[regexp {^# the job needs (\w+): (.+)$} $line -> key value]} {
        lappend settings "$key: $value"
    }
}
close $channel
write_job $folder/synthesis.yaml in/ref.v in/synth.v [concat $settings {
    "report_json: 'synthesis.json'" "log_file: 'synthesis.log'"
}]
# The chains give each flop's output a reader on the next scan input, which
# the synthesis netlist lacks, so the control rule is off for this proof. The
# clock and gate cells are the same in both netlists.
write_job $folder/layout.yaml in/synth.v in/net.v {
    "registers: paired" "clock_gates: as_cells" "control_rule: off"
    "report_json: 'layout.json'" "log_file: 'layout.log'"
}

# Run both; only exit 0 proves a step
cd $folder
foreach job {synthesis layout} {
    puts "equivalence: running the $job proof"
    if {[catch {exec eqcheck --config $job.yaml >@ stdout 2>@ stderr} message]} {
        puts "equivalence: FAIL for $design at the $job proof ($message)"
        exit 1
    }
}
puts "equivalence: PASS for $design, RTL to synthesis to the last netlist"
