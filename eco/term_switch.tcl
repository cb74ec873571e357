# Term switch ECO

source flow/common.tcl
set start_db $::env(ECO_START)
puts "eco: term switch on $start_db"

# Read both corners, the database and the functional constraints
read_libraries {slow fast}
read_db $start_db
set ::clock_tree_built 1
read_constraints
release_scan_enable
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts "eco: timing of the base"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Record the cells of the base and lock them
# Only the cells that this script adds may move when the placement is legalized.
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [dict size $base_cells] cells in the base"

global_route -start_incremental

# Edit procedures
# Every net that gains or loses a pin is recorded, so that its wires can be taken off.
set added_cells {}
set dirty_nets [dict create]

# Find cells by their names as the netlist writes them, without the escapes of the database
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc find_cell {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: '$pattern' matches [llength $found] cells, expected one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Give the inverted output of a register, which every scan flop of the base has
proc register_output {pattern} {
  set inst [find_cell $pattern]
  if {[$inst findITerm QN] eq "NULL"} {
    error "eco: [$inst getName] has no QN output"
  }
  return [pin_net $inst QN]
}

proc connect_pin {inst pin net} {
  global dirty_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set dirty_nets [$old getName] $old
  }
  $iterm connect $net
  dict set dirty_nets [$net getName] $net
}

# Place a new cell at the centre of the cells that it connects, for the legalizer to finish
proc place_near {inst} {
  global block
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      set box [$other_inst getBBox]
      incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] connects no placed cell"
  }
  $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  $inst setPlacementStatus PLACED
}

# Add a cell, connect its pins and return the net of its output
proc add_cell {master_name name pins {output_pin Y}} {
  global block added_cells dirty_nets
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added_cells $inst
  foreach {pin net} $pins {
    connect_pin $inst $pin $net
  }
  set output [odb::dbNet_create $block ${name}_out]
  connect_pin $inst $output_pin $output
  return $output
}

# Put a new scan flop into the chain just ahead of the nearest flop of its domain
proc stitch_before {flop neighbour} {
  set chain_net [pin_net $neighbour SI]
  connect_pin $flop SI $chain_net
  connect_pin $flop SE [pin_net $neighbour SE]
  connect_pin $neighbour SI [pin_net $flop QN]
}

