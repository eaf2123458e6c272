# chains again after the tree, leaf by leaf; each chain keeps its clock, its ports and its length

source $project_dir/constraints/scan_chains.tcl

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the pin that carries a chain to its scan_out port: the input of the buffers that serve the port alone
proc scan_out_pin {bterm} {
  set net [$bterm getNet]
  set pin $bterm
  while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

# buffers left without loads once their scan input has gone
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [driver_of $net]
  if {$inst eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return
  }
  set upstream [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$upstream ne "NULL"} {
    drop_unloaded $upstream
  }
}

# north to south in strips, each strip run the other way; a leaf sits where its flops' centre is
proc leaf_order {flops strip} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {leaf group} $members {
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign [scan_center $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set row [expr {-($y / $strip)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $group]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# within a leaf, from the flop nearest the last one placed, always to the nearest left
proc walk_leaf {group x y} {
  set ordered {}
  while {[llength $group]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $group {
      lassign [scan_center $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $group $best]
    set group [lreplace $group $best $best]
    lappend ordered $flop
    lassign [scan_center $flop] x y
  }
  return $ordered
}

proc port_distance {inst bterm} {
  lassign [scan_center $inst] x y
  set box [$bterm getBBox]
  expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}
}

proc leaf_changes {flops} {
  set count 0
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    incr count [expr {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]}]
  }
  return $count
}

# chains as placement stitched them
set chain_count [llength $scan_chain_clocks]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  set members {}
  while {[llength [set next [next_scan_inputs $net]]] == 1} {
    set flop [lindex $next 0]
    if {$flop in $members} {
      error "scan reorder: chain $chain meets [$flop getName] twice"
    }
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $next] > 1 || ![llength $members]} {
    error "scan reorder: chain $chain forks or is empty at [$net getName]"
  }
  set chain_flops($chain) $members
  set chain_head($chain) [[[lindex $members 0] findITerm SI] getNet]
  set chain_tail($chain) [scan_out_pin $scan_out]
}

set strip_dbu [expr {int($scan_strip_height * $dbu)}]
set report [open $build_dir/scan_chains.rpt w]
foreach clock [lsort -unique $scan_chain_clocks] {
  set chains [lsearch -all $scan_chain_clocks $clock]

  # falling-edge flops stay at the end of their chain, where each is the lockup stage
  set rising {}
  set before 0
  foreach chain $chains {
    set falling [lsearch -all -glob [lmap flop $chain_flops($chain) {[$flop getMaster] getName}] SDFL*]
    set first_falling [expr {[llength $falling] ? [lindex $falling 0] : [llength $chain_flops($chain)]}]
    if {[llength $falling] && [lindex $falling end] - $first_falling + 1 != [llength $falling]} {
      error "scan reorder: chain $chain has a falling-edge flop ahead of a rising one"
    }
    set chain_tail_flops($chain) [lrange $chain_flops($chain) $first_falling end]
    set chain_rising($chain) $first_falling
    lappend rising {*}[lrange $chain_flops($chain) 0 [expr {$first_falling - 1}]]
    incr before [leaf_changes $chain_flops($chain)]
  }

  set ordered {}
  lassign [scan_center [lindex $rising 0]] x y
  foreach group [leaf_order $rising $strip_dbu] {
    lappend ordered {*}[set walked [walk_leaf $group $x $y]]
    lassign [scan_center [lindex $walked end]] x y
  }

  # each chain takes as many rising flops as it had, and its own falling tail
  set start 0
  set after 0
  foreach chain $chains {
    set members [lrange $ordered $start [expr {$start + $chain_rising($chain) - 1}]]
    incr start $chain_rising($chain)
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {![llength $chain_tail_flops($chain)] && [port_distance [lindex $members end] $scan_in] < [port_distance [lindex $members 0] $scan_in]} {
      set members [lreverse $members]
    }
    lappend members {*}$chain_tail_flops($chain)
    incr after [leaf_changes $members]
    set chain_flops($chain) $members
  }

  # every scan input comes off before any goes on, since one chain's old net can be another's head
  set released {}
  foreach chain $chains {
    foreach flop $chain_flops($chain) {
      set pin [$flop findITerm SI]
      lappend released [[$pin getNet] getName]
      $pin disconnect
    }
  }
  foreach chain $chains {
    set members $chain_flops($chain)
    set net $chain_head($chain)
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    set tail_pin $chain_tail($chain)
    $tail_pin disconnect
    $tail_pin connect $net
    puts $report "chain $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
  foreach name [lsort -unique $released] {
    set old [$block findNet $name]
    if {$old ne "NULL"} {
      drop_unloaded $old
    }
  }
  puts "scan reorder: $clock, [llength $chains] chains, links between leaves $before before, $after after"
}
close $report
