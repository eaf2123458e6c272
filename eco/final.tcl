source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

load_stage 4_route
set ::clock_tree_built 1
read_constraints func
set_wire_values

# fill as the frozen final stage lays it
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_final
write_verilog $build_dir/5_final.v
