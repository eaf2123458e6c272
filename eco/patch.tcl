source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source $flow_dir/nets.tcl
source $project_dir/constraints/scan_chains.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints func
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $build_dir/2_cones.tcl

# the cells of the frozen layout keep their places and sizes: locked for the whole stage
remove_fillers
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# every pin that the patch connects or frees, for the router and the report
set touched [dict create]
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
  return $old
}

# the pin that carries an output port's logic: the input of the buffers that serve the port alone
proc port_pin {bterm} {
  set pin $bterm
  set net [$bterm getNet]
  while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

proc unique_name {kind name} {
  set base $::eco_prefix[string trim $name _]
  set candidate $base
  set index 1
  while {[$::block find$kind $candidate] ne "NULL"} {
    set candidate ${base}_$index
    incr index
  }
  return $candidate
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [unique_name Net $name]]
    attach $iterm $net
  }
  return $net
}

# a scan twin where the frozen flow gives one: synchronizer first stages stay plain
proc scan_master {master name} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt] && ![regexp $::sync_first_stage $name]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return $master
}

# New registers, under their names in the patched netlist. A new scan flop takes at least drive 3, since the
# repair here sizes no register, and an x1 flop of the empty-read counters drove 14 fF at 184 ps of slew.
proc new_register_master {master name} {
  set chosen [scan_master $master $name]
  if {[regexp {^SDF([HL])x([12])_ASAP7_75t_([A-Z]+)$} $chosen -> edge drive vt]} {
    set chosen SDF${edge}x3_ASAP7_75t_$vt
  }
  return $chosen
}
set added_cells {}
set added_registers {}
foreach {name master clock pins} $eco_added {
  set lib_master [[ord::get_db] findMaster [new_register_master $master $name]]
  if {$lib_master eq "NULL"} {
    error "eco: no master [new_register_master $master $name] for $name"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  lappend added_cells $inst
  lappend added_registers [list $inst $clock $pins]
}

# the nets of the patched cones, from the leaves of the layout or from new cells
set built [dict create]
set made [dict create]
set reused 0
proc cone_net {net} {
  if {[dict exists $::built $net]} {
    return [dict get $::built $net]
  }
  set source [dict get $::eco_drivers $net]
  switch [lindex $source 0] {
    port {
      set db_net [[$::block findBTerm [lindex $source 1]] getNet]
      # past the port's own buffer, where it has one
      while {[llength [$db_net getITerms]] == 1} {
        set load [lindex [$db_net getITerms] 0]
        if {[$load isOutputSignal] || ![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
          break
        }
        set db_net [[[$load getInst] findITerm Y] getNet]
      }
    }
    pin {
      lassign $source - name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
      }
      set db_net [output_net [$inst findITerm $pin] ${name}_$pin]
    }
    tie {
      set master [[ord::get_db] findMaster [lindex $source 1]]
      set inst [odb::dbInst_create $::block $master [unique_name Inst tie]]
      lappend ::added_cells $inst
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set db_net [output_net $term tie]
        }
      }
    }
    gate {
      lassign $source - name pin
      if {[dict exists $::eco_reuse $net]} {
        lassign [dict get $::eco_reuse $net] old_net old_cell old_pin
        set db_net [$::block findNet $old_net]
        if {$db_net ne "NULL"} {
          set driver [$db_net getFirstOutput]
          if {$driver ne "NULL" && [[$driver getInst] getName] eq $old_cell && [[$driver getMTerm] getName] eq $old_pin} {
            incr ::reused
            dict set ::built $net $db_net
            return $db_net
          }
        }
      }
      set inst [cone_cell $name]
      set db_net [output_net [$inst findITerm $pin] $net]
    }
  }
  dict set ::built $net $db_net
  return $db_net
}

proc cone_cell {name} {
  if {[dict exists $::made $name]} {
    return [dict get $::made $name]
  }
  lassign [dict get $::eco_gates $name] master pins
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [unique_name Inst $name]]
  lappend ::added_cells $inst
  dict set ::made $name $inst
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {![$iterm isOutputSignal]} {
      attach $iterm [cone_net $net]
    }
  }
  return $inst
}

