# Slices' clock pins delayed to the top's registers

# The tree builder balances a slice's clock pin with the latest insertion
# delay of the slice's view, which carries the late derate, so the slices'
# registers come out ahead of the top's own (36 ps at the slow corner in
# run 32). Port budgets count from the mean arrival of the registers, which
# a flat analysis takes mostly from the slices, so the two analyses then
# disagree on every port path. Buffers at each slice's clock pin make up the
# difference at the slow corner, to within half a buffer.
proc slow_arrival {pin} {
    with_output_to_variable out [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $out -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2}]
}

# Mean insertion of the slice's registers, from the slice's own report
set path [file dirname $work]/hqs_slice/hqs_slice_clocks_slow.txt
set channel [open $path]
set text [read $channel]
close $channel
if {![regexp -line {^registers +clk_core +\d+ +[-0-9.]+ +[-0-9.]+ +([-0-9.]+)} $text -> slice_insertion]} {
    error "balance_slices: no register line in $path"
}

# Mean arrival of the top's own registers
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
set top_mean [expr {$total / $count}]
puts [format "flow: top registers' mean clock arrival %.1f ps (slow), slice insertion %.1f ps" $top_mean $slice_insertion]

# Add buffers at each slice's clock pin while the slice is early by more
# than half the last buffer's delay
set block_clock_cell BUFx4_ASAP7_75t_L
foreach index {0 1 2 3 4 5} {
    set inst [[ord::get_db_block] findInst u_slice_$index]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    if {[slow_arrival u_slice_$index/clk] eq ""} {
        error "balance_slices: no clock arrival at u_slice_$index/clk"
    }
    set early [expr {$top_mean - [slow_arrival u_slice_$index/clk] - $slice_insertion}]
    set step 0.0
    set added 0
    while {$early > $step / 2 && $added < 4} {
        set before [slow_arrival u_slice_$index/clk]
        insert_buffer -buffer_cell $block_clock_cell -load_pins [get_pins u_slice_$index/clk] \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
            -buffer_name clkbuf_slice_${index}_ -net_name clknet_slice_${index}_
        estimate_parasitics -placement
        set step [expr {[slow_arrival u_slice_$index/clk] - $before}]
        set early [expr {$early - $step}]
        incr added
    }
    puts [format "flow: u_slice_%d clock pin delayed by %d buffers, its registers %.1f ps from the top's (slow)" \
              $index $added [expr {-$early}]]
}
foreach net [[ord::get_db_block] getNets] {
    if {[string match clknet_slice_* [$net getName]]} {
        $net setSigType CLOCK
    }
}
