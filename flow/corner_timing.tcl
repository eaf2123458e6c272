set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(FLOW_BUILD)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $flow_dir/settings.tcl
source $flow_dir/corner.tcl
set_thread_count $flow_threads

set corner $::env(TIMING_CORNER)
read_corner_libraries $corner

# the ECO stage's layout unless another is named
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "5_eco"}]
set report [expr {[info exists ::env(TIMING_REPORT)] ? $::env(TIMING_REPORT) : "5_route"}]
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef $build_dir/$stage.spef

set name [string tolower $corner]
set out [open $build_dir/${report}_$name.timing w]
puts $out [format "setup_wns_%s %.1f" $name [worst_slack -max]]
puts $out [format "setup_tns_%s %.1f" $name [total_negative_slack -max]]
puts $out [format "hold_wns_%s %.1f" $name [worst_slack -min]]
puts $out [format "hold_tns_%s %.1f" $name [total_negative_slack -min]]
close $out
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/${report}_$name.hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/${report}_$name.setup.rpt