foreach item $added_registers {
  lassign $item inst clock pins
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    if {![$iterm isOutputSignal]} {
      attach $iterm [cone_net $net]
    }
  }
}

# changed pins move to their new cones; the old cones are swept once nothing reads them
set released {}
foreach {kind target pin net} $eco_endpoints {
  set new_net [cone_net $net]
  if {$kind eq "pin"} {
    set iterm [[$block findInst $target] findITerm $pin]
  } else {
    set iterm [port_pin [$block findBTerm $target]]
  }
  set old [attach $iterm $new_net]
  if {$old ne "NULL"} {
    lappend released [$old getName]
  }
}
puts "eco: [llength $added_cells] cells added for [expr {[llength $eco_endpoints] / 4}] changed pins and [expr {[llength $eco_added] / 4}] new registers, $reused nets of the layout reused"

# gates, ties and buffers that nothing reads any more, first those of the old cones
proc unread {net} {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      return 0
    }
  }
  return 1
}

proc sweep {net} {
  if {$net eq "NULL" || ![unread $net]} {
    return
  }
  set inst [driver_of $net]
  if {$inst eq "NULL"} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    return
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
    return
  }
  # a cell with two outputs, such as a full adder, goes once neither is read
  set outputs {}
  set inputs {}
  foreach pin [$inst getITerms] {
    set other [$pin getNet]
    if {$other eq "NULL"} {
      continue
    }
    if {[$pin isOutputSignal]} {
      if {![unread $other]} {
        return
      }
      lappend outputs $other
    } elseif {[$pin isInputSignal]} {
      lappend inputs [$other getName]
    }
  }
  odb::dbInst_destroy $inst
  foreach output $outputs {
    dict unset ::touched [$output getName]
    odb::dbNet_destroy $output
  }
  incr ::removed_cells
  foreach name [lsort -unique $inputs] {
    dict set ::touched $name 1
    sweep [$::block findNet $name]
  }
}
set removed_cells 0
foreach name $released {
  sweep [$block findNet $name]
}

# registers that the patch drops leave their chain, which closes over them
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the layout"
  }
  set output [$inst findITerm QN]
  set input [$inst findITerm SI]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set net [$output getNet]
    set link [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $inst} {
        continue
      }
      set master [[[$pin getInst] getMaster] getName]
      if {!([string match SDF* $master] && [[$pin getMTerm] getName] eq "SI") && ![regexp {^(BUF|HB|INV)} $master]} {
        error "eco: register $name still drives [[$pin getInst] getName]"
      }
      attach $pin $link
    }
    foreach port [$net getBTerms] {
      attach $port $link
    }
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![$pin isOutputSignal] && [[$pin getNet] getSigType] ni {POWER GROUND}} {
      lappend released [[attach $pin NULL] getName]
    }
  }
  odb::dbInst_destroy $inst
  incr removed_cells
}
foreach name $released {
  sweep [$block findNet $name]
}

puts "eco: $removed_cells cells removed"

# new cells where their logic is: at the mean of the placed cells and pins that they connect to
proc neighbours {inst} {
  set points {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
        lappend points [$cell getLocation]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}
set unplaced $added_cells
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set points [neighbours $inst]
    if {![llength $points]} {
      lappend left $inst
      continue
    }
    set x [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points]}]
    set y [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "eco: [llength $left] new cells connect to nothing placed"
  }
  set unplaced $left
}

# Nets that reach across the block, such as enables and resets, pull a new cell to the middle of the die,
# so a few rounds move each new cell to the mean of its neighbours on nets of at most 16 pins, new cells
# included, which draws each cone together next to the frozen cells that it feeds.
proc local_points {inst} {
  set points {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 16} {
      continue
    }
    foreach other $pins {
      set cell [$other getInst]
      if {$cell ne $inst} {
        lappend points [$cell getLocation]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added_cells {
    set points [local_points $inst]
    if {[llength $points]} {
      set x [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points]}]
      set y [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points]}]
      $inst setLocation $x $y
    }
  }
}

