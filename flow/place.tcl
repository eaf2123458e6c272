source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan
read_constraints func
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# first placement, then chains by location, then placement again with the chains in
global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad
source $flow_dir/scan_stitch.tcl
flow_hook place_stitched
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

# each transmit launch flop and the inverter behind it at its pin, for the legalizer to settle: the lane
# output budget leaves a few ps, and the placer can pull a flop tens of um along the edge toward its
# scan neighbours (flow run 53: tx_lane2_data[14] launched 54 um from its pin, slack +1.1 ps)
set core_x0 [[$block getCoreArea] xMin]
set launch_moved 0
foreach bterm [$block getBTerms] {
  if {![string match tx_lane*_data* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set cell [driver_of $net]
    if {$cell eq "NULL" || [$cell getPlacementStatus] in {FIRM LOCKED}} {
      break
    }
    set flop [expr {[$cell findITerm CLK] ne "NULL"}]
    if {!$flop && ![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      break
    }
    $cell setLocation $core_x0 $y
    if {$flop} {
      incr launch_moved
      break
    }
    set net [[$cell findITerm A] getNet]
  }
}
puts "transmit launch flops at their pins: $launch_moved"

# port buffers, fan-out and slew, then setup
estimate_parasitics -placement
buffer_ports
# the scan controls are constant in this mode, so their fan-out would stay unbuffered; freed for the repair
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

flow_hook place
estimate_parasitics -placement
timing_summary 3_place
report_design_area > $build_dir/3_place.area
save_stage 3_place
