# LMS hold in metal and vias

source flow/common.tcl
set start_db $::env(ECO_START)
set slew_limit $::env(ECO_SLEW_LIMIT)
puts "eco: LMS hold on $start_db, data transition limit $slew_limit ps"

# Read both corners, the database, the revision's constraints and its extracted parasitics
read_libraries {slow fast}
read_db $start_db
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
release_scan_enable
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: timing of the start"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Record every cell and fill cell, and the sinks of every clock net
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc clock_sinks {} {
  global block
  set sinks [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set sinks [$net getName] [lsort $pins]
  }
  return $sinks
}
set start_sinks [clock_sinks]
puts "eco: [dict size $start_cells] cells and [dict size $start_sinks] clock nets at the start"

global_route -start_incremental

# Lookups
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

# Give the inverted output of a register, which every scan flop has
proc register_output {pattern} {
  return [pin_net [find_cell $pattern] QN]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc has_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# Give a net and the nets that buffers repeat it on
proc copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend found [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Give the copy of a net whose driver is nearest to a point, and that distance
# A branch near the driver adds the least delay and transition to the net's own loads. A copy that a
# buffer drives is taken ahead of the net itself, whose driver may be a register's weak output.
proc nearest_copy {net x y} {
  set best ""
  set best_distance 0
  set found [copies $net]
  if {[llength $found] > 1} {
    set found [lrange $found 1 end]
  }
  foreach copy $found {
    lassign [centre [driver $copy]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Index the unused spares by type
# A spare is unused while every input is on a tie net of its group and every output is open.
set unused [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spare_count
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![string match spare_*_tie_* [$inst getName]]} {
        set free 0
      }
    } elseif {$net eq "NULL" || ![regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend unused [[$inst getMaster] getName] $inst
  }
}
puts "eco: $spare_count spare cells, [llength [concat {*}[dict values $unused]]] of them unused"

# Edits
# Every net that gains or loses a pin is recorded, so that its wires can be taken off.
set dirty_nets [dict create]
set used_spares {}

set original_pins [dict create]

proc note_net {net} {
  global dirty_nets original_pins
  set name [$net getName]
  if {![dict exists $original_pins $name]} {
    dict set original_pins $name [lmap iterm [$net getITerms] {$iterm getId}]
  }
  dict set dirty_nets $name $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    note_net $old
    $iterm disconnect
  }
  note_net $net
  $iterm connect $net
}

# Give the net of a new gate's output, made when first named
proc net_of {label} {
  global block
  set net [$block findNet lms_hold_$label]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block lms_hold_$label]
    note_net $net
  }
  return $net
}

# Take the unused spare of a type nearest to a point, and free its inputs from the ties
proc take_spare {master x y label {reach_um 0}} {
  global unused dbu
  if {![dict exists $unused $master] || [llength [dict get $unused $master]] == 0} {
    error "eco: no unused $master left for $label"
  }
  global taken
  set best ""
  set best_distance 0
  foreach inst [dict get $unused $master] {
    if {[info exists taken] && $inst in $taken} continue
    lassign [centre $inst] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$reach_um > 0 && $best_distance > $reach_um * $dbu} {
    return ""
  }
  return [claim_spare $best $label $best_distance]
}

# Mark a spare used and free its inputs from the ties
proc claim_spare {inst label distance} {
  global unused used_spares dbu
  set master [[$inst getMaster] getName]
  dict set unused $master [lsearch -all -inline -not -exact [dict get $unused $master] $inst]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$iterm isOutputSignal]} {
      $net setDoNotTouch 0
      note_net $net
      $iterm disconnect
    }
  }
  lappend used_spares [list [$inst getName] $master $label [format %.1f [expr {double($distance) / $dbu}]]]
  return $inst
}