# nearest frozen register of a kind
proc nearest_register {inst test} {
  lassign [$inst getLocation] x y
  set keyed {}
  foreach other $::frozen_registers {
    lassign [$other getLocation] ox oy
    lappend keyed [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  foreach item [lsort -integer -index 0 $keyed] {
    if {[{*}$test [lindex $item 1]]} {
      return [lindex $item 1]
    }
  }
  return NULL
}
set frozen_registers {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"
      && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend frozen_registers $inst
  }
}

# the clock gate or port behind a clock pin
proc clock_origin {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$driver getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Each new register goes on the clock leaf of its nearest frozen register of the same clock, and on that
# one's scan enable. A leaf takes at most four new registers, because a few hundred on the leaves next to
# one unit slowed them by 50 ps and lifted the core skew from 39 to 65 ps.
set leaf_added [dict create]
proc same_origin {origin other} {
  set net [[$other findITerm CLK] getNet]
  if {[dict exists $::leaf_added [$net getName]] && [dict get $::leaf_added [$net getName]] >= 4} {
    return 0
  }
  expr {[clock_origin [$other findITerm CLK]] eq $origin}
}
proc is_scan_flop {other} {
  string match SDF* [[$other getMaster] getName]
}

# Of the leaves of the twelve nearest such registers, a new register takes the one whose clock arrives
# closest to the mean arrival at the frozen registers that launch into it: on the nearest leaf alone, new
# registers of the count unit were clocked up to 43 ps before the registers that feed them, and their paths
# missed setup by up to 9 ps.
proc nearest_registers {inst test count} {
  lassign [$inst getLocation] x y
  set keyed {}
  foreach other $::frozen_registers {
    lassign [$other getLocation] ox oy
    lappend keyed [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set found {}
  foreach item [lsort -integer -index 0 $keyed] {
    if {[{*}$test [lindex $item 1]]} {
      lappend found [lindex $item 1]
      if {[llength $found] >= $count} {
        break
      }
    }
  }
  return $found
}
proc clock_arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}
proc launch_arrival {inst} {
  set arrivals {}
  set seen [dict create]
  set stack {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni {CLK SE SI} && [$pin getNet] ne "NULL"} {
      lappend stack [$pin getNet]
    }
  }
  while {[llength $stack] && [dict size $seen] < 5000} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMaster] getType] eq "BLOCK"} {
      continue
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      if {[dict exists $::frozen_cells [$driver getName]]} {
        lappend arrivals [clock_arrival $driver]
      }
      continue
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend stack [$pin getNet]
      }
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
proc choose_leaf {inst kind name} {
  set candidates [nearest_registers $inst [list same_origin [list $kind $name]] 12]
  if {![llength $candidates]} {
    error "eco: no frozen register on $kind $name for [$inst getName]"
  }
  set neighbour [lindex $candidates 0]
  set target [launch_arrival $inst]
  if {$target ne ""} {
    set best ""
    foreach other $candidates {
      set gap [expr {abs([clock_arrival $other] - $target)}]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set neighbour $other
      }
    }
  }
  return $neighbour
}
estimate_parasitics -placement
foreach item $added_registers {
  lassign $item inst clock
  lassign $clock kind name inverted
  if {$inverted} {
    error "eco: [$inst getName] is clocked through an inverter, which the patch cannot follow"
  }
  set neighbour [choose_leaf $inst $kind $name]
  attach [$inst findITerm CLK] [[$neighbour findITerm CLK] getNet]
  dict incr leaf_added [[[$neighbour findITerm CLK] getNet] getName]
  puts "eco: [$inst getName] on clock net [[[$neighbour findITerm CLK] getNet] getName] of [$neighbour getName]"
}

