# Repair of the term switch on its routed wires

source flow/common.tcl
puts "eco: repair of the patched layout on the routed wires"

# Read both corners, the patched database and its parasitics, extracted as sign-off extracts them
read_libraries {slow fast}
read_db $results/1_patch.odb
set ::clock_tree_built 1
read_constraints
release_scan_enable
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $results/1_patch.spef
}
puts "eco: timing of the patched layout before the repair"
report_corners {slow fast}

# Report the worst setup path through the new logic
proc report_new_logic {label} {
  set pins [get_pins -of_objects [get_cells {term_switch_* *term_off* *lane_enable*}] -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0]
  puts [format "eco: %s, worst setup path through the new logic %.1f ps, from %s to %s" $label \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_new_logic "before the repair"

# Hold every cell of the base, so that the repairs work only on the new logic and add buffers
# The base cells are told apart from the patch by name, since the patch names all its cells.
set start_cells [dict create]
set start_pins [dict create]
set base_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![string match term_switch_* $name] && ![string match *term_off* $name] && ![string match *lane_enable* $name]} {
    lappend base_cells [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [llength [$net getITerms]]
}
puts "eco: [llength $base_cells] base cells held"

global_route -start_incremental

# Repair setup on the extracted wires, with the timers' gap as its margin
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $hold_margin
puts "eco: setup repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Repair transitions and loads, as the routed stage of the flow does
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 5 -cap_margin 5
puts "eco: design repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement -max_displacement {30 10}

# Repair hold at both corners against the limit plus the hold margin
set_clock_uncertainty -hold [expr {5 + $hold_margin}] [all_clocks]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin -0.01
puts "eco: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
set_clock_uncertainty -hold 5 [all_clocks]
detailed_placement -max_displacement {30 10}
check_placement -verbose

# Release the base cells and check that none moved
set moved 0
foreach pair $base_cells {
  lassign $pair inst status
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
  lassign [dict get $start_cells [$inst getName]] master x y
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || $master ne [[$inst getMaster] getName]} {
    incr moved
  }
}
puts "eco: $moved base cells moved or resized"

# Take the wires off every net whose pins were added, resized or moved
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
set removed 0
dict for {name net} $dirty_nets {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: [dict size $dirty_nets] nets to route again, $removed of them still had wires"

# Route the changed nets
global_route -end_incremental -guide_file $results/2_repair.guide \
  -congestion_report_file $results/2_repair_congestion.rpt
detailed_route -output_drc $results/2_repair_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 0
puts "eco: detailed routing done with [detailed_route_num_drvs] violations"
puts "eco: [sta::max_slew_violation_count] pins over a transition limit, [sta::max_capacitance_violation_count] over a load limit"
report_new_logic "after the repair, on estimated wires of the new nets"

write_stage 2_repair