# Give a register's weak output through a spare inverter on an inverter that it already drives
# A register output with no buffered copy that drives an inverter of size x1 or more has that inverter's
# output as a strong copy of the other polarity. A spare inverter beside the gate that reads it restores
# the polarity, so that the register's own net gains no pin. Otherwise the net itself is given.
proc inverted_copy {net x y label} {
  set source [driver $net]
  if {![string match SDFH* [[$source getMaster] getName]]} {
    return $net
  }
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^INVx[0-9]+_} [[$inst getMaster] getName]]} {
      set best $inst
    }
  }
  if {$best eq ""} {
    return $net
  }
  set inverter [take_spare INVx1_ASAP7_75t_R $x $y $label]
  connect_pin $inverter A [pin_net $best Y]
  set output [net_of $label]
  connect_pin $inverter Y $output
  return $output
}

# Use a spare gate: connect its inputs, give its output the net of its label, and return that net
# The gate is taken nearest to the cells named in near, or else to the drivers of its inputs that were
# there before the change, whose nets would otherwise carry a long new branch.
proc add_gate {master label pins {near {}} {exact {}}} {
  set anchors $near
  if {[llength $anchors] == 0} {
    set new_drivers {}
    foreach {pin net} $pins {
      if {![has_driver $net]} continue
      if {[string match lms_hold_* [$net getName]]} {
        lappend new_drivers [driver $net]
      } else {
        lappend anchors [driver $net]
      }
    }
    if {[llength $anchors] == 0} {
      set anchors $new_drivers
    }
  }
  set x_sum 0
  set y_sum 0
  foreach inst $anchors {
    lassign [centre $inst] x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength $anchors]
  global planned
  if {[info exists planned($label)]} {
    lassign $planned($label) inst distance
    claim_spare $inst $label $distance
  } else {
    set inst [take_spare $master [expr {$x_sum / $count}] [expr {$y_sum / $count}] $label]
  }
  lassign [centre $inst] x y
  foreach {pin net} $pins {
    if {![string match lms_hold_* [$net getName]] && $net ni $exact} {
      set copy [lindex [nearest_copy $net $x $y] 0]
      if {$copy eq $net && [info exists planned($label)]} {
        set copy [inverted_copy $net $x $y ${label}_[string tolower $pin]]
      }
      set net $copy
    }
    connect_pin $inst $pin $net
  }
  set output [net_of $label]
  connect_pin $inst Y $output
  return $output
}

# Gate the D input of a register with a spare gate beside it
proc gate_input {flop master label pins {near {}}} {
  set old_net [pin_net $flop D]
  set new_net [add_gate $master $label [string map [list @D $old_net] $pins] [concat $flop $near] [list $old_net]]
  connect_pin $flop D $new_net
}

# Carry a net from a cell on it to some of its pins through a chain of spare buffers, in two steps
# start_chain takes the first buffer within reach of the start, and extend_chain then takes each next one
# as the unused buffer within a segment of the last that comes nearest to the pins, so that the chain
# follows the channels where the spares stand, until the pins lie within a segment. A chain is a list of
# net, pins, label, target point, last point, tail net, buffer count and length.
proc start_chain {net start pins label} {
  global dbu lms_hold_buffer_reach_um
  lassign [centre $start] x y
  set x_sum 0
  set y_sum 0
  foreach iterm $pins {
    lassign [centre [$iterm getInst]] pin_x pin_y
    incr x_sum $pin_x
    incr y_sum $pin_y
  }
  set target_x [expr {$x_sum / [llength $pins]}]
  set target_y [expr {$y_sum / [llength $pins]}]
  set length [expr {abs($target_x - $x) + abs($target_y - $y)}]
  set reach [expr {max($lms_hold_buffer_reach_um, double($length) / $dbu / 4)}]
  set tail $net
  set buffers 0
  set buffer [take_spare BUFx4_ASAP7_75t_R $x $y ${label}_0 $reach]
  if {$buffer ne ""} {
    connect_pin $buffer A $net
    set tail [net_of ${label}_0]
    connect_pin $buffer Y $tail
    lassign [centre $buffer] x y
    set buffers 1
  }
  return [list $net $pins $label $target_x $target_y $x $y $tail $buffers $length]
}

