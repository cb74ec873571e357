# Revision B ECO

source flow/common.tcl
set start_db $::env(ECO_START)
puts "eco: revision B on $start_db"

# Read both corners, the database and the revision B constraints
read_libraries {slow fast}
read_db $start_db
set ::clock_tree_built 1
read_sdc constraints/func_b.sdc
release_scan_enable
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Read the revision A parasitics of the sign-off extraction
set start_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
puts "eco: timing of revision A under the revision B limits"
report_corners {slow fast}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Record every cell and the pin count of every net
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [llength [$net getITerms]]
}
puts "eco: [dict size $start_cells] cells at the start"

# Hold the spare cells and their tie nets
# Revision B neither moves, resizes nor uses a spare, so that each revision keeps its own for later changes.
set spare_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
  dict set spare_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
  $inst setDoNotTouch 1
}
puts "eco: [dict size $spare_cells] spare cells held"

global_route -start_incremental

source flow/clock_cells.tcl

# Find the clock cells, which drive the clock nets
set clock_cells {}
set clock_names [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [$iterm getInst]
      dict set clock_names [[$iterm getInst] getName] 1
    }
  }
}

# Index the placed cells by row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend row_cells $y $inst
  }
}

# Tell whether a cell must keep its place
proc holds_place {inst} {
  global clock_names spare_cells row_height
  set box [$inst getBBox]
  return [expr {[$inst isFixed] || [dict exists $clock_names [$inst getName]] \
    || [dict exists $spare_cells [$inst getName]] || [$box yMax] - [$box yMin] > $row_height}]
}

# Find the moves of the data cells that make room for a grown clock driver
# The driver keeps its origin and grows east, so the data cells in the way are
# pushed east in a chain until a gap takes up the overlap. There is no room when
# the chain meets a tap, clock cell, spare or fixed cell or the row's end, or
# would move a data cell more than 2 um from its start.
set move_limit [expr {2 * [$block getDbUnitsPerMicron]}]
proc room_for {driver} {
  global row_cells row_spans start_cells move_limit
  set box [$driver getBBox]
  set y [$box yMin]
  set line {}
  foreach inst [dict get $row_cells $y] {
    set cell_box [$inst getBBox]
    if {$inst ne $driver && [$cell_box xMin] >= [$box xMin]} {
      lappend line [list [$cell_box xMin] [$cell_box xMax] $inst]
    }
  }
  set edge [$box xMax]
  set row_end $edge
  foreach span [dict get $row_spans $y] {
    lassign $span span_min span_max
    if {$span_min <= [$box xMin] && [$box xMin] < $span_max} {
      set row_end $span_max
    }
  }
  if {$edge > $row_end} {
    return [list blocked "the end of its row"]
  }
  set moves {}
  foreach entry [lsort -integer -index 0 $line] {
    lassign $entry x_min x_max inst
    if {$x_min >= $edge} break
    set name [$inst getName]
    if {[holds_place $inst] || ![dict exists $start_cells $name]} {
      return [list blocked "$name ([[$inst getMaster] getName])"]
    }
    lassign [$inst getLocation] x inst_y
    set new_x [expr {$x + $edge - $x_min}]
    lassign [dict get $start_cells $name] - start_x start_y
    if {abs($new_x - $start_x) + abs($inst_y - $start_y) > $move_limit} {
      return [list blocked "$name, which would move more than 2 um"]
    }
    set edge [expr {$edge + $x_max - $x_min}]
    if {$edge > $row_end} {
      return [list blocked "the end of its row"]
    }
    lappend moves [list $inst $new_x $inst_y]
  }
  return [list room $moves]
}

# Resize clock drivers in place until every clock pin has its margin
# The tree keeps its buffers, places and sinks, because revision B freezes its
# topology. A driver takes the first stronger cell that the data cells beside
# it can make room for, and keeps its cell when none can.
set clock_slew_limit 60.0
set clock_slew_margin 6.0
set clock_resized [dict create]
set clock_kept [dict create]
set gave_way [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst_ps 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst_ps [expr {max($worst_ps, [get_property $pin slew_max])}]
    }
    if {$driver eq "" || $worst_ps <= $clock_slew_limit - $clock_slew_margin} continue
    set name [$driver getName]
    if {[dict exists $clock_kept $name]} continue

    # Try each stronger cell at the driver's own origin
    set master [$driver getMaster]
    lassign [$driver getLocation] x y
    set fitted ""
    set blocker ""
    foreach stronger [stronger_clock_cells [$master getName]] {
      $driver swapMaster $stronger
      $driver setLocation $x $y
      lassign [room_for $driver] result detail
      if {$result eq "room"} {
        set fitted $stronger
        break
      }
      if {$blocker eq ""} {
        set blocker "[$stronger getName] meets $detail"
      }
    }
    if {$fitted eq ""} {
      $driver swapMaster $master
      $driver setLocation $x $y
      dict set clock_kept $name [$master getName]
      if {$blocker eq ""} {
        set blocker "its ladder has no stronger cell"
      }
      puts [format "eco: %s keeps %s in place, since %s, %.1f ps on its net" $name [$master getName] $blocker $worst_ps]
      continue
    }

    # Push the data cells in the way east
    foreach move $detail {
      lassign $move inst new_x new_y
      lassign [dict get $start_cells [$inst getName]] - start_x start_y
      $inst setLocation $new_x $new_y
      dict set gave_way [$inst getName] $inst
      puts [format "eco: %s moves %.3f um east for %s" [$inst getName] \
        [expr {double($new_x - $start_x) / [$block getDbUnitsPerMicron]}] $name]
    }
    if {$blocker eq ""} {
      puts [format "eco: %s resized from %s to %s in place, %.1f ps on its net" $name [$master getName] [$fitted getName] $worst_ps]
    } else {
      puts [format "eco: %s resized from %s to %s in place, since %s, %.1f ps on its net" $name [$master getName] [$fitted getName] $blocker $worst_ps]
    }
    set first [expr {[dict exists $clock_resized $name] ? [lindex [dict get $clock_resized $name] 0] : [$master getName]}]
    dict set clock_resized $name [list $first [$fitted getName]]
    incr resized
  }
  puts "eco: clock round $round resized $resized drivers"
  if {$resized == 0} break
}
puts "eco: [dict size $clock_resized] clock drivers resized in place, [dict size $gave_way] data cells moved aside, [dict size $clock_kept] drivers kept their cell"
dict for {name sizes} $clock_resized {
  puts "eco: clock driver $name [lindex $sizes 0] -> [lindex $sizes 1]"
}

