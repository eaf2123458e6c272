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
