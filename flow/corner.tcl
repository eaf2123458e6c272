# one corner's libraries in a session of its own: with both loaded, a forwarded clock keeps the slow
# latency at the fast corner, and port budgets take another reference register than sign-off does
proc read_corner_libraries {corner} {
  define_corners $corner
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::macro_masters {
    read_liberty -corner $corner $::lib_dir/$macro.lib
  }
}

# the cuts have no resistance in the technology LEF; these are the platform's estimates, in ohms
proc set_cut_resistances {} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
