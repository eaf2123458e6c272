# openroad -exit -no_init check_floorplan.tcl: reads the DEF named by FLOORPLAN_DEF and holds it to the floorplan and scan targets
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $project_dir/flow/settings.tcl
source $project_dir/flow/nets.tcl
source $project_dir/constraints/scan_chains.tcl
set def_file $::env(FLOORPLAN_DEF)
# FLOORPLAN_PARTS=scan judges the scan chains alone (the scan check); the rest is then printed as notes
set parts [expr {[info exists ::env(FLOORPLAN_PARTS)] ? $::env(FLOORPLAN_PARTS) : "all"}]
if {$parts ni {all scan}} {
  puts "floorplan check: FAIL, FLOORPLAN_PARTS is $parts, not all or scan"
  exit 1
}
set section floorplan
set synth_area [expr {[info exists ::env(SYNTH_AREA)] ? $::env(SYNTH_AREA) : 0}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc fail {text} {
  if {$::parts eq "scan" && $::section ne "scan"} {
    puts "note, not judged by the scan check: $text"
    return
  }
  puts "FAIL $text"
  incr ::failures
}

proc um {value} {
  expr {double($value) / $::dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# macros: inside the core, apart, on the grid, in their band, flush with the core edge, pins toward a free side
set macros {}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {[llength $macros] != 22} {
  fail "macros: [llength $macros] found, 22 planned"
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set macro_area 0.0
foreach inst $macros {
  set name [$inst getName]
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  set macro_area [expr {$macro_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  if {![inside $box $core_box]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_of $other]]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  set north [expr {[string match u_tx_buffer* $name] || [string match u_map* $name]}]
  if {$north && $y0 < $middle_y || !$north && $y1 > $middle_y} {
    fail "macro $name is in the wrong band"
  }
  # flush: against the core edge, or against another macro of its stack on the edge side, within the stack's gap
  set track [expr {int(0.25 * $dbu)}]
  set edge_y [expr {$north ? $y1 : $y0}]
  set flush [expr {abs($edge_y - ($north ? [$core yMax] : [$core yMin])) < $track}]
  foreach other $macros {
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$other ne $inst && $ox0 < $x1 && $x0 < $ox1 && abs($north ? $oy0 - $y1 : $oy1 - $y0) < $track} {
      set flush 1
    }
  }
  if {!$flush} {
    fail "macro $name is not flush with the core edge"
  }
  # the master has its pins on its west edge; a mirror in x puts them east
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "macro $name is turned ($orient)"
    continue
  }
  set pins_east [expr {$orient in {MY R180}}]
  set probe_x0 [expr {$pins_east ? $x1 : $x0 - int(2 * $dbu)}]
  set probe_x1 [expr {$pins_east ? $x1 + int(2 * $dbu) : $x0}]
  set probe [list $probe_x0 $y0 $probe_x1 $y1]
  if {![inside $probe $core_box]} {
    fail "macro $name faces its pins to the core edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $probe [box_of $other]]} {
      fail "macro $name faces its pins to [$other getName]"
    }
  }
  # the clock pin lies at the end nearer the middle band
  set clock [lindex [lsearch -all -inline -regexp [lmap term [[$inst getMaster] getMTerms] {$term getName}] {^(clk|rclk)$}] 0]
  set clock_y [[[$inst findITerm $clock] getBBox] yMin]
  if {$north ? $clock_y > ($y0 + $y1) / 2 : $clock_y < ($y0 + $y1) / 2} {
    fail "macro $name has its clock pin away from the logic"
  }
}

# keep-outs: soft blockages at the channel mouths only
set soft 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$blockage isSoft]} {
    fail "hard placement blockage at [um [$box xMin]] [um [$box yMin]]"
    continue
  }
  incr soft
  set touches 0
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {[$box yMin] < $y1 && $y0 < [$box yMax] && (abs([$box xMin] - $x1) < $dbu / 10 || abs([$box xMax] - $x0) < $dbu / 10)} {
      incr touches
    }
  }
  if {$touches < 2} {
    fail "soft blockage at [um [$box xMin]] [um [$box yMin]] is not between two macros"
  }
}
if {$soft != 6} {
  fail "keep-outs: $soft soft blockages, 6 channel mouths"
}

