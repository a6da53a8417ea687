# Flow settings by level

if {$design eq "hqs_slice"} {
    set signal_layers M2-M6
    set place_density 0.62
} else {
    set signal_layers M2-M7
    set place_density 0.45
}
