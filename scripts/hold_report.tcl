# hold_report.tcl, in an OpenROAD session: where a layout's hold cells sit, in one mode at one corner
#   HOLD_DEF the layout, HOLD_SPEF its parasitics (else estimated), HOLD_MODE func or shift, HOLD_CORNER ss or ff,
#   HOLD_OUT the folder for the report and the per-group lines that later sessions merge
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $project_dir/flow/settings.tcl
source $project_dir/flow/corner.tcl
source $project_dir/flow/nets.tcl
source $project_dir/constraints/scan_chains.tcl
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set tag [dict get {ss SS ff FF} $corner]
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
set_thread_count $flow_threads

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_corner_libraries $tag
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $project_dir/constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}

# hold cells are the repair's hold<n> and the route ECO's eco_hold<n>
proc is_hold {inst} {
  regexp {^(hold|eco_hold)[0-9]*$} [$inst getName]
}

# the input port behind a net, through plain buffers and inverters
proc input_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the output ports ahead of a net, through plain buffers and inverters
proc output_ports {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![is_hold $inst]} {
      lappend found {*}[output_ports [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc sta_pin {iterm} {
  sta::db_to_sta_pin $iterm
}

proc early_arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_min]
  expr {$value eq "" || abs($value) > 1e20 ? "" : $value}
}

# groups: each run of hold cells from the first one behind an ordinary driver, with the pins it ends on
set groups {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set driver [driver_of $input_net]
  if {$driver ne "NULL" && [is_hold $driver]} {
    continue
  }
  set members {}
  set sinks {}
  set ports {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    lappend members $cell
    set net [[$cell findITerm Y] getNet]
    lappend ports {*}[output_ports $net]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      if {[is_hold [$pin getInst]]} {
        lappend pending [$pin getInst]
      } else {
        lappend sinks $pin
      }
    }
  }
  lappend groups [list $inst $members $sinks $ports [input_port $input_net]]
}

# endpoint class, the first that fits: ports, macro pins, synchronizers and crossings, scan inputs, the rest
proc endpoint_class {sinks ports source} {
  if {[string match scan_in* $source]} {
    return "scan_in port"
  }
  if {[string match rx_lane* $source]} {
    return "rx lane port"
  }
  foreach port $ports {
    if {[string match scan_out* $port]} {
      return "scan_out port"
    }
    return "output port"
  }
  set classes {}
  foreach pin $sinks {
    set inst [$pin getInst]
    set name [[$pin getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend classes 1macro
    } elseif {[regexp $::sync_first_stage [$inst getName]]} {
      lappend classes 2sync
    } elseif {$name eq "SI"} {
      lappend classes 4si
    } else {
      set path [lindex [find_timing_paths -path_delay min -through [sta_pin $pin] -endpoint_path_count 1] 0]
      set launch [expr {$path eq "" ? "" : [get_property $path startpoint_clock]}]
      set capture [expr {$path eq "" ? "" : [get_property $path endpoint_clock]}]
      if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
        lappend classes 3cross
      } else {
        lappend classes 5func
      }
    }
  }
  if {![llength $classes]} {
    return "no load"
  }
  dict get {1macro "macro pin" 2sync synchronizer 3cross crossing 4si "scan SI" 5func "functional"} \
    [lindex [lsort $classes] 0]
}

# whether this view needs a group: the worst slack at its pins, less the delay of its cells
proc verdict {group} {
  lassign $group head members sinks
  set start [early_arrival [$head findITerm A]]
  set worst ""
  foreach pin $sinks {
    set slack [get_property [sta_pin $pin] slack_min]
    set arrival [early_arrival $pin]
    if {$slack eq "" || abs($slack) > 1e20 || $start eq "" || $arrival eq ""} {
      continue
    }
    set without [expr {$slack - ($arrival - $start)}]
    if {$worst eq "" || $without < $worst} {
      set worst $without
    }
  }
  if {$worst eq ""} {
    return [list untimed ""]
  }
  if {$worst < 0} {
    return [list needed $worst]
  }
  if {$worst < $::hold_margin} {
    return [list margin $worst]
  }
  return [list spare $worst]
}

set view "$mode/$corner"
set lines [open $out_dir/groups_${mode}_$corner.txt w]
set table [dict create]
set total 0
foreach group $groups {
  lassign $group head members sinks ports source
  set class [endpoint_class $sinks $ports $source]
  lassign [verdict $group] state without
  set count [llength $members]
  incr total $count
  dict incr table "$class|$state" $count
  dict incr table "$class|all" $count
  dict incr table "all|$state" $count
  dict incr table "all|all" $count
  puts $lines [list [$head getName] $count $class $state $without]
}
close $lines

