# every third standard cell changed to its SLVT twin
source [file join [file dirname [info script]] views.tcl]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavor] || [incr count] % 3} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
write_def $::env(CASE_OUT)
