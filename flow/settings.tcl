# common
set flow_threads 4
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set signal_layers M2-M7
set clock_layers M4-M7
set macro_masters {fakeram7_256x34 fakeram_256x128 fakeregfile_128x64}

# floorplan
set target_utilization 0.63
set core_aspect 1.8
set macro_area_planned 12181
set die_margin 1.08
set west_strip 20.0
set bank_width 30.0
set calendar_width 44.0
set channel_mouth_depth 8.0
set macro_row_halo 1.0
set tap_distance 25
set density_limit 0.75

# pins
set pin_layer M4
set east_group_pitch 1.2

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 pitch 10.8 offset 2.0}
set mesh_m8 {width 1.6 pitch 21.6 offset 4.0}
set mesh_m9 {width 1.6 pitch 21.6 offset 8.0}

# scan
set sync_first_stage {*.meta\[*}
set scan_strip_height 10.8

# placement
set place_density 0.70
set place_pad 1

# clock trees
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set core_skew_limit 60
set insertion_limit 380

# routing
set route_adjustment 0.25
set hold_margin 10
set setup_margin 0
