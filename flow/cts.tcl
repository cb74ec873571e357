# Clock tree and timing repair

source flow/common.tcl
puts "flow: clock tree"

read_libraries {slow fast}
read_db $results/4_place.odb
read_constraints
release_scan_enable
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the tree, so that the builder puts no macro subtree ahead of the registers
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "flow: took [llength $macro_clock_pins] SRAM clock pins off the tree"

# Build one tree from clk, with the AXI gate and every clock gate balanced in
# Aim the register clock slew well under the 60 ps that sign-off allows at the
# typical corner, because the extracted leaf nets come out slower than estimated.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer_list -max_skew $clock_max_skew \
  -max_sink_slew $clock_sink_slew
puts "flow: clock tree built"

# Follow a clock net back to the root, and tell whether a clock gate lies on the way
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Drive each SRAM clock from a buffer of its own beside the pin, fed by the nearest ungated leaf
# A leaf buffer alone gave the 25 fF macro clock pins a slew of 200 ps over the long wire.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} continue
  if {[behind_gate $net]} continue
  lassign [$inst getLocation] x y
  dict set leaves [$net getName] [list $x $y $net]
}
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set macro_pins {}
foreach pin $macro_clock_pins {
  lassign $pin iterm old_name
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set index 0
dict for {macro_name iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set macro [$block findInst $macro_name]
  set step [expr {int(($macro_halo + 1.0) * $dbu)}]
  set buffer_x [expr {[$macro getOrient] eq "MY" ? $pin_x + $step : $pin_x - $step}]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set best ""
  set best_distance 1e18
  dict for {name place} $leaves {
    lassign $place x y leaf
    set distance [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$buffer findITerm A] connect $best
  $buffer setLocation $buffer_x [expr {$pin_y - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
puts "flow: drove $index SRAM clocks from buffers of their own"

# Read the constraints again, so that the port budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
release_scan_enable
set_propagated_clock [all_clocks]

# Report the tree
estimate_parasitics -placement
report_clock_skew > $results/5_cts_skew.rpt
report_clock_latency -include_internal_latency > $results/5_cts_latency.rpt

# Repair setup at both corners, then hold, counting the hold buffers
repair_design
repair_timing -setup -setup_margin $setup_margin
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "flow: hold repair added $hold_buffers cells"
detailed_placement
check_placement -verbose

# Report timing at both corners
estimate_parasitics -placement
report_corners {slow fast}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_cell_mix
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $results/5_cts_endpoints.rpt
report_checks -path_delay min -group_path_count 100 -slack_max 0 -format end > $results/5_cts_hold.rpt

write_stage 5_cts
