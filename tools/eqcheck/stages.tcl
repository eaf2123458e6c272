# the flow's synthesis script as it stands, with its inner stages kept as hints
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize -stages $::env(STAGES_DIR) {*}$args
}
source [file join [file dirname [info script]] .. synth.tcl]
