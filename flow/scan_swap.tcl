# flops to their scan twins; synchronizer first stages and flops with an asynchronous clear stay plain

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    continue
  }
  if {[regexp $sync_first_stage [$inst getName]]} {
    lappend plain [$inst getName]
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  # the twin has more pins, so the flop is made anew under its own name
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan swap: $swapped flops, [llength $plain] synchronizer first stages left plain"
