source [file join [file dirname [info script]] setup.tcl]

load_stage 5_eco
set ::clock_tree_built 1
read_constraints func
set_wire_values

# fill without metal beyond the rails, so that the routing stays clean
filler_placement $fill_cells
global_connect
check_placement -verbose

flow_hook final
save_stage 6_final
write_verilog $build_dir/6_final.v