# Hold the clock tree and every placed cell, so that the repairs add buffers and move nothing
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
set placed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_cells $inst
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $clock_cells] clock cells and [llength $placed_cells] placed cells held"

# Repair data transitions with a margin for the sign-off extraction
repair_design -slew_margin 8

# Recover setup with cells of the same footprint
# A stronger clock driver speeds its branch, and the paths that it captures lose
# that time. A swap of threshold voltage on them moves no cell and keeps every wire.
set eco_setup_margin 10
foreach inst $placed_cells {
  $inst setPlacementStatus PLACED
}
repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint -skip_cell_moves \
  -skip_placing_again -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_remap
foreach inst $placed_cells {
  $inst setPlacementStatus LOCKED
}

# Repair hold at both corners against 4 ps more than the limit
# The margin covers the gap to the sign-off timer, and a hold margin just under
# zero keeps the repair from padding endpoints that already meet it.
set_clock_uncertainty -hold 14 [all_clocks]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin -0.01
puts "eco: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
set_clock_uncertainty -hold 10 [all_clocks]

# Release the held cells
foreach inst $placed_cells {
  $inst setPlacementStatus PLACED
}
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

# Count the cells that the edits added or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco: $changed cells added or resized"

# Legalize the new cells, holding the clock cells, the spares and the data cells that gave way
# The cells that gave way are legal already, and holding them keeps their moves as listed above.
set spare_insts [lmap name [dict keys $spare_cells] { $block findInst $name }]
set held {}
foreach inst [concat $clock_cells [dict values $gave_way] $spare_insts] {
  lappend held [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {1 1}
foreach pair $held {
  lassign $pair inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Check that every clock cell kept its origin
foreach inst $clock_cells {
  lassign [dict get $start_cells [$inst getName]] - x y
  if {[$inst getLocation] ne [list $x $y]} {
    error "eco: clock cell [$inst getName] moved from $x $y to [$inst getLocation]"
  }
}
puts "eco: [llength $clock_cells] clock cells at their start origins"

# Find the nets whose pins were added, resized or moved
# A cell swapped for another threshold voltage keeps its pins, so its nets keep their wires.
proc footprint {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} size
  return $size
}
set rerouted 0
set dirty_nets [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y
    lassign [$inst getLocation] new_x new_y
    if {$x == $new_x && $y == $new_y && [footprint $master] eq [footprint [[$inst getMaster] getName]]} continue
    if {$x != $new_x || $y != $new_y} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set dirty_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] != [llength [$net getITerms]]} {
    dict set dirty_nets $name $net
  }
}
puts "eco: $moved cells moved"

# Take the old wires off those nets
dict for {name net} $dirty_nets {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"

# Route the changed nets
global_route -end_incremental -guide_file $results/eco_route.guide \
  -congestion_report_file $results/eco_congestion.rpt
detailed_route -output_drc $results/eco_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 0
puts "eco: detailed routing done with [detailed_route_num_drvs] violations"

# Fill the empty sites and join the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/eco_$net.rpt
}

# Check that every spare stands as it was, with the same connections
set spares_found 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spares_found
  set name [$inst getName]
  if {![dict exists $spare_cells $name]} {
    error "eco: spare $name was added"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if {[dict get $spare_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]} {
    error "eco: spare $name was moved, resized or connected"
  }
}
if {$spares_found != [dict size $spare_cells]} {
  error "eco: [expr {[dict size $spare_cells] - $spares_found}] spares were removed"
}
puts "eco: $spares_found spare cells unchanged"

# Write the database, the DEF and the netlist
write_db $results/reggiano_b.odb
write_def $results/reggiano_b.def
write_verilog -remove_cells $fill_cells $results/reggiano_b.v
puts "eco: wrote $results/reggiano_b.def"

# Report the cell mix
report_cell_mix
