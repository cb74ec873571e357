# Timing view of the final layout at one corner

set corner_tags {slow SS fast FF}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_masters {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set corner $::env(TIMING_CORNER)
set netlist $::env(TIMING_NETLIST)
set spef $::env(TIMING_SPEF)
if {![dict exists $corner_tags $corner]} {
  puts "timing: FAIL unknown corner $corner, give slow or fast"
  exit 2
}
foreach file [list $netlist $spef] {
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

# Read the netlist, the functional constraints after the tree, and the parasitics
puts "timing: reading $netlist and $spef"
read_verilog $netlist
link_design reggiano
set ::clock_tree_built 1
set sdc constraints/func.sdc
if {[info exists ::env(TIMING_SDC)]} {
  set sdc $::env(TIMING_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set_cmd_units -time ps -capacitance fF
report_parasitic_annotation
