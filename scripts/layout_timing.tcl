# Timing figures of one layout

set corner_tags {slow SS fast FF}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_masters {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set corner $::env(TIMING_CORNER)
set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
set sdc $::env(TIMING_SDC)
set figures $::env(TIMING_FIGURES)
if {![dict exists $corner_tags $corner]} {
  puts "timing: FAIL unknown corner $corner, give slow or fast"
  exit 2
}
foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    puts "timing: FAIL missing $file"
    exit 2
  }
}

# Read the corner's cells and macros
puts "timing: reading the $corner corner"
set tag [dict get $corner_tags $corner]
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
    if {[string match *250407* $file]} continue
    read_liberty $file
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Read the netlist, the parasitics and the mode's constraints after the tree
# Read the parasitics first, because the port budgets take the mean clock arrival as the SDC is read.
puts "timing: reading $netlist, $spef and $sdc"
read_verilog $netlist
link_design reggiano
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

# Report the worst and the total negative slack
set out [open $figures w]
foreach {check delay} {setup max hold min} {
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set worst [worst_slack -$delay]
  puts $out [format "%s_wns_ps %.2f" $check $worst]
  puts $out [format "%s_tns_ps %.2f" $check $total]
  puts $out "${check}_failing $failing"
  puts [format "timing: %s worst %.1f ps, total %.1f ps, %d endpoints failing" $check $worst $total $failing]
}

# Write the slack of every endpoint within 100 ps of failing, when asked
if {[info exists ::env(TIMING_SLACK)]} {
  set slack_file [open $::env(TIMING_SLACK) w]
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100] {
      puts $slack_file [format "%s %s %s %.2f" $check $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  close $slack_file
  puts "timing: wrote $::env(TIMING_SLACK)"
}

# Count the pins over a transition limit of the constraints
set report [file rootname $figures]_slew.rpt
report_check_types -max_slew -violators > $report
set pins_over 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {[string match "*(VIOLATED)" $line]} {
    incr pins_over
  }
}
close $file

# Count the pins of the clock network over the clock limit, buffers' pins included
source scripts/clock_network.tcl
set clock_slew_limit 60.0
set clock_over 0
set clock_worst 0.0
if {[catch {clock_network_pins} clock_network]} {
  puts "timing: FAIL $clock_network"
  exit 2
}
set clock_pins [dict values $clock_network]
foreach pin $clock_pins {
  set slew_ps [get_property $pin slew_max]
  set clock_worst [expr {max($clock_worst, $slew_ps)}]
  if {$slew_ps > $clock_slew_limit} {
    incr clock_over
  }
}
puts $out "slew_pins_over $pins_over"
puts $out "slew_clock_over $clock_over"
puts $out [format "slew_clock_worst_ps %.2f" $clock_worst]
close $out
puts [format "timing: %d pins over their transition limit, %d clock pins over %.0f ps, worst %.1f ps" \
  $pins_over $clock_over $clock_slew_limit $clock_worst]
puts "timing: wrote $figures"
