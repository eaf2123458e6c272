# one flop of chain 3 loses its scan input
source [file join [file dirname [info script]] views.tcl]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach pin [$net getITerms] {
  if {[[$pin getMTerm] getName] eq "SI"} {
    set flop [$pin getInst]
  }
}
set next [[$flop findITerm QN] getNet]
foreach pin [$next getITerms] {
  if {[[$pin getMTerm] getName] eq "SI"} {
    $pin disconnect
    break
  }
}
write_def $::env(CASE_OUT)
