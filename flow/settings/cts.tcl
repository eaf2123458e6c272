set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_skew_aim 45
set clock_cluster_size 24
set clock_cluster_diameter 40
set core_skew_limit 60
set insertion_limit 380
set macro_clock_buffer BUFx8_ASAP7_75t_L
