# a chain of buffers in front of the clock pin of one receive lane 0 capture flop
source [file join [file dirname [info script]] views.tcl]
set net [[$block findBTerm "rx_lane0_data\[5\]"] getNet]
set flop NULL
while {$flop eq "NULL"} {
  set next NULL
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set flop $inst
    } elseif {![$pin isOutputSignal]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
set clock [$flop findITerm CLK]
set net [$clock getNet]
$clock disconnect
lassign [$flop getLocation] x y
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 8} {incr i} {
  set inst [odb::dbInst_create $block $buffer detour_$i]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block detour_net_$i]
  [$inst findITerm Y] connect $net
}
$clock connect $net
write_def $::env(CASE_OUT)
