# west edge in the neighbor's order, east edge for ring, core and test

proc bits {name first last} {
  set names {}
  if {$first <= $last} {
    for {set i $first} {$i <= $last} {incr i} { lappend names "$name\[$i\]" }
  } else {
    for {set i $first} {$i >= $last} {incr i -1} { lappend names "$name\[$i\]" }
  }
  return $names
}

# a quarter of a 66-bit client bus
proc quarter {name quadrant} {
  set first [expr {66 * $quadrant / 4}]
  set last [expr {66 * ($quadrant + 1) / 4 - 1}]
  bits $name $first $last
}

# a lane's 33 data pins with its clock in the middle
proc lane {data clock} {
  concat [bits $data 0 16] [list $clock] [bits $data 17 32]
}

set west {}
foreach quadrant {0 1 2 3} {
  if {$quadrant == 2} {
    lappend west {*}[bits client_in_chan0 0 6] {*}[bits client_in_chan1 0 6] {*}[bits client_in_valid 0 1]
    lappend west client_in_ready tx_line_clk
    lappend west {*}[bits client_out_valid 0 1] {*}[bits client_out_chan0 0 6] {*}[bits client_out_chan1 0 6]
  }
  lappend west {*}[quarter client_in_data0 $quadrant] {*}[quarter client_in_data1 $quadrant]
  lappend west {*}[lane rx_lane${quadrant}_data rx_lane${quadrant}_clk]
  lappend west {*}[lane tx_lane${quadrant}_data tx_lane${quadrant}_clk]
  lappend west {*}[quarter client_out_data0 $quadrant] {*}[quarter client_out_data1 $quadrant]
}

set east_north {scan_en scan_mode}
set east_south {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 8} {
    lappend east_north "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend east_south "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set east_middle [concat [bits ring_in 7 0] {ring_rst_n core_rst_n rx_rst_n core_clk tx_rst_n ring_clk} [bits ring_out 0 7]]

# every port is placed, and exactly once
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set placed [concat $west $east_north $east_middle $east_south]
if {[lsort $ports] ne [lsort $placed]} {
  error "pin lists differ from the ports: [llength $ports] ports, [llength $placed] placed"
}

proc place_column {names x y_top y_bottom} {
  set count [llength $names]
  set pitch [expr {($y_top - $y_bottom) / $count}]
  set y [expr {$y_top - $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

set die_x1 [expr {$core_x1 + $margin_x}]
place_column $west 0 $core_y1 $core_y0

set middle [expr {($core_y0 + $core_y1) / 2}]
set half [expr {[llength $east_middle] * $east_group_pitch / 2}]
place_column $east_north $die_x1 $core_y1 [expr {$middle + $half + 2}]
place_column $east_middle $die_x1 [expr {$middle + $half}] [expr {$middle - $half}]
place_column $east_south $die_x1 [expr {$middle - $half - 2}] $core_y0
