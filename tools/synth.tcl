# gatesyn script: gatesyn synth.tcl NETLIST REPORTS SDC FILE...
lassign $argv netlist reports sdc
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7

# slow corner, three thresholds, macros last
set libs {}
foreach vt {RVT LVT SLVT} {
  set tag [string map {VT ""} $vt]
  lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram7_256x34 fakeram_256x128 fakeregfile_128x64}
foreach macro $macros {
  lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty $libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

set_thread_count 4

# small cells crowd the pins; flops without a scan twin can't be swapped later
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* TAPCELL* FILLER* DECAP*}

# registers keep their names and polarity for the equivalence and scan steps
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top fgm $sources
read_sdc -read_dir /opt/signoff $sdc

set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_netlist $netlist
