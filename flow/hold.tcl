# Hold repair on the routed layout

source flow/common.tcl
puts "flow: hold repair on the routed wires"

# The last hold repair before this stage works on global-route estimates, and
# the routed clock wires can take some of its margin. This stage times the
# routed wires, extracted as sign-off extracts them, and mends what they break.
read_libraries {slow fast}
read_db $results/7_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_route.spef
}
puts "flow: timing of the routed wires before the repair"
report_corners {slow fast}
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

global_route -start_incremental

# Repair transitions and loads on the routed wires, since the last repair of
# setup can leave a small rebuffer driving a large cell
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 5 -cap_margin 5
puts "flow: design repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement -max_displacement {2 1}

# Hold every placed cell, so that the repair adds buffers and moves nothing
set placed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_cells $inst
    $inst setPlacementStatus LOCKED
  }
}

# Repair hold at both corners against the limit plus the hold margin
# A hold margin just under zero keeps the repair from padding endpoints that already meet it.
set_clock_uncertainty -hold [expr {5 + $hold_margin}] [all_clocks]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin -0.01
puts "flow: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
set_clock_uncertainty -hold 5 [all_clocks]

# Legalize the new buffers beside cells that stay where they are
detailed_placement -max_displacement {2 1}
foreach inst $placed_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins were added or moved
set dirty_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y
    lassign [$inst getLocation] new_x new_y
    if {$master eq [[$inst getMaster] getName] && $x == $new_x && $y == $new_y} continue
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
set changed_nets 0
set removed 0
dict for {name net} $dirty_nets {
  if {[$net isSpecial]} continue
  incr changed_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
# The repair itself takes the wires off the nets that it splits, so some changed nets have none left here
puts "flow: $changed_nets nets to route again, $removed of them still had wires"

# Route the changed nets
global_route -end_incremental -guide_file $results/7_hold.guide \
  -congestion_report_file $results/7_hold_congestion.rpt
detailed_route -output_drc $results/7_hold_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 0
puts "flow: detailed routing done with [detailed_route_num_drvs] violations"

# Count what is still over a limit, on the wires before this stage's routing
puts "flow: [sta::max_slew_violation_count] pins over a transition limit, [sta::max_capacitance_violation_count] over a load limit"

write_stage 7_hold
