# settings by stage; a stage reruns when the common file or its own changes
foreach stage {common floorplan place cts route final} {
  source [file join [file dirname [info script]] settings $stage.tcl]
}
