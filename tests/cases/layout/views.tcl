set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CASE_IN)
set block [ord::get_db_block]
