# Top level floorplan

source flow/common.tcl
read_views slow
read_verilog $work/synth.v
link_design $design
read_constraints

# Core of 25009 sites by 820 rows (1350.49 x 221.40 um) inside a 2.16 um
# margin: six slices of 216.76 um with five channels of 9.99 um, and a
# strip of 24.03 um over the slices' 197.37 um. The die is 1354.81 x 225.72 um.
initialize_floorplan -site asap7sc7p5t -rows 820 -sites 25009 -core_space 2.16
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set channel 9.99
set halo 2.16

# Find the slices and order them by their index
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hqs_slice"} {
        if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
            error "floorplan: slice [$inst getName] has no index"
        }
        lappend slices [list $index $inst]
    }
}
if {[llength $slices] != 6} {
    error "floorplan: [llength $slices] slices, 6 expected"
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]

# Place the slices in a row along the south of the core, west to east
set x $core_lx
foreach inst $slices {
    set master [$inst getMaster]
    set slice_width [expr {[$master getWidth] / double($dbu)}]
    set slice_height [expr {[$master getHeight] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation R0
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    dict set slice_span [$inst getName] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set x [expr {$x + $slice_width + $channel}]
}
set slice_top [expr {$core_ly + $slice_height}]
puts "flow: placed 6 slices, strip from y [format %.2f $slice_top] to [format %.2f $core_uy]"

# Keep the channels plain
set previous ""
foreach inst $slices {
    lassign [dict get $slice_span [$inst getName]] left right
    if {$previous ne ""} {
        create_blockage -region [list $previous $core_ly $left [expr {$slice_top + $halo}]]
    }
    set previous $right
}

# Cut rows at the slices, drop the row pieces left in the channels, and
# place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$channel + 0.01}]

# Credit returns on the south edge under their slice, on M7, which runs
# north over the slice to the strip. Each pin is one wire wide and on an
# M7 track (offset 0.016 um, pitch 0.064 um), since M7 takes only the
# widths of its width table and wires on its tracks.
set pitch 1.28
foreach inst $slices {
    regexp {(\d+)\D*$} [$inst getName] -> port
    lassign [dict get $slice_span [$inst getName]] left right
    set names [list mac_credit_valid\[$port\] mac_credit_resync\[$port\]]
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend names mac_credit_data\[[expr {16 * $port + $bit}]\]
    }
    set x [expr {($left + $right) / 2 - $pitch * ([llength $names] - 1) / 2}]
    set x [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
    foreach name $names {
        place_pin -pin_name $name -layer M7 -location [list $x 0.5] -pin_size {0.032 1.0} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# Queue-manager pins centred on the north edge, the rest on the west edge
# beside the strip
set die_center [expr {($core_lx + $core_ux) / 2}]
set_io_pin_constraint -pin_names [get_ports qm_*] -region top:[expr {$die_center - 200}]-[expr {$die_center + 200}]
set west [get_ports {clk rst_n cfg_phase scan_en scan_in* scan_out* axi_*}]
set_io_pin_constraint -pin_names $west -region left:[expr {$slice_top + $halo}]-[expr {$core_uy}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -exclude bottom:* -exclude right:*

# Build the power grid
source flow/top_grid.tcl

# Swap flops for scan flops
source flow/scan_swap.tcl

# Hold the slices' pin registers over their slice
source flow/top_regions.tcl

save_stage 2_floorplan
