set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(FLOW_BUILD)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $flow_dir/settings.tcl
source $flow_dir/nets.tcl

set_thread_count $flow_threads

# the tools' own hooks, where the flow has them
proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      puts "hook $name"
      uplevel #0 [list source $hook]
    }
  }
}

# physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# timing views: slow and fast corners, three thresholds each
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

proc load_stage {name} {
  read_db $::build_dir/$name.odb
}

proc read_constraints {mode} {
  read_sdc $::project_dir/constraints/$mode.sdc
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  # the platform's clock wire is M2-like; trees run on M5 and above
  set_wire_rc -clock -layer M5
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# setup at the slow corner and hold at both, in ps
proc timing_summary {stage} {
  set out [open $::build_dir/$stage.timing w]
  puts $out [format "setup_wns_ss %.1f" [worst_slack -max -scene ss]]
  puts $out [format "setup_tns_ss %.1f" [total_negative_slack -max -scene ss]]
  puts $out [format "hold_wns_ss %.1f" [worst_slack -min -scene ss]]
  puts $out [format "hold_wns_ff %.1f" [worst_slack -min -scene ff]]
  puts $out [format "hold_tns_ff %.1f" [total_negative_slack -min -scene ff]]
  close $out
  report_checks -path_delay max -scenes ss -group_path_count 30 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $::build_dir/$stage.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $::build_dir/$stage.hold.rpt
}

# The functional constraints leave the scan inputs without a hold check, and give the receive lane inputs
# 480 ps of hold, but the shift mode holds both to the tester's timing (0 ps against the mean arrival of
# their clock), and the first flop of a chain can sit behind a clock gate. The hold repair is given those
# checks, and the functional ones are put back afterwards.
proc shift_hold_view {state} {
  source $::project_dir/constraints/scan_chains.tcl
  set inputs [get_ports scan_in*]
  if {$state eq "on"} {
    unset_path_exceptions -hold -from $inputs
    set index 0
    foreach clock $scan_chain_clocks {
      set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports "scan_in\[$index\]"]
      incr index
    }
    foreach lane {0 1 2 3} {
      set_input_delay {*}[at_mean_arrival rx_lane${lane}_clk] -min 0 [get_ports rx_lane${lane}_data*]
    }
  } else {
    set_false_path -hold -from $inputs
    foreach lane {0 1 2 3} {
      set_input_delay -clock rx_lane${lane}_clk -min 480 [get_ports rx_lane${lane}_data*]
    }
  }
}

# Each transmit lane's data and its forwarded clock are matched by placement. With both corners in one
# session the forwarded clock keeps the slow latency in the fast corner's hold check, so the hold repair
# would pad the data with buffers that its setup side cannot afford; sign-off times one corner at a time.
proc transmit_data_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match tx_lane*_data* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      lappend nets [$net getName]
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $nets
}