proc extend_chain {chain} {
  global dbu unused lms_hold_segment_um
  lassign $chain net pins label target_x target_y x y tail buffers length
  set segment [expr {$lms_hold_segment_um * $dbu}]
  while {$buffers > 0 && abs($target_x - $x) + abs($target_y - $y) > $segment} {
    set buffer ""
    set best_left [expr {abs($target_x - $x) + abs($target_y - $y)}]
    foreach candidate [dict get $unused BUFx4_ASAP7_75t_R] {
      lassign [centre $candidate] cell_x cell_y
      set step [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      set remaining [expr {abs($target_x - $cell_x) + abs($target_y - $cell_y)}]
      if {$step <= $segment && $remaining < $best_left - $segment / 8} {
        set buffer $candidate
        set best_left $remaining
        set best_step $step
      }
    }
    if {$buffer eq ""} break
    claim_spare $buffer ${label}_$buffers $best_step
    connect_pin $buffer A $tail
    set tail [net_of ${label}_$buffers]
    connect_pin $buffer Y $tail
    incr buffers
    lassign [centre $buffer] x y
  }
  if {$buffers > 0} {
    foreach iterm $pins {
      connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $tail
    }
  }
  set left [expr {double(abs($target_x - $x) + abs($target_y - $y)) / $dbu}]
  puts [format "eco: %s carried %.0f um through %d spare buffers, the last %.0f um from its pins" \
    $label [expr {double($length) / $dbu}] $buffers $left]
  return $buffers
}

# Find the AXI reset
# Its register's inverted output is buffered into several nets, and each gate takes the copy nearest to it.
set axi_reset_register [find_cell {u_axi_registers.u_axi_reset.reset_out*}]
set axi_reset [pin_net $axi_reset_register QN]
puts "eco: the AXI reset has [llength [copies $axi_reset]] buffered copies"

# Count the terms from the step-valid registers of the tone equalizer
set step_flops {}
for {set term 0} {$term < 3} {incr term} {
  if {[catch {find_cell "u_tone_equalizer.term_step_valid\\\[$term\\\]*"} flop]} break
  lappend step_flops $flop
}
set terms [llength $step_flops]
if {$terms < 2} {
  error "eco: found $terms step-valid registers"
}
puts "eco: $terms terms"

# Give each TERM_OFF register's D input margin where its transition is within the setting of the limit
# A spare buffer beside the driver takes the long wire to the register, because the new logic loads the
# driver's inputs and the router lays neighbouring nets again.
set margin_buffers 0
for {set term 0} {$term < $terms} {incr term} {
  set flop [find_cell "u_axi_registers.term_off\\\[$term\\\]*"]
  set pin [get_pins "u_axi_registers.term_off?$term?*/D"]
  if {[llength $pin] != 1} {
    error "eco: no single D pin of [plain_name $flop] in the timing graph"
  }
  set slew [get_property $pin slew_max]
  puts [format "eco: [plain_name $flop]/D transition %.1f ps against %s" $slew $slew_limit]
  if {$slew < $lms_hold_near_share * $slew_limit} continue
  set net [pin_net $flop D]
  set source [driver $net]
  lassign [centre $source] x y
  set buffer [take_spare BUFx4_ASAP7_75t_R $x $y term_off_margin_$term]
  set driven [odb::dbNet_create $block lms_hold_term_off_margin_$term]
  connect_pin $source Y $driven
  connect_pin $buffer A $driven
  connect_pin $buffer Y $net
  incr margin_buffers
}
puts "eco: $margin_buffers TERM_OFF inputs given margin"

# Register and control inputs of the AXI side
for {set bit 0} {$bit < 12} {incr bit} {
  set write_address($bit) [register_output "u_axi_registers.write_address\\\[$bit\\\]*"]
  set read_address($bit) [register_output "u_axi_registers.read_address\\\[$bit\\\]*"]
}
set write_high_zeros [pin_net [find_cell term_switch_write_high_zeros] Y]
set read_high_zeros [pin_net [find_cell term_switch_read_high_zeros] Y]
set read_full [pin_net [find_cell term_switch_read_full] Y]
set bvalid_n [register_output {u_axi_registers.s_axi_bvalid$*}]

# Find the core's write_pending: both slots full and no response pending
# It is the AND3 among the response register's loads whose other two inputs invert the outputs of the
# two slots' full registers. Its buffered copies are strong, where the response register's own output
# is weak and already loaded.
proc inverts {net source} {
  if {![has_driver $net]} {
    return 0
  }
  set inst [driver $net]
  if {![string match INV* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[[pin_net $inst A] getName] eq [$source getName]}]
}
set full_n [list [register_output {u_axi_registers.write_address_full$*}] \
  [register_output {u_axi_registers.write_data_full$*}]]
set core_write_pending {}
foreach iterm [$bvalid_n getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match AND3* [[$inst getMaster] getName]]} continue
  set others {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getSigType] ni {POWER GROUND} && [$input getId] != [$iterm getId]} {
      lappend others [$input getNet]
    }
  }
  if {[llength $others] != 2} continue
  lassign $others first second
  lassign $full_n address_full data_full
  if {([inverts $first $address_full] && [inverts $second $data_full]) ||
      ([inverts $first $data_full] && [inverts $second $address_full])} {
    lappend core_write_pending [pin_net $inst Y]
  }
}
if {[llength $core_write_pending] != 1} {
  error "eco: found [llength $core_write_pending] gates of the core's write_pending, expected one"
}
set core_write_pending [lindex $core_write_pending 0]
puts "eco: the core's write_pending is [$core_write_pending getName]"
set rvalid_n [register_output {u_axi_registers.s_axi_rvalid$*}]
set strobe_n [register_output {u_axi_registers.write_strobes\[0\]*}]

