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
set dbu [$block getDefUnits]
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

# A path that misses setup on the extracted wires: the new loads on its frozen nets, other than the
# path's own next pin, go behind a buffer beside the frozen driver. The new cones' loads had slowed a frozen
# register's x1 output by about 40 ps, and its frozen path missed by 3.3 ps.
set before [cell_state]
set tap_cell BUFx2_ASAP7_75t_R
set tapped [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set points [lmap point [get_property $path points] {get_property $point pin}]
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    set pin [lindex $points $index]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} {
      error "eco: no pin [get_full_name $pin] in the layout"
    }
    set driver [$iterm getInst]
    set net [$iterm getNet]
    if {[dict exists $new_cells [string map {\\ ""} [$driver getName]]] || [dict exists $tapped [$net getName]]
        || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set next [string map {\\ ""} [get_full_name [lindex $points [expr {$index + 1}]]]]
    set loads {}
    foreach load [$net getITerms] {
      set name [[$load getInst] getName]
      if {![$load isOutputSignal] && [dict exists $new_cells [string map {\\ ""} $name]]
          && [string map {\\ ""} "$name/[[$load getMTerm] getName]"] ne $next} {
        lappend loads [get_pins "$name/[[$load getMTerm] getName]"]
      }
    }
    if {![llength $loads]} {
      continue
    }
    dict set tapped [$net getName] 1
    lassign [$driver getLocation] x y
    set cell [insert_buffer -buffer_cell $tap_cell -load_pins $loads -buffer_name eco_tap -net_name eco_tap \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    dict set new_cells [string map {\\ ""} [get_full_name $cell]] 1
    puts "eco: [get_full_name $cell] takes [llength $loads] new loads of [$net getName] off the frozen path to [get_full_name [get_property $path endpoint]]"
  }
}
puts "eco: [dict size $tapped] frozen nets of missing frozen paths with their new loads behind a buffer"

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
# the nets that frozen cells drive are held too, as in the patch stage
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [driver_of $net]
  if {($driver ne "NULL" && ![dict exists $new_cells [string map {\\ ""} [$driver getName]]]) || [llength [$net getBTerms]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
global_route -start_incremental
flow_hook eco_repair
repair_timing -setup -setup_margin 5 -skip_cell_moves
foreach net $held_nets {
  $net setDoNotTouch 0
}

set hold_cell HB1xp67_ASAP7_75t_R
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
