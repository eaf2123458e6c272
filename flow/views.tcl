set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(FLOW_BUILD)]
set views_dir [file normalize $::env(VIEWS_DIR)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $flow_dir/settings.tcl
source $flow_dir/corner.tcl

set_thread_count $flow_threads
file mkdir $views_dir

# one corner a session: with several loaded, the fast model takes the slow corner's clock to output
set corner $::env(VIEWS_CORNER)
read_corner_libraries $corner

# the frozen flow's final stage, or another layout's (the ECO's) where one is named
set final_stage [expr {[info exists ::env(VIEWS_FINAL)] ? $::env(VIEWS_FINAL) : "6_final"}]
set final_spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "5_eco.spef"}]
read_db $build_dir/$final_stage.odb
set ::clock_tree_built 1

# layout views: abstract, netlists, gds and the constraints of both modes
if {$::env(VIEWS_PART) eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/fgm.lef

  # the mesh above the signal layers is the supply pins, so the chip may route between its straps there
  set top_level [string range [lindex [split $signal_layers -] 1] 1 end]
  set in [open $views_dir/fgm.lef]
  set lines [split [read $in] \n]
  close $in
  set out [open $views_dir/fgm.lef w]
  set in_obs 0
  set skip 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set skip [expr {[regexp {^M(\d+)$} $layer -> level] && $level > $top_level}]
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
      set skip 0
    }
    if {!$skip} {
      puts $out $line
    }
  }
  close $out

  write_verilog -remove_cells [concat $fill_cells $tap_cell] $views_dir/fgm.v
  write_verilog -include_pwr_gnd $views_dir/fgm_pg.v
  file copy -force $build_dir/$final_stage.gds $views_dir/fgm.gds

  # the constraints on the routed wires, each mode with a scene of its own so that mean arrivals follow its case analysis
  read_spef $build_dir/$final_spef
  set libraries {}
  foreach lib [get_libs *] {
    lappend libraries [get_name $lib]
  }
  foreach mode {func shift} {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libraries
    read_sdc -mode $mode $project_dir/constraints/$mode.sdc
    write_sdc -mode $mode -digits 4 $views_dir/fgm_$mode.sdc
  }
  exit
}

# the cuts have no resistance in the technology LEF; these are the platform's estimates, in ohms
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/fgm_$corner.spef
read_spef $views_dir/fgm_$corner.spef

# the model counts a port's driving cell into every arc from it, so its constraints leave them out
set model_sdc_dir $build_dir/views_sdc
file mkdir $model_sdc_dir
foreach file [glob $project_dir/constraints/*] {
  file copy -force $file $model_sdc_dir
}
set in [open $project_dir/constraints/func.sdc]
set text [read $in]
close $in
regsub -all -line {^set_driving_cell .*$} $text {} text
set out [open $model_sdc_dir/func.sdc w]
puts -nonewline $out $text
close $out
read_sdc $model_sdc_dir/func.sdc

write_timing_model -library_name fgm_$corner -cell_name fgm $views_dir/fgm_$corner.lib

# flat figures of a few port paths, against which the model is checked
set out [open $build_dir/views_$corner.timing w]
foreach lane {0 1 2 3} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -from [get_ports rx_lane${lane}_data*] -path_delay $delay] 0]
    puts $out [format "%s_slack rx_lane%d_data %.2f" $check $lane [get_property $path slack]]
  }
}
# an output's worst slack need not be its latest arrival, since pessimism removal differs from bit to bit
foreach bus {client_out_data0 client_out_data1} {
  foreach delay {max min} {
    set arrivals {}
    foreach path [find_timing_paths -to [get_ports $bus*] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
      lappend arrivals [get_property $path arrival]
    }
    puts $out [format "%s_arrival %s %.2f" $delay $bus [tcl::mathfunc::$delay {*}$arrivals]]
  }
}
close $out
