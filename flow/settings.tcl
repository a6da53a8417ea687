# Flow settings by level

if {$design eq "hqs_slice"} {
    set signal_layers M2-M6
    set clock_layers M4-M6
    set place_density 0.62
} else {
    set signal_layers M2-M7
    set clock_layers M5-M7
    set place_density 0.45
}

# Clock tree
set clock_estimate_layer M5
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 25
set clock_memory_cell BUFx8_ASAP7_75t_L

# Masters for the buffers at the slices' clock pins, about 19 to 37 ps each
# on the slice's pin at the slow corner. The RVT ones are kept out of
# repair, and serve here as the slowest steps.
set balance_cells {}
foreach size {2 3 4 4f 5 6f 8 10 12f 16f} {
    lappend balance_cells BUFx${size}_ASAP7_75t_L
}
lappend balance_cells BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R

# Hold is repaired with both corners loaded, to a margin that covers the
# difference between the flow's extraction and sign-off's
set hold_margin 5

# Global routing: the capacity kept back on each layer for pin access and
# the detailed router's detours
set route_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.2 M6 0.2 M7 0.2}

# The routed ECO repairs setup to a margin that covers the difference
# between the flow's extraction and sign-off's. Sign-off extracts the top's
# clock nets about 5% heavier, which moves the mean-arrival reference of the
# port budgets 12 ps further than a port register's clock, and one top
# path read +11.0 ps in the flow and -6.8 ps at sign-off.
set eco_setup_margin [expr {$design eq "hqs_slice" ? 10 : 25}]

# The routed ECO repairs the top's outputs to the queue manager against a
# hold budget this much wider, in ps. Flat timing takes the reference of
# the port budgets from a slice register whose clock leaves the launching
# register's path near the root, so it credits less reconvergence: one
# qm_cmd_data path read +29.20 ps of hold in the top alone and -1.23 ps
# flat, with 24.4 ps of that in the credit.
set eco_output_hold [expr {$design eq "hqs_slice" ? 0 : 40}]
