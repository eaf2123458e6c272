# macro bands: transmit along the north edge, receive along the south edge
set tech [[ord::get_db] getTech]

proc macros_of {master prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${prefix}*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc to_dbu {value} {
  expr {int(round($value * $::dbu))}
}

# the shift, in the direction given, that puts a coordinate on a track pattern
proc to_track {value origin step direction} {
  set offset [expr {($value - $origin) % $step}]
  if {$offset == 0} {
    return 0
  }
  expr {$direction > 0 ? $step - $offset : -$offset}
}

# lower left corner at x y after turning, then moved by less than a track into the core so that the pins sit
# on M4 tracks; across the tracks they stay as placed, since a via dropped onto a pin this close to its
# neighbours breaks spacing inside the macro, and the router leaves each pin on M4 instead
proc put_macro {name x y orient} {
  set inst [$::block findInst $name]
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  set pin ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] || [$term isOutputSignal]} {
      set pin [$term getBBox]
      break
    }
  }
  lassign [[$::block findTrackGrid [$::tech findLayer M4]] getGridPatternY 0] y_origin y_count y_step
  set toward_y [expr {$orient in {MX R180} ? -1 : 1}]
  set dy [to_track [expr {([$pin yMin] + [$pin yMax]) / 2}] $y_origin $y_step $toward_y]
  lassign [$inst getLocation] lx ly
  $inst setLocation $lx [expr {$ly + $dy}]
  $inst setPlacementStatus FIRM
}

proc mouth_blockage {x0 x1 y0 y1} {
  set blockage [odb::dbBlockage_create $::block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $blockage setSoft
}

proc macro_size {master} {
  set m [[ord::get_db] findMaster $master]
  list [expr {double([$m getWidth]) / $::dbu}] [expr {double([$m getHeight]) / $::dbu}]
}

lassign [macro_size fakeram7_256x34] bank_macro_width bank_macro_height
lassign [macro_size fakeram_256x128] page_width page_height
lassign [macro_size fakeregfile_128x64] state_width state_height
set band_height [expr {2 * $bank_macro_height + $bank_gap}]

# pins of every macro face a channel or the logic; the clock pin sits at the end nearer the middle band
foreach {band buffer pages state edge} {
  north u_tx_buffer u_map u_map north
  south u_rx_buffer u_dmp u_dmp south
} {
  if {$edge eq "north"} {
    set east_pins R180
    set west_pins MX
  } else {
    set east_pins MY
    set west_pins R0
  }

  # banks: two macros facing one channel, two banks to a stack, two stacks
  set bank_macros [macros_of fakeram7_256x34 $buffer]
  if {[llength $bank_macros] != 8} {
    error "$buffer has [llength $bank_macros] fakeram7_256x34, not 8"
  }
  for {set bank 0} {$bank < 4} {incr bank} {
    set stack [expr {$bank / 2}]
    set level [expr {$bank % 2}]
    set x [expr {$core_x0 + $west_strip + $stack * $bank_width}]
    if {$edge eq "north"} {
      set y [expr {$core_y1 - ($level + 1) * $bank_macro_height - $level * $bank_gap}]
    } else {
      set y [expr {$core_y0 + $level * ($bank_macro_height + $bank_gap)}]
    }
    put_macro [lindex $bank_macros [expr {2 * $bank}]] $x $y $east_pins
    put_macro [lindex $bank_macros [expr {2 * $bank + 1}]] [expr {$x + $bank_width - $bank_macro_width}] $y $west_pins
  }

  # calendar pages: active and standby facing one channel
  set page_macros [macros_of fakeram_256x128 $pages]
  if {[llength $page_macros] != 2} {
    error "$pages has [llength $page_macros] fakeram_256x128, not 2"
  }
  set x [expr {$core_x0 + $west_strip + 2 * $bank_width}]
  set y [expr {$edge eq "north" ? $core_y1 - $page_height : $core_y0}]
  put_macro [lindex $page_macros 0] $x $y $east_pins
  put_macro [lindex $page_macros 1] [expr {$x + $calendar_width - $page_width}] $y $west_pins

  # channel state, pins toward the open logic to the east
  set state_macros [macros_of fakeregfile_128x64 $state]
  if {[llength $state_macros] != 1} {
    error "$state has [llength $state_macros] fakeregfile_128x64, not 1"
  }
  set x [expr {$core_x0 + $west_strip + 2 * $bank_width + $calendar_width}]
  set y [expr {$edge eq "north" ? $core_y1 - $state_height : $core_y0}]
  put_macro [lindex $state_macros 0] $x $y $east_pins

  # soft blockages at the mouths of the three channels keep their exits free of logic
  set mouth [expr {$edge eq "north" ? $core_y1 - $band_height : $core_y0 + $band_height}]
  if {$edge eq "north"} {
    set mouth_y0 $mouth
    set mouth_y1 [expr {$mouth + $channel_mouth_depth}]
  } else {
    set mouth_y0 [expr {$mouth - $channel_mouth_depth}]
    set mouth_y1 $mouth
  }
  for {set stack 0} {$stack < 2} {incr stack} {
    set x [expr {$core_x0 + $west_strip + $stack * $bank_width}]
    mouth_blockage [expr {$x + $bank_macro_width}] [expr {$x + $bank_width - $bank_macro_width}] $mouth_y0 $mouth_y1
  }
  set x [expr {$core_x0 + $west_strip + 2 * $bank_width}]
  mouth_blockage [expr {$x + $page_width}] [expr {$x + $calendar_width - $page_width}] $mouth_y0 $mouth_y1
}

set band_end [expr {$core_x0 + $west_strip + 2 * $bank_width + $calendar_width + $state_width}]
if {$band_end > $core_x1} {
  error "macro bands end at [format %.2f $band_end] um, beyond the core's east edge"
}
