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

# The extracted hold of a few new registers at FF fell below zero where the patch stage's view of their new
# clock wires gave them margin. A delay cell goes in front of each register pin within 3 ps of missing hold,
# beside it, with every other cell locked, and the changed nets are routed again.
set block [ord::get_db_block]
set hold_cell HB1xp67_ASAP7_75t_R
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max 3 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend misses $pin
  }
}
puts "eco: [llength $misses] register pins within 3 ps of missing hold after routing"
if {[llength $misses]} {
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set dbu [$block getDefUnits]
  foreach pin $misses {
    set name [get_full_name $pin]
    lassign [[[$block findITerm $name] getInst] getLocation] x y
    set cell [insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_route_hold \
      -net_name eco_route_hold -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    puts "eco: [get_full_name $cell] before $name"
  }
  detailed_placement
  dict for {name state} $status {
    [$block findInst $name] setPlacementStatus $state
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/4_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  report_design_area > $build_dir/4_route.area
  save_stage 4_route
  write_verilog $build_dir/4_route.v
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/4_route.spef
  read_spef $build_dir/4_route.spef
  timing_summary 4_route
}
