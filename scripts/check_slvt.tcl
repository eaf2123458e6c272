#!/usr/bin/env tclsh
# share of SLVT cells among the standard cells of a DEF, held to the leakage budget
lassign $argv def_file limit
if {$limit eq ""} {
  set limit 0.25
}

set counts [dict create R 0 L 0 SL 0]
set physical 0
set in_components 0
if {[catch {open $def_file} file]} {
  puts "FAIL $file"
  puts "slvt check: not run"
  exit 1
}
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    dict incr counts $flavor
  }
}
close $file

set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  puts "FAIL no standard cells in $def_file"
  puts "slvt check: 1 failure"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%), physical cells left out %d" \
  $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $share}] $physical]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.1f%% over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
  puts "slvt check: 1 failure"
  exit 1
}
puts "slvt check: pass"
