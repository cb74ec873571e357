# Placement

source flow/common.tcl
puts "flow: placement"

read_libraries slow
read_db $results/3_pdn.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Place globally, driven by timing, and keep the netlist
# The placer's own repair kept 1,400 um2 of buffers in release 1.0, sized on estimates before the tree,
# so here only the repairs after placement add cells, each for a limit or a path that needs it.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
puts "flow: global placement done"

# Order the scan flops by location: eight strips from west to east, each chain up one half and down the other
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
  set order [lmap flop [concat $up $down] { lindex $flop 2 }]

  # Keep a synchronizer's first stage off the end of the chain
  set tail [lindex $order end]
  if {[string match $synchronizer_pattern [$tail getName]]} {
    set order [lreplace $order end-1 end $tail [lindex $order end-1]]
  }
  lappend chains $order
}

# Stitch each chain from its scan_in port to a buffer on its scan_out port
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set chain 0
foreach order $chains {
  set previous [$block findNet "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # Drop the constant that held the port low, then drive it from the chain
  set out_net [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "flow: chain $chain holds [llength $order] flops"
  incr chain
}
global_connect

# Check the constraints on the stitched design, as the modes read them
check_constraints $results/4_place_check_setup.rpt
release_scan_enable

# Buffer the ports, then repair slew, load and fanout, and legalize
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
puts "flow: placement legal"

# Check the supplies on the placed design
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/4_place_$net.rpt
}

# Report timing at the slow corner and the utilization
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_cell_mix
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $results/4_place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > $results/4_place_paths.rpt

write_stage 4_place
