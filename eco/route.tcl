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

# On the extracted wires the patch stage's repair is done once more: new cells are sized and buffered for
# setup, and a delay cell goes in front of each register pin within 3 ps of missing hold, since the extracted
# hold of a few new registers at FF fell below zero where the patch stage's view of their new clock wires
# gave them margin. Frozen cells are held and locked; the nets whose pins changed lose their wires and are
# routed again.
set block [ord::get_db_block]
set new_cells [dict create]
set changes [open $build_dir/3_patch.changes]
foreach line [split [read $changes] \n] {
  lassign $line kind name
  if {$kind in {added register}} {
    dict set new_cells [string map {\\ ""} $name] 1
  }
}
close $changes

proc pins_of {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

set before [cell_state]
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {![dict exists $new_cells [string map {\\ ""} [$inst getName]]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_cell_moves

set hold_cell HB1xp67_ASAP7_75t_R
set dbu [$block getDefUnits]
set padded 0
foreach path [find_timing_paths -path_delay min -slack_max 3 -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name $pin]
  lassign [[[$block findITerm $name] getInst] getLocation] x y
  set cell [insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_route_hold \
    -net_name eco_route_hold -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  puts "eco: [get_full_name $cell] before $name"
  incr padded
}
puts "eco: $padded delay cells for hold after routing"
detailed_placement

# every net of a cell that is new, resized or moved since the route
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach net [pins_of $inst] {
      dict set touched $net 1
    }
  }
}
dict for {name state} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $state
    $inst setDoNotTouch 0
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets changed after routing, $destroyed wires destroyed"
global_route -end_incremental

if {[dict size $touched]} {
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
