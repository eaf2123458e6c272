# chains by location, one clock to a chain; constraints/scan_chains.tcl gives each chain's clock

source $project_dir/constraints/scan_chains.tcl

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# north to south in strips, each strip run in the opposite direction to the one before
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {-($y / $strip)}]
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  set flip 1
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -integer -index 1 [expr {$flip ? "-decreasing" : "-increasing"}] $members]
    lappend ordered {*}[lmap item $members {lindex $item 2}]
    set flip [expr {!$flip}]
  }
  return $ordered
}

proc distance {inst bterm} {
  lassign [location $inst] x y
  set box [$bterm getBBox]
  expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}
}

# drivers left without loads once a port moves, such as the ties that held the scan outputs low
proc drop_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } else {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  set upstream {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend upstream [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach other $upstream {
    drop_dangling $other
  }
}

set strip_dbu [expr {int($scan_strip_height * $dbu)}]

# scan flops of each chain clock
set flops_of [dict create]
set unchained 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root in $scan_chain_clocks} {
    dict lappend flops_of $root $inst
  } else {
    incr unchained
  }
}
if {$unchained} {
  error "$unchained scan flops have no chain clock"
}

set report [open $build_dir/scan_chains.rpt w]
foreach clock [lsort -unique $scan_chain_clocks] {
  set chains [lsearch -all $scan_chain_clocks $clock]
  if {![dict exists $flops_of $clock]} {
    error "no scan flop on $clock"
  }
  set flops [dict get $flops_of $clock]

  # falling-edge flops go last, so that each works as its chain's lockup stage
  set rising [lsearch -all -inline -not -glob [lmap f $flops {list [[$f getMaster] getName] $f}] SDFL*]
  set falling [lsearch -all -inline -glob [lmap f $flops {list [[$f getMaster] getName] $f}] SDFL*]
  set ordered [serpentine [lmap item $rising {lindex $item 1}] $strip_dbu]
  set tail [serpentine [lmap item $falling {lindex $item 1}] $strip_dbu]

  set count [llength $chains]
  set total [llength $ordered]
  for {set piece 0} {$piece < $count} {incr piece} {
    set chain [lindex $chains $piece]
    set first [expr {$piece * $total / $count}]
    set last [expr {($piece + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    if {$piece == $count - 1} {
      lappend members {*}$tail
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[distance [lindex $members end] $scan_in] < [distance [lindex $members 0] $scan_in] && ![llength $tail]} {
      set members [lreverse $members]
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
      drop_dangling $old
    }
    puts $report "chain $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}
close $report