# Plan the spares of the gates that read the registers' weak outputs
# Each such gate takes a spare by a greedy match over all of them, cheapest pair first, with the cost the
# largest distance to the driver of a net that it reads or of a buffered copy of it, so that no gate takes
# a spare that a later one needs. Other gates take no planned spare.
set tap_gates [list \
  read_ones_high NOR2x1_ASAP7_75t_R [list $read_address(5) $read_address(4)] \
  read_pair_0 NAND2x1_ASAP7_75t_R [list $read_high_zeros $read_full] \
  read_pair_1 NAND2x1_ASAP7_75t_R [list $read_address(6) $read_address(2)] \
  read_pair_2 NAND2x1_ASAP7_75t_R [list $read_address(1) $read_address(0)] \
  read_triple NOR2x1_ASAP7_75t_R [list $read_address(3)] \
  write_ones_high NOR2x1_ASAP7_75t_R [list $write_address(5) $write_address(4)] \
  write_pair_0 NAND2x1_ASAP7_75t_R [list $write_high_zeros $write_address(6)] \
  write_pair_1 INVx1_ASAP7_75t_R [list $core_write_pending] \
  write_pair_2 NAND2x1_ASAP7_75t_R [list $write_address(2) $write_address(1)] \
  write_pair_3 NAND2x1_ASAP7_75t_R [list $write_address(0)] \
  write_select NOR2x1_ASAP7_75t_R [list $write_address(3)]]
set pairs {}
foreach {label master nets} $tap_gates {
  foreach spare [dict get $unused $master] {
    lassign [centre $spare] x y
    set cost 0
    foreach net $nets {
      set cost [expr {max($cost, [lindex [nearest_copy $net $x $y] 1])}]
    }
    lappend pairs [list $cost $label $spare]
  }
}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost label spare
  if {[info exists planned($label)] || $spare in $taken} continue
  set planned($label) [list $spare $cost]
  lappend taken $spare
}

