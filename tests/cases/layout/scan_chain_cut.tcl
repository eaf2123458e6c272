# one scan flop in the middle of a chain loses its scan input
source [file join [file dirname [info script]] views.tcl]
set seen 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [incr seen] == 1000} {
    [$inst findITerm SI] disconnect
    break
  }
}
write_def $::env(CASE_OUT)