# pins: sides, layer, lane order and clocks amid their data
set west_x [$die xMin]
set east_x [$die xMax]
set west_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ne $pin_layer} {
    fail "pin $name is on $layer, not $pin_layer"
  }
  set west [regexp {^(rx_lane|tx_lane|tx_line_clk|client_)} $name]
  set x [expr {$west ? $west_x : $east_x}]
  if {[$box xMin] > $x || [$box xMax] < $x} {
    fail "pin $name is not on the [expr {$west ? "west" : "east"}] edge"
  }
  if {$west} {
    lappend west_y [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  }
  set pin_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
}
set west_order [lmap item [lsort -integer -decreasing -index 0 $west_y] {lindex $item 1}]
set count [llength $west_order]
foreach lane {0 1 2 3} {
  foreach side {rx tx} {
    set members [lsearch -all -regexp $west_order "^${side}_lane${lane}_"]
    set clock [lsearch -exact $west_order ${side}_lane${lane}_clk]
    if {[llength $members] != 34 || $clock ni [lrange $members 16 17]} {
      fail "pins: ${side}_lane${lane}_clk does not stand amid its data"
    }
    # lane q in quadrant q, north to south
    foreach index $members {
      if {$index * 4 / $count != $lane} {
        fail "pins: [lindex $west_order $index] is outside quadrant $lane"
        break
      }
    }
  }
}
foreach name [lsearch -all -inline -regexp $west_order {^(client_in_chan|client_in_valid|client_in_ready|client_out_chan|client_out_valid|tx_line_clk)}] {
  set index [lsearch -exact $west_order $name]
  if {abs($index - $count / 2) > 20} {
    fail "pins: $name is not at the middle of the west edge"
  }
}
if {abs($pin_y(core_clk) - $middle_y) > 20 * $dbu} {
  fail "pins: core_clk is not at the middle of the east edge"
}

# routing layers: nothing above the top signal layer but supply, read from the DEF's signal nets
set top_layer [lindex [split $signal_layers -] 1]
set top_level [string range $top_layer 1 end]
set def [open $def_file]
set in_nets 0
set high 0
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) M([0-9]+)} $line] {
    if {$layer > $top_level} {
      incr high
    }
  }
}
close $def
if {$high} {
  fail "routing: $high signal wires above $top_layer"
}

# scan chains: one clock each, from scan_in to scan_out, every scan flop once, no synchronizer at the end
set section scan
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {![llength $scan_flops]} {
  fail "scan: no scan flop"
}
if {$stitched} {
  set seen [dict create]
  set lengths [dict create]
  for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set clock [lindex $scan_chain_clocks $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
      set next [next_scan_inputs $net]
      if {[llength $next] > 1} {
        fail "chain $chain forks at [$net getName]"
        break
      }
      if {![llength $next]} {
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $seen [$flop getName]]} {
        fail "chain $chain meets [$flop getName] a second time"
        break
      }
      dict set seen [$flop getName] $chain
      set root [clock_root [$flop findITerm CLK]]
      if {$root ne $clock} {
        fail "chain $chain ($clock) holds [$flop getName] on ${root}"
      }
      set last $flop
      set net [[$flop findITerm QN] getNet]
      incr length
    }
    if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
      fail "chain $chain does not reach scan_out\[$chain\]"
    } elseif {[regexp $sync_first_stage [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    dict set lengths $chain $length
    puts "chain $chain $clock $length"
  }
  if {[dict size $seen] != [llength $scan_flops]} {
    fail "scan: [expr {[llength $scan_flops] - [dict size $seen]}] scan flops are in no chain"
  }
  set core_lengths [lmap chain [lsearch -all $scan_chain_clocks core_clk] {dict get $lengths $chain}]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  if {$shortest == 0 || $longest > 1.05 * $shortest} {
    fail "scan: core chains run from $shortest to $longest flops"
  }
} else {
  puts "scan: chains not stitched yet"
}
foreach inst $scan_flops {
  if {![reaches_port [[$inst findITerm SE] getNet] scan_en] && [clock_root [$inst findITerm SE]] ne "scan_en"} {
    fail "scan: [$inst getName] has its scan enable off scan_en"
    break
  }
}
foreach inst [$block getInsts] {
  if {[regexp $sync_first_stage [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    fail "scan: synchronizer stage [$inst getName] is a scan flop"
  }
}

# utilization of the core, and density in the area left for cells: the core less the macros and the channels between facing pins
set section floorplan
set channel_area 0.0
foreach inst $macros {
  if {[$inst getOrient] ni {MY R180}} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set nearest ""
  foreach other $macros {
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {[$other getOrient] in {R0 MX} && $oy0 == $y0 && $oy1 == $y1 && $ox0 >= $x1 && ($nearest eq "" || $ox0 < $nearest)} {
      set nearest $ox0
    }
  }
  if {$nearest ne ""} {
    set channel_area [expr {$channel_area + [um [expr {$nearest - $x1}]] * [um [expr {$y1 - $y0}]]}]
  }
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
set free_area [expr {$core_area - $macro_area - $channel_area}]
set density [expr {($cell_area + $tap_area) / $free_area}]
puts [format "core %.1f x %.1f um, cells %.0f um2, taps %.0f um2, macros %.0f um2, channels %.0f um2" \
  [um [$core dx]] [um [$core dy]] $cell_area $tap_area $macro_area $channel_area]
puts [format "utilization %.3f, density in the free area %.3f" $utilization $density]
if {$synth_area > 0} {
  set start [expr {($synth_area + $macro_area) / $core_area}]
  puts [format "starting utilization %.3f" $start]
  if {abs($start - $target_utilization) > 0.01} {
    fail [format "starting utilization %.3f, target %.2f" $start $target_utilization]
  }
}
if {$density > $density_limit} {
  fail [format "density in the free area %.3f over %.2f" $density $density_limit]
}

set check [expr {$parts eq "scan" ? "scan check" : "floorplan check"}]
puts [expr {$failures ? "$check: $failures failures" : "$check: pass"}]
exit [expr {$failures ? 1 : 0}]