# The scan enables of new flops: groups of at most 16 flops within 20 um, each behind a buffer of its own,
# whose input taps the scan-enable net of the nearest frozen scan flop, one buffer to a frozen net. Put on the
# frozen nets directly, new flops had taken 131 scan-enable pins over the slew limit.
set enable_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]
set enable_tapped [dict create]
proc untapped_scan_flop {other} {
  expr {[is_scan_flop $other] && ![dict exists $::enable_tapped [[[$other findITerm SE] getNet] getName]]}
}
set enable_free {}
foreach item $added_registers {
  if {[[lindex $item 0] findITerm SE] ne "NULL"} {
    lappend enable_free [lindex $item 0]
  }
}
set enable_buffers 0
while {[llength $enable_free]} {
  lassign [[lindex $enable_free 0] getLocation] sx sy
  set keyed {}
  foreach inst $enable_free {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {abs($x - $sx) + abs($y - $sy)}] $inst]
  }
  set group {}
  foreach item [lsort -integer -index 0 $keyed] {
    if {[llength $group] >= 16 || [lindex $item 0] > 20 * $dbu} {
      break
    }
    lappend group [lindex $item 1]
  }
  set enable_free [lmap inst $enable_free {if {$inst in $group} continue; set inst}]
  set x [expr {([tcl::mathop::+ {*}[lmap inst $group {lindex [$inst getLocation] 0}]]) / [llength $group]}]
  set y [expr {([tcl::mathop::+ {*}[lmap inst $group {lindex [$inst getLocation] 1}]]) / [llength $group]}]
  set buffer [odb::dbInst_create $block $enable_master [unique_name Inst scan_enable_buffer]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added_cells $buffer
  set tap [nearest_register $buffer untapped_scan_flop]
  if {$tap eq "NULL"} {
    error "eco: no frozen scan-enable net left for the buffer at $x $y"
  }
  set tap_net [[$tap findITerm SE] getNet]
  dict set enable_tapped [$tap_net getName] 1
  attach [$buffer findITerm A] $tap_net
  set enable_net [output_net [$buffer findITerm Y] scan_enable]
  foreach inst $group {
    attach [$inst findITerm SE] $enable_net
  }
  incr enable_buffers
}
puts "eco: $enable_buffers scan-enable buffers for the new flops"

# a frozen register whose clock the patch changes goes to a leaf of its new clock in the same way
set reclocked {}
foreach {name clock} $eco_clock_changes {
  set inst [$block findInst $name]
  lassign $clock kind origin inverted
  set neighbour [nearest_register $inst [list same_origin [list $kind $origin]]]
  if {$inverted || $neighbour eq "NULL"} {
    error "eco: no clock leaf of $kind $origin for $name"
  }
  attach [$inst findITerm CLK] [[$neighbour findITerm CLK] getNet]
  lappend reclocked $name
}

# each new scan flop into the chain of its nearest rising-edge scan flop of the same chain clock, after it,
# or ahead of it where that one ends its chain; falling-edge flops keep the ends of their chains
proc chain_root {iterm} {
  lindex [clock_source $iterm] 0
}
# The chains are kept within 4% of the shortest of their clock: a new flop joins the chain of its nearest flop
# among those chains that are still shorter than that. Stitched into the chain of their nearest flop alone,
# 180 new flops had gone into one chain, 5.4% longer than the others; held within 16 flops of the shortest,
# they went into chains far from the count unit, whose long scan wires on the frozen flops' outputs and the
# rerouted nets around them took 8 ps from frozen paths of the count unit.
proc chain_members {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[llength [set next [next_scan_inputs $net]]] == 1} {
    lappend members [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return $members
}
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set members [chain_members $chain]
  foreach member $members {
    dict set chain_of [$member getName] $chain
  }
  dict set chain_length $chain [llength $members]
}
proc chain_bound {root} {
  set lengths {}
  dict for {chain length} $::chain_length {
    if {[lindex $::scan_chain_clocks $chain] eq $root} {
      lappend lengths $length
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  expr {$shortest + int(0.04 * $shortest)}
}
proc chained_rising {root bound other} {
  expr {[string match SDFH* [[$other getMaster] getName]] && [[$other findITerm SI] getNet] ne "NULL"
    && [chain_root [$other findITerm CLK]] eq $root && [dict exists $::chain_of [$other getName]]
    && [dict get $::chain_length [dict get $::chain_of [$other getName]]] < $bound}
}
set stitched 0
foreach item $added_registers {
  set inst [lindex $item 0]
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set root [chain_root [$inst findITerm CLK]]
  if {$root ni $scan_chain_clocks} {
    error "eco: [$inst getName] is clocked by $root, which has no scan chain"
  }
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] takes the falling edge and belongs at the end of a chain, which the patch stage does not stitch"
  }
  set before [nearest_register $inst [list chained_rising $root [chain_bound $root]]]
  if {$before eq "NULL"} {
    error "eco: no chain of $root for [$inst getName]"
  }
  dict incr chain_length [dict get $chain_of [$before getName]]
  set output [output_net [$inst findITerm QN] [$inst getName]_QN]
  set next [next_scan_inputs [[$before findITerm QN] getNet]]
  if {[llength $next] == 1} {
    set pin [[lindex $next 0] findITerm SI]
    attach [$inst findITerm SI] [$pin getNet]
    attach $pin $output
  } else {
    set pin [$before findITerm SI]
    attach [$inst findITerm SI] [$pin getNet]
    attach $pin $output
  }
  incr stitched
}
puts "eco: $stitched new scan flops stitched"

