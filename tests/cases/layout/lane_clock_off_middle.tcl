# receive lane 1's clock pin traded with its first data pin
source [file join [file dirname [info script]] views.tcl]
set clock [lindex [[$block findBTerm rx_lane1_clk] getBPins] 0]
set data [lindex [[$block findBTerm "rx_lane1_data\[0\]"] getBPins] 0]
set clock_box [lindex [$clock getBoxes] 0]
set data_box [lindex [$data getBoxes] 0]
set clock_y [$clock_box yMin]
set data_y [$data_box yMin]
set layer [$clock_box getTechLayer]
set x0 [$clock_box xMin]
set x1 [$clock_box xMax]
set height [expr {[$clock_box yMax] - $clock_y}]
odb::dbBox_destroy $clock_box
odb::dbBox_destroy $data_box
odb::dbBox_create $clock $layer $x0 $data_y $x1 [expr {$data_y + $height}]
odb::dbBox_create $data $layer $x0 $clock_y $x1 [expr {$clock_y + $height}]
write_def $::env(CASE_OUT)
