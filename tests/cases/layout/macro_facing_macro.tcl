# the left macro of the third transmit bank turned so that its pins face the first stack
source [file join [file dirname [info script]] views.tcl]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34" && [string match u_tx_buffer* [$inst getName]]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set inst [$block findInst [lindex $banks 4]]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_def $::env(CASE_OUT)