# only the new cells move
proc legalize {} {
  detailed_placement
  check_placement -verbose
}
legalize
estimate_parasitics -placement

# the wires of every net whose pins changed go; the router lays them again
proc destroy_wires {} {
  set count 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "eco: wires of [destroy_wires] changed nets destroyed"
global_route -end_incremental -congestion_report_file $build_dir/3_patch_congestion.rpt
estimate_parasitics -global_routing
timing_summary 3_patch_before_repair

# repair on the global routes. The frozen cells are held, so that only new cells are sized and only their nets
# and those of the changed pins take buffers. Hold is repaired where it misses; the flow's margin is asked only
# of the new cones' own ends, since frozen ends that the sign-off passed stand below it in this view.
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set eco_pins {}
foreach {kind target pin net} $eco_endpoints {
  if {$kind eq "pin"} {
    lappend eco_pins "$target/$pin"
  }
}
foreach item $added_registers {
  set inst [lindex $item 0]
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni {CLK SE}} {
      lappend eco_pins [$inst getName]/[[$pin getMTerm] getName]
    }
  }
  foreach flop [next_scan_inputs [[$inst findITerm QN] getNet]] {
    lappend eco_pins [$flop getName]/SI
  }
}
proc pad_hold {pins margin} {
  set wanted [dict create]
  foreach pin $pins {
    dict set wanted $pin 1
  }
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    set padded 0
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 20000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $wanted $name]} {
        continue
      }
      lassign [[[$::block findITerm $name] getInst] getLocation] x y
      insert_buffer -buffer_cell $::eco_hold_cell -load_pins [list [get_property $path endpoint]] -buffer_name eco_hold \
        -net_name eco_hold -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
      incr padded
    }
    incr count $padded
    if {!$padded} {
      break
    }
  }
  return $count
}
set eco_hold_cell HB1xp67_ASAP7_75t_R

