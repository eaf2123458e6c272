# figures of the routed design for the landing gate, one "name value" a line
set build_dir [file normalize $::env(FLOW_BUILD)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# the flow's ECO stage and its timing unless another stage is named
set stage [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "5_eco"}]
set timing_stage [expr {[info exists ::env(GATE_TIMING)] ? $::env(GATE_TIMING) : "5_route"}]
set gate_file $build_dir/$timing_stage.gate

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/$stage.def

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# macros: placed, inside the core, on the grid, apart from each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set bad 0
  if {![$inst isPlaced]} {
    set bad 1
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set bad 1
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    set bad 1
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      set bad 1
    }
  }
  if {$bad} {
    puts "illegal macro [$inst getName]"
    incr illegal_macros
  }
}

# supply pins of every instance on a supply net
set unconnected_supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr unconnected_supply_pins
      }
    }
  }
}

# signal nets with two or more pins and no routed wire
set unrouted_nets 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
    if {$unrouted_nets < 20} {
      puts "unrouted net [$net getName]"
    }
    incr unrouted_nets
  }
}

# router markers
set drc_violations 0
set report [open $build_dir/${stage}_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr drc_violations
  }
}
close $report

# slack on extracted wires, one corner a session
array set timing {}
foreach corner {ss ff} {
  set summary [open $build_dir/${timing_stage}_$corner.timing]
  foreach line [split [read $summary] "\n"] {
    if {[llength $line] == 2} {
      set timing([lindex $line 0]) [lindex $line 1]
    }
  }
  close $summary
}

set out [open $gate_file w]
puts $out "illegal_macros $illegal_macros"
puts $out "unconnected_supply_pins $unconnected_supply_pins"
puts $out "unrouted_nets $unrouted_nets"
puts $out "drc_violations $drc_violations"
foreach {name key} {setup_wns_ss_ps setup_wns_ss hold_wns_ss_ps hold_wns_ss hold_wns_ff_ps hold_wns_ff} {
  if {[info exists timing($key)]} {
    puts $out "$name $timing($key)"
  }
}
close $out
puts "wrote $gate_file"
