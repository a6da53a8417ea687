# Synthesis of one level

# Settings from the environment
set design  $::env(HQS_DESIGN)
set kit     $::env(HQS_KIT)
set output  $::env(HQS_OUTPUT)
set sdc     $::env(HQS_SDC)
set sources [split [string trim $::env(HQS_SOURCES)]]
set threads [expr {[info exists ::env(HQS_THREADS)] ? $::env(HQS_THREADS) : 4}]
set boxes   [expr {[info exists ::env(HQS_BLACKBOXES)] ? $::env(HQS_BLACKBOXES) : ""}]
set box_lib [expr {[info exists ::env(HQS_BLACKBOX_LIB)] ? $::env(HQS_BLACKBOX_LIB) : ""}]
file mkdir $output
set_thread_count $threads
puts "synth: $design, [llength $sources] sources, $threads threads"

proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] \n]
    close $channel
    return $entries
}

# Read the slow corner; memories and hardened blocks last
read_liberty [read_list $kit/liberty_slow.list]
if {$box_lib ne ""} {
    read_liberty $box_lib
}

# Keep cells that the flow or the kit reserves out of the logic
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_dont_use {ICG*}
unset_dont_use ICGx1_ASAP7_75t_L
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
unset_dont_use ICGx1_ASAP7_75t_L

# Keep every register of the RTL in its own polarity, and every memory
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Gate clocks with the LVT clock gate. The top's command stages and MAC
# credit pin registers keep their enable multiplexers, because their enables
# come late from a slice output or a pin, and a gate's clock arrives over
# 200 ps ahead of its registers' (a gating check of -103.66 ps on the routed
# top with gates there).
if {$design eq "hqs_top"} {
    set_clock_gating -cells ICGx1_ASAP7_75t_L -except {*u_command_stage* *u_credit_pin*}
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_L
}

# Read the design
read_rtl -top $design {*}$sources
foreach box $boxes {
    read_rtl -blackbox $box
}
set ::flow_scan_free 1
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $output/stages
report_results
report_results > $output/synth_results.txt
report_cell_usage -flat > $output/synth_cells.txt
report_checks -path_count 20 > $output/synth_paths.txt
write_netlist $output/synth.v

# Hints on the gated registers, with the stages, for the equivalence job
write_hints $output/hints
puts "synth: wrote $output/synth.v"
