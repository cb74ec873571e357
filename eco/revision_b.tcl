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

# List the larger drive strengths of a clock buffer or clock gate
set clock_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
proc larger_clock_cells {master_name} {
  global clock_ladders
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
    return {}
  }
  foreach ladder $clock_ladders {
    set index [lsearch -exact $ladder $size]
    if {$index >= 0} {
      return [lmap larger [lrange $ladder [expr {$index + 1}] end] { [ord::get_db] findMaster $larger$suffix }]
    }
  }
  return {}
}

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

# Index the taps and clock cells by row, since neither may give way to a resized clock driver
set held_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isFixed] && ![dict exists $clock_names [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend held_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Tell whether a cell overlaps a tap or another clock cell in its row
proc overlaps_held {inst} {
  global held_rows
  set box [$inst getBBox]
  if {![dict exists $held_rows [$box yMin]]} {
    return 0
  }
  foreach span [dict get $held_rows [$box yMin]] {
    lassign $span x_min x_max other
    if {$other ne $inst && $x_min < [$box xMax] && $x_max > [$box xMin]} {
      return 1
    }
  }
  return 0
}

# Resize clock drivers in place until every clock pin has its margin
# The tree keeps its buffers, places and sinks, because revision B freezes its topology.
set clock_slew_limit 60.0
set clock_slew_margin 6.0
set clock_resized [dict create]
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

    # Take the first larger size that leaves the taps and clock cells clear
    # A driver against a tap grows toward its other side, keeping that edge where it was.
    set master [$driver getMaster]
    lassign [$driver getLocation] x y
    set fitted ""
    foreach larger [larger_clock_cells [$master getName]] {
      $driver swapMaster $larger
      if {![overlaps_held $driver]} {
        set fitted $larger
        break
      }
      $driver setLocation [expr {$x - [$larger getWidth] + [$master getWidth]}] $y
      if {![overlaps_held $driver]} {
        set fitted $larger
        puts "eco: [$driver getName] grows to the other side"
        break
      }
      $driver setLocation $x $y
    }
    if {$fitted eq ""} {
      $driver swapMaster $master
      puts [format "eco: %s cannot grow in place, %.1f ps on its net" [$driver getName] $worst_ps]
      continue
    }
    dict set clock_resized [$driver getName] [$fitted getName]
    incr resized
  }
  puts "eco: clock round $round resized $resized drivers"
  if {$resized == 0} break
}
puts "eco: [dict size $clock_resized] clock drivers resized"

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

# Legalize the new cells, holding every clock cell where it stands
# The neighbours of a resized clock driver give way instead, because the clock tree keeps its places.
set held {}
foreach inst $clock_cells {
  lappend held [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {1 1}
foreach pair $held {
  lassign $pair inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Find the nets whose pins were added, resized or moved
set rerouted 0
set dirty_nets [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y
    lassign [$inst getLocation] new_x new_y
    if {$master eq [[$inst getMaster] getName] && $x == $new_x && $y == $new_y} continue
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
