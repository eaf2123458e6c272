# clock_report.tcl, in an OpenROAD session: clock trees and line lanes of a layout at one corner
#   CLOCK_DEF the layout, CLOCK_CORNER ss or ff, CLOCK_SPEF parasitics (else extracted or estimated), CLOCK_OUT the table
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $project_dir/flow/settings.tcl
set corner $::env(CLOCK_CORNER)
set tag [dict get {ss SS ff FF} $corner]
set lib_dir $platform_dir/lib/NLDM

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(CLOCK_OUT).spef
    read_spef $::env(CLOCK_OUT).spef
  } else {
    estimate_parasitics -placement
  }
}

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# late arrival of the rising clock edge at a register's clock pin
proc latency {pin} {
  sta::with_output_to_variable text [list report_arrival $pin]
  if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc worst {pins side} {
  set slack ""
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {$value ne "" && $value < 1e20 && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  return $slack
}

set out [open $::env(CLOCK_OUT) w]
puts $out "corner $corner"

# core clock: flops and macros apart
set flops {}
set macro_pins {}
foreach pin [all_registers -rise_clock core_clk -clock_pins -edge_triggered] {
  set cell [$pin instance]
  if {[string match fake* [get_property $cell ref_name]]} {
    lappend macro_pins $pin
  } else {
    lappend flops $pin
  }
}
set timed {}
foreach pin $flops {
  set value [latency $pin]
  if {$value ne ""} {
    lappend timed [list $value [get_full_name $pin]]
  }
}
set timed [lsort -real -index 0 $timed]
set values [lmap item $timed {lindex $item 0}]
lassign [spread $values] low high
puts $out [format "core_clk registers %d latency %.1f to %.1f skew %.1f" [llength $values] $low $high [expr {$high - $low}]]
foreach item [concat [lrange $timed 0 2] [lrange $timed end-2 end]] {
  puts $out [format "  %.1f %s" {*}$item]
}
if {$high - $low > $core_skew_limit} {
  fail [format "core_clk skew %.1f ps over %d" [expr {$high - $low}] $core_skew_limit]
}
if {$high > $insertion_limit} {
  fail [format "core_clk insertion %.1f ps over %d" $high $insertion_limit]
}
if {[llength $macro_pins]} {
  set mean [expr {([tcl::mathop::+ {*}$values]) / [llength $values]}]
  set macro_values [lmap pin $macro_pins {latency $pin}]
  lassign [spread $macro_values] macro_low macro_high
  puts $out [format "core_clk macros %d latency %.1f to %.1f, register mean %.1f" [llength $macro_pins] $macro_low $macro_high $mean]
}

# receive lanes: the flops that capture the lane's pins
puts $out "lane clock_spread_ps insertion_ps setup_slack_ps hold_slack_ps"
foreach lane {0 1 2 3} {
  set data_pins {}
  set clock_pins {}
  foreach port [get_ports rx_lane${lane}_data*] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[regexp {/D$} [get_full_name $pin]]} {
        set cell [$pin instance]
        lappend data_pins $pin
        lappend clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
      }
    }
  }
  set values [lsearch -all -inline -not [lmap pin $clock_pins {latency $pin}] {}]
  if {[llength $values] < 33} {
    fail "rx lane $lane: [llength $values] capture flops found"
    continue
  }
  lassign [spread $values] low high
  set setup [worst $data_pins max]
  set hold [worst $data_pins min]
  puts $out [format "rx%d %.1f %.1f %.1f %.1f" $lane [expr {$high - $low}] $high $setup $hold]
  if {$high - $low > $core_skew_limit} {
    fail [format "rx lane %d spread %.1f ps over %d" $lane [expr {$high - $low}] $core_skew_limit]
  }
  if {$high > $insertion_limit} {
    fail [format "rx lane %d insertion %.1f ps over %d" $lane $high $insertion_limit]
  }
  if {$setup < 0 || $hold < 0} {
    fail "rx lane $lane capture slack $setup / $hold ps"
  }
}

# transmit lanes: data against the forwarded clock's falling edge at the pins; window from the setup and hold slacks
puts $out "lane late_skew_ps early_skew_ps window_ps"
set late_limit [expr {90 - 38.4}]
set early_limit [expr {-90 + 8}]
foreach lane {0 1 2 3} {
  set ports [get_ports tx_lane${lane}_data*]
  set setup [worst $ports max]
  set hold [worst $ports min]
  if {$setup eq "" || $hold eq ""} {
    fail "tx lane $lane is not timed"
    continue
  }
  set late [expr {$late_limit - $setup}]
  set early [expr {$hold + $early_limit}]
  puts $out [format "tx%d %.1f %.1f %.1f..%.1f" $lane $late $early $early_limit $late_limit]
  if {$setup < 0 || $hold < 0} {
    fail [format "tx lane %d data from %.1f to %.1f ps of the forwarded edge" $lane $early $late]
  }
}
close $out
puts [expr {$failures ? "clock check $corner: $failures failures" : "clock check $corner: pass"}]
exit [expr {$failures ? 1 : 0}]
