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

read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef $build_dir/5_eco.spef

set name [string tolower $corner]
set out [open $build_dir/5_route_$name.timing w]
puts $out [format "setup_wns_%s %.1f" $name [worst_slack -max]]
puts $out [format "setup_tns_%s %.1f" $name [total_negative_slack -max]]
puts $out [format "hold_wns_%s %.1f" $name [worst_slack -min]]
puts $out [format "hold_tns_%s %.1f" $name [total_negative_slack -min]]
close $out
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/5_route_$name.hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/5_route_$name.setup.rpt
