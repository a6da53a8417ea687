# Routed ECO'd slice without fill, for the floorplan check

source flow/common.tcl
read_views {slow}
read_db $work/6_final.odb
remove_fillers
write_def $work/6_final_cells.def
puts "cells_def: wrote $work/6_final_cells.def"
