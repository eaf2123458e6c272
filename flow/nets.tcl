# the instance that drives a net
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# the flops whose scan input a net reaches, through buffers and inverters
proc next_scan_inputs {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend found {*}[next_scan_inputs [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# the clock port behind a clock pin, through buffers, inverters and clock gates, and whether a gate was passed
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      set gated 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc clock_root {iterm} {
  lindex [clock_source $iterm] 0
}
