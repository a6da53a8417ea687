# Netlist of the placed level

source flow/common.tcl
read_views slow
read_db $work/3_place.odb
write_verilog $work/3_place.v
puts "flow: wrote $work/3_place.v"
