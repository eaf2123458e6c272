source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/nets.tcl

load_stage 3_place
read_constraints func
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# macro clock pins leave the tree build; they are hung on register leaves after it
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in {clk rclk wclk} && [$pin getNet] ne "NULL"} {
      lappend macro_clocks $pin
      $pin disconnect
    }
  }
}

flow_hook cts_before
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_aim \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# leaves of the core tree that no clock gate feeds, by the place of their driver
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock getNet]
  if {[info exists leaf_seen([$net getName])]} {
    continue
  }
  set leaf_seen([$net getName]) 1
  lassign [clock_source $clock] root gated
  if {$root ne "core_clk" || $gated} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
}
# each macro clock pin on a leaf buffer of its own, fed by the net that feeds its nearest register
# leaf, so that it sits at the register leaves' depth; a pin's 25 fF on a register leaf would
# slow that leaf's edge past the slew limit
set macro_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach pin $macro_clocks {
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed [[[driver_of $best] findITerm A] getNet]
  set macro [$pin getInst]
  set name "clkbuf_macro_[$macro getName]_[[$pin getMTerm] getName]"
  set buffer [odb::dbInst_create $block $macro_master $name]
  set net [odb::dbNet_create $block "clknet_macro_[$macro getName]_[[$pin getMTerm] getName]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # beside the pin, outside the macro's halo, on the side the pin faces; legalized with the repair
  set halo [expr {round($macro_row_halo * $dbu)}]
  set outline [$macro getBBox]
  if {$px - [$outline xMin] < [$outline xMax] - $px} {
    set bx [expr {[$outline xMin] - $halo - [$macro_master getWidth]}]
  } else {
    set bx [expr {[$outline xMax] + $halo}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
}
global_connect
puts "macro clock pins: [llength $macro_clocks] on leaf buffers of their own ($macro_clock_buffer)"

# forwarded clocks: each lane's clock gate on the leaf that clocks most of its launch flops
foreach lane {0 1 2 3} {
  set counts [dict create]
  foreach bit [$block getBTerms] {
    if {![string match "tx_lane${lane}_data*" [$bit getName]]} {
      continue
    }
    set inst [driver_of [$bit getNet]]
    while {$inst ne "NULL" && [$inst findITerm CLK] eq "NULL"} {
      set inst [driver_of [[$inst findITerm A] getNet]]
    }
    if {$inst ne "NULL"} {
      dict incr counts [[[$inst findITerm CLK] getNet] getName]
    }
  }
  set port_net [[$block findBTerm tx_lane${lane}_clk] getNet]
  set gate [driver_of $port_net]
  set path {}
  while {$gate ne "NULL" && ![string match ICG* [[$gate getMaster] getName]]} {
    lappend path $gate
    set gate [driver_of [[$gate findITerm A] getNet]]
  }
  if {$gate eq "NULL" || ![dict size $counts]} {
    puts "forwarded clock of lane $lane: no clock gate or launch flops found"
    continue
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [$block findNet $leaf]

  # the placer saw the gate on the root net, and may have left it far from its lane; it and the cells
  # after it go beside the leaf buffer, next to the lane's pins, and are legalized with the repair
  lassign [[driver_of [$block findNet $leaf]] getLocation] x y
  foreach cell [concat [list $gate] $path] {
    if {[$cell getPlacementStatus] ne "FIRM" && [$cell getPlacementStatus] ne "LOCKED"} {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
  }
  puts "forwarded clock of lane $lane: [$gate getName] on $leaf with [dict get $counts $leaf] launch flops, placed at [expr {$x / $dbu}] [expr {$y / $dbu}]"
}

source $flow_dir/scan_reorder.tcl

# the port budgets now count from the tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
flow_hook cts_after

repair_timing -setup -setup_margin $setup_margin
set transmit_nets [get_nets [transmit_data_nets]]
set_dont_touch $transmit_nets
shift_hold_view on
repair_timing -hold -hold_margin $hold_margin
shift_hold_view off
unset_dont_touch $transmit_nets
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_summary 4_cts
report_clock_skew > $build_dir/4_cts.skew
report_cts -out_file $build_dir/4_cts.cts
report_design_area > $build_dir/4_cts.area
save_stage 4_cts
