source [file join [file dirname [info script]] setup.tcl]

load_stage 4_cts
set ::clock_tree_built 1
read_constraints func
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# global route, repair on its wires, then the route again where cells moved
flow_hook route_before
global_route -congestion_report_file $build_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
# the scan controls are constant in this mode; freed so that their tree is sized on the routed estimate
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
set transmit_nets [get_nets [transmit_data_nets]]
set_dont_touch $transmit_nets
shift_hold_view on
repair_timing -hold -hold_margin $hold_margin
shift_hold_view off
unset_dont_touch $transmit_nets
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_after.rpt
estimate_parasitics -global_routing
timing_summary 5_groute

detailed_route -output_drc $build_dir/5_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
flow_hook route_after
report_design_area > $build_dir/5_route.area
save_stage 5_route
write_verilog $build_dir/5_route.v

# timing on extracted wires; the database is written first, since extraction drops the router's patches
source $flow_dir/corner.tcl
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
timing_summary 5_route