proc nearest_flop {x y candidates} {
  set best ""
  set best_distance 0
  foreach inst $candidates {
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc scan_flops {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Decode the TERM_OFF address, 0x02C, from a 12-bit address register
# Bits 5, 3 and 2 are one and the rest zero. Each flop gives its bit inverted.
proc decode_term_off {register label} {
  for {set bit 0} {$bit < 12} {incr bit} {
    set inverted($bit) [register_output "u_axi_registers.$register\\\[$bit\\\]*"]
  }
  set ones [add_cell NOR3x1_ASAP7_75t_R term_switch_${label}_ones \
    [list A $inverted(5) B $inverted(3) C $inverted(2)]]
  set high_zeros [add_cell AND5x1_ASAP7_75t_R term_switch_${label}_high_zeros \
    [list A $inverted(11) B $inverted(10) C $inverted(9) D $inverted(8) E $inverted(7)]]
  set low_zeros [add_cell AND4x1_ASAP7_75t_R term_switch_${label}_low_zeros \
    [list A $inverted(6) B $inverted(4) C $inverted(1) D $inverted(0)]]
  return [list $ones $high_zeros $low_zeros]
}

# Gate the D input of a register with a new cell
proc gate_input {flop master_name name pins_before} {
  set old_net [pin_net $flop D]
  set new_net [add_cell $master_name $name [string map [list @D $old_net] $pins_before]]
  connect_pin $flop D $new_net
}

set terms [llength [scan_flops {g_slice*.u_spectrum.read_done*}]]
if {$terms < 1 || $terms > 3} {
  error "eco: found $terms spectrum slices"
}
puts "eco: $terms terms"

# Address decodes of the write and read slots
lassign [decode_term_off write_address write] write_ones write_high write_low
lassign [decode_term_off read_address read] read_ones read_high read_low

# Select a TERM_OFF write: both slots full, no response pending, address 0x02C
set write_pending [add_cell NOR2x1_ASAP7_75t_R term_switch_write_pending \
  [list A [register_output {u_axi_registers.write_address_full$*}] B [register_output {u_axi_registers.write_data_full$*}]]]
set write_select [add_cell AND5x1_ASAP7_75t_R term_switch_write_select \
  [list A $write_ones B $write_high C $write_low D $write_pending E [register_output {u_axi_registers.s_axi_bvalid$*}]]]
set write_select_n [add_cell INVx1_ASAP7_75t_R term_switch_write_select_n [list A $write_select]]

# Select a TERM_OFF read: address slot full, no read data pending, address 0x02C
set read_full [add_cell INVx1_ASAP7_75t_R term_switch_read_full \
  [list A [register_output {u_axi_registers.read_address_full$*}]]]
set read_select [add_cell AND5x1_ASAP7_75t_R term_switch_read_select \
  [list A $read_ones B $read_high C $read_low D $read_full E [register_output {u_axi_registers.s_axi_rvalid$*}]]]
set read_select_n [add_cell INVx1_ASAP7_75t_R term_switch_read_select_n [list A $read_select]]

# Load enables of TERM_OFF, with the AXI reset and write strobe 0
set axi_reset [register_output {u_axi_registers.u_axi_reset.reset_out$*}]
set strobe_n [register_output {u_axi_registers.write_strobes\[0\]*}]
set term_write [add_cell NOR2x1_ASAP7_75t_R term_switch_term_write [list A $write_select_n B $strobe_n]]
set term_load [add_cell NOR3x1_ASAP7_75t_R term_switch_term_load [list A $write_select_n B $strobe_n C $axi_reset]]
set term_hold [add_cell NOR2x1_ASAP7_75t_R term_switch_term_hold [list A $term_write B $axi_reset]]

# TERM_OFF registers, clocked beside CONTROL on the AXI clock
# Their value is taken with the AXI reset, because the read data must stay 0 in its first cycle.
set control_flop [find_cell {u_axi_registers.control\[0\]*}]
set axi_clock [pin_net $control_flop CLK]
set axi_flops [scan_flops {u_axi_registers.*}]
set sdfh [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
for {set term 0} {$term < $terms} {incr term} {
  set flop [odb::dbInst_create $block $sdfh "u_axi_registers.term_off\\\[$term\\\]\$_SDFFE_PP0P_"]
  lappend added_cells $flop
  set term_off_n($term) [odb::dbNet_create $block term_switch_term_off_n_$term]
  connect_pin $flop QN $term_off_n($term)
  connect_pin $flop CLK $axi_clock
  set term_off($term) [add_cell NOR2x1_ASAP7_75t_R term_switch_term_off_$term [list A $term_off_n($term) B $axi_reset]]
  set data($term) [add_cell INVx1_ASAP7_75t_R term_switch_write_data_$term \
    [list A [register_output "u_axi_registers.write_data\\\[$term\\\]*"]]]
  set next [add_cell AO22x1_ASAP7_75t_R term_switch_term_next_$term \
    [list A1 $term_load A2 $data($term) B1 $term_hold B2 $term_off($term)]]
  connect_pin $flop D $next
  lassign [[find_cell "u_axi_registers.write_data\\\[$term\\\]*"] getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  stitch_before $flop [nearest_flop $x $y $axi_flops]
  set term_flop($term) $flop
}

# Answer OKAY to both directions at 0x02C, which was DECERR
foreach bit {0 1} {
  gate_input [find_cell "u_axi_registers.s_axi_bresp\\\[$bit\\\]*"] AND2x2_ASAP7_75t_R term_switch_bresp_$bit \
    [list A @D B $write_select_n]
  gate_input [find_cell "u_axi_registers.s_axi_rresp\\\[$bit\\\]*"] AND2x2_ASAP7_75t_R term_switch_rresp_$bit \
    [list A @D B $read_select_n]
}

# Return TERM_OFF on the read data, which reads 0 at an unlisted address
for {set term 0} {$term < $terms} {incr term} {
  gate_input [find_cell "u_axi_registers.s_axi_rdata\\\[$term\\\]*"] AO21x1_ASAP7_75t_R term_switch_rdata_$term \
    [list A1 $read_select A2 $term_off($term) B @D]
}

# Zero a switched-off term's spectrum lane when a tone loads it (edge 3)
# The lane register loads on read_done, so its D input is kept unless read_done
# is set and the term is off. lane_enable takes TERM_OFF with the tone, at edge 2.
for {set term 0} {$term < $terms} {incr term} {
  set slice "g_slice\\\[$term\\\].u_spectrum"
  set read_done [find_cell "$slice.read_done*"]
  set lane_flops [scan_flops "$slice.rd_lane*"]
  if {[llength $lane_flops] != 32} {
    error "eco: slice $term has [llength $lane_flops] lane registers, expected 32"
  }
  set flop [odb::dbInst_create $block $sdfh "g_slice\\\[$term\\\].u_spectrum.lane_enable\$_DFF_P_"]
  lappend added_cells $flop
  set lane_enable_n [odb::dbNet_create $block term_switch_lane_enable_n_$term]
  connect_pin $flop QN $lane_enable_n
  connect_pin $flop CLK [pin_net $read_done CLK]
  connect_pin $flop D $term_off_n($term)
  lassign [$read_done getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  stitch_before $flop [nearest_flop $x $y [scan_flops "g_slice\\\[$term\\\].*"]]

  set loaded [add_cell INVx1_ASAP7_75t_R term_switch_loaded_$term [list A [pin_net $read_done QN]]]
  set keep [add_cell NAND2x1_ASAP7_75t_R term_switch_keep_$term [list A $loaded B $lane_enable_n]]
  set bit 0
  foreach lane_flop $lane_flops {
    gate_input $lane_flop AND2x2_ASAP7_75t_R term_switch_lane_${term}_$bit [list A @D B $keep]
    incr bit
  }
}

# Check the count of added cells against the patch
# Each term adds two flops and 38 gates, and the shared AXI logic is 19 gates.
set expected [expr {19 + 40 * $terms}]
puts "eco: the patch added [llength $added_cells] cells, [expr {2 * $terms}] of them flops, expected $expected"
if {[llength $added_cells] != $expected} {
  error "eco: the patch added [llength $added_cells] cells, expected $expected"
}

# Place the new cells beside what they connect, then legalize them alone
foreach inst $added_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    place_near $inst
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {30 10}
check_placement -verbose
global_connect

# Take the old wires off the nets whose pins changed
set rerouted 0
dict for {name net} $dirty_nets {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $dirty_nets] nets changed, $rerouted of them had wires"

# Route the changed nets
global_route -end_incremental -guide_file $results/1_patch.guide \
  -congestion_report_file $results/1_patch_congestion.rpt
detailed_route -output_drc $results/1_patch_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 0
puts "eco: detailed routing done with [detailed_route_num_drvs] violations"

# Return the base cells to their status and check that none moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} continue
  lassign [dict get $base_cells $name] master x y status
  $inst setPlacementStatus $status
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || $master ne [[$inst getMaster] getName]} {
    incr moved
  }
}
puts "eco: $moved base cells moved or resized"

write_stage 1_patch