# Decode 0x038 from the address slots
# Each flop gives its bit inverted: bits 5, 4 and 3 of 0x038 are one and the rest zero. The decode of bits
# 11 to 7 and the read slot's full flag come from the term switch's gates. A write takes the core's own
# write_pending, inverted, in place of the slots' full flags and the response register, whose weak
# output has no margin for a new branch. A register output that drives an inverter is read through a
# spare inverter on it (inverted_copy), so that the register's own net gains no pin.
set read_ones_high [add_gate NOR2x1_ASAP7_75t_R read_ones_high [list A $read_address(5) B $read_address(4)]]
set read_pair_0 [add_gate NAND2x1_ASAP7_75t_R read_pair_0 [list A $read_high_zeros B $read_full]]
set read_pair_1 [add_gate NAND2x1_ASAP7_75t_R read_pair_1 [list A $read_address(6) B $read_address(2)]]
set read_pair_2 [add_gate NAND2x1_ASAP7_75t_R read_pair_2 [list A $read_address(1) B $read_address(0)]]
set read_triple [add_gate NOR2x1_ASAP7_75t_R read_triple [list A $read_pair_2 B $read_address(3)]]
set ones_high [add_gate NOR2x1_ASAP7_75t_R write_ones_high [list A $write_address(5) B $write_address(4)]]
set pair_0 [add_gate NAND2x1_ASAP7_75t_R write_pair_0 [list A $write_high_zeros B $write_address(6)]]
set pair_1 [add_gate INVx1_ASAP7_75t_R write_pair_1 [list A $core_write_pending]]
set pair_2 [add_gate NAND2x1_ASAP7_75t_R write_pair_2 [list A $write_address(2) B $write_address(1)]]
set pair_3 [add_gate NAND2x1_ASAP7_75t_R write_pair_3 [list A $write_address(0) B $ones_high]]
set write_select [add_gate NOR2x1_ASAP7_75t_R write_select [list A [net_of write_octet_n] B $write_address(3)]]

# Select a write to LMS_HOLD: both slots full, no response pending, address 0x038
set quad_0 [add_gate NOR2x1_ASAP7_75t_R write_quad_0 [list A $pair_0 B $pair_1]]
set quad_1 [add_gate NOR2x1_ASAP7_75t_R write_quad_1 [list A $pair_2 B $pair_3]]
add_gate NAND2x1_ASAP7_75t_R write_octet_n [list A $quad_0 B $quad_1]
set write_select_n [add_gate INVx1_ASAP7_75t_R write_select_n [list A $write_select]]

# Answer OKAY to a write at 0x038, which was DECERR
# The term switch's AND2 in front of each response register takes the select of both addresses, so that
# the register's own input, which is timed from the core, passes no further gate.
set switch_write_select [pin_net [find_cell term_switch_write_select] Y]
set bresp_gates [list [find_cell term_switch_bresp_0] [find_cell term_switch_bresp_1]]
set bresp_select_n [add_gate NOR2x1_ASAP7_75t_R bresp_select_n [list A $switch_write_select B $write_select]]
foreach gate $bresp_gates {
  connect_pin $gate B $bresp_select_n
}

# Select a read of LMS_HOLD: address slot full and address 0x038, then no read data pending beside the
# read response registers
set read_quad [add_gate NOR2x1_ASAP7_75t_R read_quad [list A $read_pair_0 B $read_pair_1]]
set read_septet_n [add_gate NAND2x1_ASAP7_75t_R read_septet_n [list A $read_quad B $read_triple]]
set read_ones_high_n [add_gate INVx1_ASAP7_75t_R read_ones_high_n [list A $read_ones_high]]
set read_address_match [add_gate NOR2x1_ASAP7_75t_R read_address_match [list A $read_septet_n B $read_ones_high_n]]
set rresp_flops [list [find_cell {u_axi_registers.s_axi_rresp\[0\]*}] [find_cell {u_axi_registers.s_axi_rresp\[1\]*}]]
set read_select_n [add_gate NAND2x1_ASAP7_75t_R read_select_n [list A $read_address_match B $rvalid_n] $rresp_flops]
set read_select [add_gate INVx1_ASAP7_75t_R read_select [list A $read_select_n] $rresp_flops]
foreach flop $rresp_flops bit {0 1} {
  gate_input $flop AND2x2_ASAP7_75t_R rresp_$bit [list A @D B $read_select_n]
}

