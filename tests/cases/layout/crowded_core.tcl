# cells added until the area left for cells is nearly full
source [file join [file dirname [info script]] views.tcl]
set filler [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
for {set i 0} {$i < 12000} {incr i} {
  odb::dbInst_create $block $filler crowd_$i
}
write_def $::env(CASE_OUT)
