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

# Drive each SRAM clock from a buffer of its own beside the pin, fed from above the nearest ungated leaf
# A leaf buffer alone gave the 25 fF macro clock pins a slew of 200 ps over the long wire. Each SRAM input
# must hold 50 ps after its clock, so a clock taken from a leaf, one buffer behind the registers, needed
# hold buffers on the write data and the gates before it.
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

  # Tap the tree some levels above the leaf, so that the SRAM clock leads the registers' clock
  for {set level 0} {$level < $sram_clock_levels_up} {incr level} {
    set driver ""
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set best [[$driver findITerm A] getNet]
  }
  [$buffer findITerm A] connect $best
  $buffer setLocation $buffer_x [expr {$pin_y - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
puts "flow: drove $index SRAM clocks from buffers of their own"

# Stitch each chain again, flops of one clock net next to each other
# Placement stitched the chains by location, before the tree. Neighbours on different clock nets see
# the skew between them on their QN to SI paths, which cost most of the hold buffers in shift mode.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order {}
  set net [$block findNet "scan_in\[$chain\]"]
  while {$net ne "NULL"} {
    set next "NULL"
    set frontier [list $net]
    while {[llength $frontier] > 0 && $next eq "NULL"} {
      set frontier [lassign $frontier current]
      foreach iterm [$current getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend order $load
          set next [[$load findITerm QN] getNet]
          break
        }
        if {$pin eq "A" && [regexp {^(BUF|HB)} [[$load getMaster] getName]] && [$load getName] ne "scan_out_buffer_$chain"} {
          lappend frontier [[$load findITerm Y] getNet]
        }
      }
    }
    set net $next
  }

  # Order the clock nets by the mean place of their flops in the old order
  set members [dict create]
  set index 0
  foreach flop $order {
    dict lappend members [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  set groups {}
  dict for {clock_net entries} $members {
    set total 0
    foreach entry $entries {
      incr total [lindex $entry 0]
    }
    lappend groups [list [expr {double($total) / [llength $entries]}] [lmap entry $entries { lindex $entry 1 }]]
  }
  set new_order {}
  foreach group [lsort -real -index 0 $groups] {
    lappend new_order {*}[lindex $group 1]
  }
  set tail [lindex $new_order end]
  if {[string match $synchronizer_pattern [$tail getName]]} {
    set new_order [lreplace $new_order end-1 end $tail [lindex $new_order end-1]]
  }

  # Connect each SI to the QN of the flop before it, and the last QN to the scan-out buffer
  set previous [$block findNet "scan_in\[$chain\]"]
  foreach flop $new_order {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      $output connect $previous
    }
  }
  set buffer [$block findInst "scan_out_buffer_$chain"]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  set changes 0
  foreach flop $order new_flop $new_order {
    if {$flop ne $new_flop} {
      incr changes
    }
  }
  puts "flow: chain $chain holds [llength $new_order] flops on [llength $groups] clock nets, $changes places changed"
}

# Drop the chain nets and repair buffers that nothing reads any more
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
foreach net [$block getNets] {
  if {![string match scan_chain_* [$net getName]]} continue
  if {[llength [$net getITerms]] > 1} continue
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
puts "flow: $removed buffers left without loads removed"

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

# Give back the slack that setup repair left on met paths, as smaller and slower cells
# The recovery keeps no margin here, because the repair at global routing restores it on better estimates.
repair_timing -recover_power 100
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