# Return LMS_HOLD on the read data, which reads 0 at an unlisted address
# The AO22 stands for an AO21, with its last input on its group's tie-high net. It goes between the
# register and the term switch's AO21 that drives it, so that the read data from the core passes one gate
# more and no longer wire, and takes its spare before the other gates of the registers do.
for {set term 0} {$term < $terms} {incr term} {
  set flop [find_cell "u_axi_registers.s_axi_rdata\\\[$term\\\]*"]
  gate_input $flop AO22x1_ASAP7_75t_R rdata_$term [list A1 $read_select A2 [net_of held_$term] B1 @D] \
    [list [driver [pin_net $flop D]]]
  set gate [driver [pin_net $flop D]]
  regexp {^(spare_[0-9]+)_} [$gate getName] -> group
  connect_pin $gate B2 [$block findNet ${group}_high]
}

# Take the three flops of LMS_HOLD on the ungated AXI clock leaf of CONTROL and TERM_OFF
# The inferred gates of the AXI registers open on other registers' loads or on handshakes, and
# LMS_HOLD is too narrow for a gate of its own, so a flop on a gated leaf would miss its writes.
set control_flop [find_cell {u_axi_registers.control\[0\]*}]
set axi_leaf [pin_net $control_flop CLK]
set leaf_sinks {}
foreach iterm [$axi_leaf getITerms] {
  if {[$iterm isInputSignal]} {
    lappend leaf_sinks [$iterm getInst]
  }
}
set reach [expr {round($lms_hold_clock_reach_um * $dbu)}]
set candidates {}
foreach flop [dict get $unused SDFHx1_ASAP7_75t_R] {
  lassign [centre $flop] x y
  set best -1
  foreach sink $leaf_sinks {
    lassign [centre $sink] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  if {$best <= $reach} {
    lappend candidates [list $flop $best]
  }
}
set candidates [lsort -integer -index 1 $candidates]
foreach candidate $candidates {
  puts [format "eco: spare flop %s within %.1f um of the leaf %s" [[lindex $candidate 0] getName] \
    [expr {double([lindex $candidate 1]) / $dbu}] [$axi_leaf getName]]
}
if {[llength $candidates] < $terms} {
  error "eco: [llength $candidates] spare flops within [format %.0f $lms_hold_clock_reach_um] um of the AXI clock leaf, $terms needed"
}

# Give the flops to the terms in order of their step-valid registers' distance, nearest first
set hold_flops {}
foreach candidate [lrange $candidates 0 [expr {$terms - 1}]] {
  lassign [centre [lindex $candidate 0]] x y
  set hold_flops [concat $hold_flops [take_spare SDFHx1_ASAP7_75t_R $x $y lms_hold_flop]]
}
set order {}
for {set term 0} {$term < $terms} {incr term} {
  lassign [centre [lindex $step_flops $term]] x y
  set best ""
  set best_distance 0
  foreach flop $hold_flops {
    if {$flop in $order} continue
    lassign [centre $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend order $best
}

# Load enables of LMS_HOLD, with the AXI reset and write strobe 0, beside the flops
set strobe_flop [find_cell {u_axi_registers.write_strobes\[0\]*}]
set write_enable [add_gate NOR2x1_ASAP7_75t_R write_enable [list A $write_select_n B $strobe_n] [concat $order $strobe_flop]]
set write_enable_n [add_gate INVx1_ASAP7_75t_R write_enable_n [list A $write_enable] $order]
set hold_load [add_gate NOR2x1_ASAP7_75t_R load [list A $write_enable_n B $axi_reset] $order]
set hold_keep [add_gate NOR2x1_ASAP7_75t_R keep [list A $write_enable B $axi_reset] $order]

# LMS_HOLD registers
# Their value is taken with the AXI reset for the read data, because the read data must stay 0 while
# the reset is registered; the tone path takes the register itself. The read data's gate stands at its
# register and the next value's gate at the LMS_HOLD flop, which may lie apart, so each takes the value
# from a NOR2 of its own beside the flop, and the NOR2's weak output drives one of them.
set used_flops {}
for {set term 0} {$term < $terms} {incr term} {
  set flop [lindex $order $term]
  set data_register [find_cell "u_axi_registers.write_data\\\[$term\\\]*"]
  set hold_n($term) [odb::dbNet_create $block lms_hold_hold_n_$term]
  connect_pin $flop QN $hold_n($term)
  connect_pin $flop CLK $axi_leaf
  set held($term) [add_gate NOR2x1_ASAP7_75t_R held_$term [list A $hold_n($term) B $axi_reset] [list $flop]]
  set data($term) [add_gate INVx1_ASAP7_75t_R write_data_$term [list A [pin_net $data_register QN]]]
  set held_next [add_gate NOR2x1_ASAP7_75t_R held_next_$term [list A $hold_n($term) B $axi_reset] [list $flop]]
  set next [add_gate AO22x1_ASAP7_75t_R next_$term [list A1 $hold_load A2 $data($term) B1 $hold_keep B2 $held_next] [list $flop]]
  connect_pin $flop D $next
  lappend used_flops [$flop getName]
}

# Stitch each flop into the chain just ahead of the nearest register on the same leaf
foreach flop $order {
  lassign [centre $flop] x y
  set best ""
  set best_distance 0
  foreach sink $leaf_sinks {
    if {![string match SDFH* [[$sink getMaster] getName]] || $sink in $order} continue
    lassign [centre $sink] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  connect_pin $flop SI [pin_net $best SI]
  connect_pin $flop SE [pin_net $best SE]
  connect_pin $best SI [pin_net $flop QN]
  puts "eco: [$flop getName] stitched ahead of [plain_name $best]"
}

# Hold a term's step: its step-valid register loads 0 while the term's bit is set
for {set term 0} {$term < $terms} {incr term} {
  set step_flop [lindex $step_flops $term]
  gate_input $step_flop AND2x2_ASAP7_75t_R step_valid_$term [list A @D B $hold_n($term)]
}

# Drive every long new branch through spare buffers
# A new input pin farther than the setting from its driver, on a new net, or from the nearest place of a
# pin that the net had before, on an existing one, is fed through a chain of spare buffers that starts
# there. An existing net that gains several new pins feeds them through a buffer as well, because its
# driver was sized for its own loads. A gate put in front of a register's input stands at the register, so that branch needs none.
# The clock leaf and the tie nets are left as they are.
set chained 0
set branches {}
dict for {name net} $dirty_nets {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [regexp {^spare_[0-9]+_(low|high)$} $name]} continue
  set before [dict get $original_pins $name]
  set starts [lmap id $before {[odb::dbITerm_getITerm $block $id] getInst}]
  set new_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getId] ni $before && [$iterm isInputSignal]} {
      lappend new_pins $iterm
    }
  }
  if {[llength $new_pins] == 0} continue
  if {[llength $starts] == 0} {
    set starts [list [driver $net]]
  }
  set far [dict create]
  foreach iterm $new_pins {
    lassign [centre [$iterm getInst]] x y
    set best ""
    set best_distance 0
    foreach start $starts {
      lassign [centre $start] start_x start_y
      set distance [expr {abs($start_x - $x) + abs($start_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $start
        set best_distance $distance
      }
    }
    if {$best_distance > $lms_hold_direct_um * $dbu || ([llength $before] > 0 && [llength $new_pins] > 1)} {
      dict lappend far $best $iterm
    }
  }
  set branch 0
  dict for {start pins} $far {
    lassign [centre $start] x0 y0
    set length 0
    foreach iterm $pins {
      lassign [centre [$iterm getInst]] x y
      set length [expr {max($length, abs($x - $x0) + abs($y - $y0))}]
    }
    lappend branches [list $length $net $start $pins [string map {lms_hold_ {}} $name]_branch_$branch]
    incr branch
  }
}

# Give every branch its first buffer beside its start, the long ones first, then lead the long ones on
# through the channels between the macros
set chains {}
foreach branch [lsort -integer -decreasing -index 0 $branches] {
  lassign $branch length net start pins label
  lappend chains [start_chain $net $start $pins $label]
}
foreach chain $chains {
  incr chained [extend_chain $chain]
}
puts "eco: $chained spare buffers carry the long branches"

# Count the spares used by type against the expected count
set found [dict create]
foreach spare $used_spares {
  dict incr found [lindex $spare 1]
}
set expected [dict create]
foreach {master count} $lms_hold_expected {
  dict set expected $master $count
}
dict set expected BUFx4_ASAP7_75t_R [expr {$margin_buffers + $chained}]
set mismatches 0
foreach master [lsort -unique [concat [dict keys $found] [dict keys $expected]]] {
  set here [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
  puts [format "eco: %-22s %3d used, expected %3d" $master $here $want]
  if {$here != $want} {
    incr mismatches
  }
}
if {$margin_buffers + $chained > $lms_hold_buffer_budget} {
  puts "eco: [expr {$margin_buffers + $chained}] spare buffers used, budget $lms_hold_buffer_budget"
  incr mismatches
}
if {$mismatches} {
  error "eco: the spares used differ from the expected count by type"
}

# Write the list of used spares for the spare report
set out [open $results/lms_hold_spares.txt w]
puts $out "# spare master use distance_um"
foreach spare $used_spares {
  puts $out [join $spare " "]
}
close $out
puts "eco: [llength $used_spares] spares used, listed in $results/lms_hold_spares.txt"

# Keep the unused spares and their tie nets out of later repairs
foreach master [dict keys $unused] {
  foreach inst [dict get $unused $master] {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Take the old wires off the changed nets that lost a pin, and route every changed net
# A net that only gained pins keeps its wires, and the router adds the branches, so that its own loads
# see the wires that they had.
set rerouted 0
set changed {}
dict for {name net} $dirty_nets {
  if {[$net isSpecial]} continue
  lappend changed $name
  set wire [$net getWire]
  set now [lmap iterm [$net getITerms] {$iterm getId}]
  set kept 1
  foreach id [dict get $original_pins $name] {
    if {$id ni $now} {
      set kept 0
    }
  }
  if {$kept && $wire ne "NULL"} continue
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set out [open $results/lms_hold_nets.txt w]
puts $out [join [lsort $changed] \n]
close $out
puts "eco: [llength $changed] nets changed, $rerouted of them lost a pin and lose their wires"
global_route -end_incremental -guide_file $results/lms_hold.guide \
  -congestion_report_file $results/lms_hold_congestion.rpt
detailed_route -output_drc $results/lms_hold_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 0
set violations [detailed_route_num_drvs]
puts "eco: detailed routing done with $violations violations"
if {$violations} {
  error "eco: detailed routing left $violations violations"
}

# Check that no cell or fill cell changed in master or place
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "eco: cell $name was added"
    incr changed_cells
    continue
  }
  lassign [dict get $start_cells $name] master x y status
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || $master ne [[$inst getMaster] getName] || $status ne [$inst getPlacementStatus]} {
    puts "eco: cell $name changed"
    incr changed_cells
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  incr changed_cells
}
puts "eco: $changed_cells cells added, removed, moved or resized"
if {$changed_cells} {
  error "eco: the change is not in metal and vias alone"
}

# Check that every clock net keeps its sinks, and the AXI leaf gains exactly the three flops
set final_sinks [clock_sinks]
set sink_errors 0
set expected_leaf [lsort [concat [dict get $start_sinks [$axi_leaf getName]] [lmap name $used_flops {string cat $name /CLK}]]]
dict set start_sinks [$axi_leaf getName] $expected_leaf
dict for {name pins} $final_sinks {
  if {![dict exists $start_sinks $name] || [dict get $start_sinks $name] ne $pins} {
    puts "eco: clock net $name differs from the start"
    incr sink_errors
  }
}
if {[dict size $final_sinks] != [dict size $start_sinks]} {
  incr sink_errors
}
puts "eco: $sink_errors clock nets differ from the start and the three flops"
if {$sink_errors} {
  error "eco: the clock nets' sinks changed"
}

# Write the database, the DEF and the netlist
file mkdir $results/final
write_db $results/final/reggiano.odb
write_def $results/final/reggiano.def
write_verilog -remove_cells $fill_cells $results/final/reggiano.v
puts "eco: wrote $results/final/reggiano.def"
write_stage 8_final
report_cell_mix
