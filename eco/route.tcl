source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

load_stage 3_patch
set ::clock_tree_built 1
read_constraints func
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# only the nets without wires are routed; the others are loaded and may make way
detailed_route -output_drc $build_dir/4_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
report_design_area > $build_dir/4_route.area
save_stage 4_route
write_verilog $build_dir/4_route.v

# timing on extracted wires; the database is written first, since extraction drops the router's patches
source $flow_dir/corner.tcl
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/4_route.spef
read_spef $build_dir/4_route.spef
timing_summary 4_route