set report [open $out_dir/hold_${mode}_$corner.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "hold cells in $view: $total in [llength $groups] groups"
say [format "%-14s %7s %7s %7s %7s %7s" class cells needed margin spare untimed]
foreach class {"scan SI" functional crossing synchronizer "macro pin" "scan_in port" "rx lane port" "scan_out port" "output port" "no load" all} {
  set row [lmap state {all needed margin spare untimed} {
    expr {[dict exists $table "$class|$state"] ? [dict get $table "$class|$state"] : 0}
  }]
  if {[lindex $row 0] || $class eq "all"} {
    say [format "%-14s %7d %7d %7d %7d %7d" $class {*}$row]
  }
}

# hold cells between a net and the next scan input
proc cells_ahead {net} {
  set count 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set ahead [cells_ahead [[$inst findITerm Y] getNet]]
      if {$ahead >= 0} {
        return [expr {$ahead + [is_hold $inst]}]
      }
    } elseif {![$pin isOutputSignal] && [[$pin getMTerm] getName] eq "SI"} {
      return 0
    }
  }
  return -1
}

proc clock_arrival {flop} {
  set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ? "fall" : "rise"}]
  set value [get_property [sta_pin [$flop findITerm CLK]] arrival_min_$edge]
  expr {$value eq "" || abs($value) > 1e20 ? 0.0 : $value}
}

# chains from scan_in to scan_out: leaves and clock arrivals of each launch and capture pair
say ""
say [format "%-5s %-13s %6s %6s %7s %8s %8s %8s %7s %7s" chain clock links leaves skew>0 skew>10 "max ps" "mean ps" "cells" "across"]
set sums [dict create links 0 leaves 0 late 0 later 0 cells 0 across 0]
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set links 0
  set leaves 0
  set late 0
  set later 0
  set worst 0.0
  set sum 0.0
  set cells 0
  set across 0
  while {[llength [set next [next_scan_inputs $net]]] == 1} {
    set flop [lindex $next 0]
    if {$previous ne ""} {
      set skew [expr {[clock_arrival $flop] - [clock_arrival $previous]}]
      set hold [cells_ahead $net]
      incr links
      set other [expr {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]}]
      incr leaves $other
      incr late [expr {$skew > 0}]
      incr later [expr {$skew > 10}]
      set worst [expr {max($worst, $skew)}]
      set sum [expr {$sum + $skew}]
      incr cells $hold
      if {$other} {
        incr across $hold
      }
    }
    set previous $flop
    set net [[$flop findITerm QN] getNet]
    if {$links > 100000} {
      break
    }
  }
  say [format "%-5d %-13s %6d %6d %7d %8d %8.1f %8.2f %7d %7d" $chain [lindex $scan_chain_clocks $chain] $links $leaves \
    $late $later $worst [expr {$links ? $sum / $links : 0}] $cells $across]
  foreach key {links leaves late later cells across} {
    dict incr sums $key [set $key]
  }
}
say [format "%-5s %-13s %6d %6d %7d %8d %8s %8s %7d %7d" all "" {*}[lmap key {links leaves late later} {dict get $sums $key}] \
  "" "" [dict get $sums cells] [dict get $sums across]]
say "links: launch and capture pairs; leaves: pairs on two leaf nets; skew: capture clock less launch clock, early arrivals"
say "cells: hold cells on the links; across: those on links between two leaves"

# views so far merged: the first view that needs each group, by class
set views {}
foreach file [lsort [glob -nocomplain $out_dir/groups_*.txt]] {
  regexp {groups_(\w+)_(\w+)\.txt$} $file -> file_mode file_corner
  lappend views $file_mode/$file_corner
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign $line name count class state
    set count_of($name) $count
    set class_of($name) $class
    if {$state eq "needed"} {
      lappend needed_by($name) $file_mode/$file_corner
    } elseif {$state eq "margin"} {
      lappend margin_by($name) $file_mode/$file_corner
    }
  }
  close $in
}
say ""
say "views merged: [join $views {, }]"
set merged [dict create]
foreach name [array names count_of] {
  if {[info exists needed_by($name)]} {
    set key "needed in [join $needed_by($name) { }]"
  } elseif {[info exists margin_by($name)]} {
    set key "margin only in [join $margin_by($name) { }]"
  } else {
    set key "needed in no view"
  }
  dict incr merged "$key|$class_of($name)" $count_of($name)
  dict incr merged "$key|all" $count_of($name)
}
foreach key [lsort [dict keys $merged *|all]] {
  set label [lindex [split $key |] 0]
  set parts {}
  foreach class {"scan SI" functional crossing synchronizer "macro pin" "scan_in port" "rx lane port" "scan_out port" "output port" "no load"} {
    if {[dict exists $merged "$label|$class"]} {
      lappend parts "$class [dict get $merged "$label|$class"]"
    }
  }
  say [format "%6d %s (%s)" [dict get $merged $key] $label [join $parts {, }]]
}
close $report
