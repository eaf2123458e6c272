set flow_threads 4
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set signal_layers M2-M7
set clock_layers M4-M7
set macro_masters {fakeram7_256x34 fakeram_256x128 fakeregfile_128x64}
set hold_margin 5
set setup_margin 0
# first flop of every sync_2ff, one bit (meta) or a bus bit (meta[3]), with the brackets escaped or not
set sync_first_stage {\.meta(\\?\[[0-9]+\\?\])?\$}
