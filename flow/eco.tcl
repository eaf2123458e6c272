set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(FLOW_BUILD)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $flow_dir/settings.tcl
source $flow_dir/corner.tcl
set_thread_count $flow_threads

# the fast corner alone, as sign-off times it: hold misses that the two-corner repair could not see or mend
read_corner_libraries FF

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef $build_dir/5_route.spef
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]

# a delay cell in front of each register pin that misses hold, beside that pin; ports are left to the
# lane and port budgets, which the flow balances by placement
set eco_hold_cell HB1xp67_ASAP7_75t_R
set added {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name $pin]
  lassign [[[$block findITerm $name] getInst] getLocation] x y
  set cell [insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold \
    -location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]]
  lappend added $cell
  puts "eco: [get_full_name $cell] before $name, slack [format %.1f [get_property $path slack]] ps"
}
puts "eco: [llength $added] delay cells"

# legalize the new cells, then route only the nets that changed
if {[llength $added]} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/5_eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
} else {
  file copy -force $build_dir/5_route_drc.rpt $build_dir/5_eco_drc.rpt
}
write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def
write_verilog $build_dir/5_eco.v

# with no cell added the wires are the route's, and so are their parasitics
if {[llength $added]} {
  set_cut_resistances
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_eco.spef
} else {
  file copy -force $build_dir/5_route.spef $build_dir/5_eco.spef
}
