# floorplan
set target_utilization 0.63
set core_sites 3067
set core_rows 1106
set macro_area_planned 12181
set die_margin 1.08
set west_strip 20.0
set bank_width 30.0
set bank_gap 0.192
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