# The new cones are repaired for 10 ps more than the frozen flow asks: on the first ECO layout with the proved
# nets, the extracted wires took the new cones' worst slack from -1.5 ps on these global routes to -9.4 ps.
# The tool's own settings for the repair are in its hook.
# The frozen cells' inputs keep their frozen drivers. The repair is free to buffer a frozen net for the new
# loads on it, but it had also put two buffers between a frozen flop and its frozen loads, and the frozen path
# through them missed setup by 2.5 ps after routing; held from the start, the frozen nets left the new
# counters' wide fan-out on frozen flops and the repair at -892 ps. So after the first repair each frozen
# input that it moved goes back to its net, the buffers left without loads are swept, and a second repair
# with the frozen nets held mends the new cones alone.
proc frozen_inputs {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::frozen_cells [$inst getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || ![$pin isInputSignal] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set driver [driver_of $net]
      if {($driver ne "NULL" && [dict exists $::frozen_cells [$driver getName]]) || [llength [$net getBTerms]]} {
        dict set found [list [$inst getName] [[$pin getMTerm] getName]] [$net getName]
      }
    }
  }
  return $found
}
proc restore_frozen_inputs {inputs} {
  set restored 0
  set released {}
  dict for {key name} $inputs {
    lassign $key inst_name pin_name
    set pin [[$::block findInst $inst_name] findITerm $pin_name]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq $name} {
      continue
    }
    set frozen_net [$::block findNet $name]
    if {$frozen_net eq "NULL"} {
      error "eco: frozen net $name of $inst_name/$pin_name is gone after the repair"
    }
    set inst [$pin getInst]
    $inst setDoNotTouch 0
    set old [attach $pin $frozen_net]
    $inst setDoNotTouch 1
    if {$old ne "NULL"} {
      lappend released [$old getName]
    }
    incr restored
  }
  foreach name [lsort -unique $released] {
    sweep [$::block findNet $name]
  }
  return $restored
}
proc hold_frozen_nets {on} {
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [driver_of $net]
    if {($driver ne "NULL" && [dict exists $::frozen_cells [$driver getName]]) || [llength [$net getBTerms]]} {
      $net setDoNotTouch $on
    }
  }
}
global_route -start_incremental
flow_hook eco_repair
set inputs [frozen_inputs]
repair_timing -setup -setup_margin [expr {$setup_margin + 10}] -skip_cell_moves
set removed_before $removed_cells
puts "eco: [restore_frozen_inputs $inputs] frozen inputs back on their frozen nets, [expr {$removed_cells - $removed_before}] buffers swept"
hold_frozen_nets 1
repair_timing -setup -setup_margin [expr {$setup_margin + 10}] -skip_cell_moves
hold_frozen_nets 0
set transmit_nets [get_nets [transmit_data_nets]]
set_dont_touch $transmit_nets
shift_hold_view on
# a margin just under zero, or the repair pads frozen ends that meet hold narrowly
repair_timing -hold -hold_margin -0.01 -skip_cell_moves
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
# The extracted hold of new ends came out up to 4 ps below this view's, so they are padded to twice the
# flow's margin.
puts "eco: [pad_hold $eco_pins [expr {2 * $hold_margin}]] delay cells at ends of the new cones"
shift_hold_view off
unset_dont_touch $transmit_nets
legalize
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]]} {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$pin getNet] getName] 1
      }
    }
  }
}
puts "eco: wires of [destroy_wires] nets changed by the repair destroyed"
global_route -end_incremental -congestion_report_file $build_dir/3_patch_congestion_after.rpt
estimate_parasitics -global_routing
timing_summary 3_patch

# frozen cells back to their own status; none may have moved or changed size
set moved 0
dict for {name start} $frozen_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $start master location status
  $inst setPlacementStatus $status
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    puts "eco: frozen cell $name moved or resized"
    incr moved
  }
}
if {$moved} {
  error "eco: $moved frozen cells moved or resized"
}

global_connect
save_stage 3_patch
write_verilog $build_dir/3_patch.v

# what the patch changed, and the chains as they now run
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]]} {
    incr added
  }
}
set removed [expr {[dict size $frozen_cells] - ([llength [$block getInsts]] - $added)}]
set routed 0
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    incr routed
  }
}
set out [open $build_dir/3_patch.changes w]
foreach name [dict keys $frozen_cells] {
  if {[$block findInst $name] eq "NULL"} {
    puts $out "removed $name"
  }
}
set registers [dict create]
foreach item $added_registers {
  puts $out "register [[lindex $item 0] getName]"
  dict set registers [[lindex $item 0] getName] 1
}
foreach name $reclocked {
  puts $out "clocked $name"
}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]] && ![dict exists $registers [$inst getName]]} {
    puts $out "added [$inst getName]"
  }
}
close $out

set out [open $build_dir/3_patch.rpt w]
puts $out "cells_added $added"
puts $out "cells_removed $removed"
puts $out "registers_added [expr {[llength $eco_added] / 4}]"
puts $out "registers_removed [llength $eco_removed]"
puts $out "pins_changed [expr {[llength $eco_endpoints] / 4}]"
puts $out "nets_reused $reused"
puts $out "nets_touched $routed"
close $out

set report [open $build_dir/scan_chains.rpt w]
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set members [chain_members $chain]
  puts $report "chain $chain [lindex $scan_chain_clocks $chain] [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
