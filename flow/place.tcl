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
