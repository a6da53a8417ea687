# Port slice floorplan

source flow/common.tcl
read_views slow
read_verilog $work/synth.v
link_design $design
read_constraints

# Core of 3974 sites by 723 rows (214.60 x 195.21 um) inside a 1.08 um margin,
# so the die is 216.76 x 197.37 um
initialize_floorplan -site asap7sc7p5t -rows 723 -sites 3974 -core_space 1.08
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Macro columns, listed from the core edge inwards, each from south to north.
# A column holds three memories, picked by instance name; node-state banks
# stand innermost, their link memories next, and the wheel slots and the
# configuration tables outermost on their sides.
source flow/slice_macros.tcl

# Space between stacked memories, between columns, and from the last column
# to the logic. The column channels carry the outer columns' pins north on
# M5 and east on M6 over the inner columns.
set stack_gap 1.08
set column_gap 4.32
set logic_halo 2.16

proc master_width {pattern} {
    set matches [get_cells -quiet $pattern]
    if {[llength $matches] != 1} {
        error "floorplan: '$pattern' matches [llength $matches] memories"
    }
    set inst [[ord::get_db_block] findInst [get_full_name [lindex $matches 0]]]
    return [list $inst [expr {[[$inst getMaster] getWidth] / double($::dbu)}]]
}

# Place the columns
set placed {}
foreach side {west east} orient {MY R0} {
    set edge [expr {$side eq "west" ? $core_lx : $core_ux}]
    foreach column [dict get $macro_columns $side] {
        set width 0
        set members {}
        foreach pattern $column {
            lassign [master_width $pattern] inst inst_width
            set width [expr {max($width, $inst_width)}]
            lappend members $inst
        }
        set x [expr {$side eq "west" ? $edge : $edge - $width}]
        set y $core_ly
        foreach inst $members {
            # Align each memory's pin edge to the column's inner side
            set inst_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
            set left [expr {$side eq "west" ? $x + $width - $inst_width : $x}]
            place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orient
            $inst setPlacementStatus FIRM
            lappend placed $inst
            set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $stack_gap}]
        }
        set edge [expr {$side eq "west" ? $x + $width + $column_gap : $x - $column_gap}]
    }
    set column_top [expr {$y - $stack_gap}]
    set inner($side) [expr {$side eq "west" ? $edge - $column_gap : $edge + $column_gap}]
}

# Every memory must have found a column
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
        error "floorplan: memory [$inst getName] has no column"
    }
}
puts "flow: placed [llength $placed] memories, columns end at x [format %.2f $inner(west)] and [format %.2f $inner(east)], y [format %.2f $column_top]"

# Keep cells out of the column blocks and their channels
create_blockage -region [list $core_lx $core_ly [expr {$inner(west) + $logic_halo}] [expr {$column_top + $logic_halo}]]
create_blockage -region [list [expr {$inner(east) - $logic_halo}] $core_ly $core_ux [expr {$column_top + $logic_halo}]]

# Cut rows at the memories and place taps within 25 um of every cell
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $logic_halo -halo_width_y $logic_halo

# Put every port on the north edge, facing the top's strip
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 \
    -exclude left:* -exclude right:* -exclude bottom:*

# Build the power grid
source flow/slice_grid.tcl

# Swap flops for scan flops
source flow/scan_swap.tcl

save_stage 2_floorplan
