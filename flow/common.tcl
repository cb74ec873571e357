# Common steps of the layout stages

source flow/settings.tcl
set results $::env(RESULTS_DIR)

# Read the cell and macro Liberty of the given corners
proc read_libraries {corners} {
  global lib_dir macro_masters corner_tags dont_use_cells
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {RVT LVT SLVT} {
      foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
        if {[string match *250407* $file]} continue
        read_liberty -corner $corner $file
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
  set_dont_use $dont_use_cells
}

# Read the functional constraints and the wire values
proc read_constraints {} {
  global platform_dir signal_layers clock_layers
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Free scan_en for the layout steps
# The layout times scan_en as a live input, so that repair buffers its net and
# hold repair sees the chain paths into the scan inputs. Its own paths are cut,
# because it is constant in both modes and would only draw repair into its tree.
proc release_scan_enable {} {
  global scan_en_port
  unset_case_analysis [get_ports $scan_en_port]
  set_false_path -from [get_ports $scan_en_port]
}

# Stop on any port, register or clock that the constraints leave untimed
proc check_constraints {report} {
  check_setup -verbose > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    puts $text
    error "constraints leave gaps, see $report"
  }
  puts "flow: constraints cover every port and register"
}

# Report worst setup and hold slack at each corner
proc report_corners {corners} {
  foreach corner $corners {
    puts "flow: worst paths at the $corner corner"
    report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end
  }
}

# Write the slack of every endpoint within 100 ps of failing, for the gap to sign-off
proc write_endpoint_slack {file_name} {
  set out [open $file_name w]
  foreach {check delay corners} {setup max slow hold min {slow fast}} {
    foreach corner $corners {
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100] {
        puts $out [format "%s %s %s %.2f" $check $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
  }
  close $out
}

# Report the SLVT share of the cells and the area of the hold buffers
# Spare cells count in the totals, and the hold delay cells of the spare groups are not hold buffers.
proc report_cell_mix {} {
  set cells 0
  set spares 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  set dbu [[ord::get_db_block] getDefUnits]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
  }
  puts [format "flow: %d cells, %d of them spares, SLVT %.1f%%, hold buffers %.1f%% of cell area" \
    $cells $spares [expr {100.0 * $slvt / $cells}] [expr {100.0 * $hold_area / $area}]]
}

# Write a stage's database and DEF
proc write_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  puts "flow: wrote $results/$name.odb"
}
