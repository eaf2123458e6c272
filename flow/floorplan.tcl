source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/1_synth.v
link_design fgm
read_constraints func
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {abs($macro_area - $macro_area_planned) > 1.0} {
  error "macro area [format %.1f $macro_area] um2 differs from the plan's $macro_area_planned"
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# the core stays at the outline of the RTL freeze, which the chip holds; the synthesized area only
# gives the starting utilization, which the floorplan check holds near its target
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set margin_x [expr {round($die_margin / $site_width) * $site_width}]
set margin_y [expr {round($die_margin / $row_height) * $row_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

source $flow_dir/scan_swap.tcl
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# rows around the macros, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

source $flow_dir/pdn.tcl

flow_hook floorplan
save_stage 2_floorplan

set out [open $build_dir/2_floorplan.rpt w]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "core_um %.3f %.3f" $core_width $core_height]
close $out
