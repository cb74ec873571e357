# Repair on the routed layout

source flow/common.tcl
puts "flow: repair on the routed wires"

# The repairs before this stage work on estimates. This stage times the routed
# wires, extracted as sign-off extracts them, repairs transitions to revision B's
# target and hold at both corners, routes what changed, extracts it again, and
# goes on until a round changes nothing.
read_libraries {slow fast}
read_db $results/7_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $results/7_route.spef
source flow/clock_cells.tcl

# Worst transition over the pins of a net, driver and loads
proc clock_net_slew {net} {
  set worst_ps 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst_ps [expr {max($worst_ps, [get_property $pin slew_max])}]
  }
  return $worst_ps
}

# Bring late port registers toward the mean clock arrival
# The port budgets count from the mean arrival over every register, so a port
# register on a late branch of the tree loses its lateness from its budget.
# The nearest clock buffer above it that has a faster threshold voltage of the
# same size takes it, which keeps its footprint, pins and wires. Revision B's
# faster clock drivers lower the mean by about 6 ps, hence an aim well under
# the 30 ps bound. Late arrivals at the slow corner stand for the midway ones.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set port_skew_aim 20.0
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[string match fake* [get_property $inst ref_name]]} continue
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
  dict set clock_pins [get_full_name $inst] $pin
}
set data_inputs {}
foreach port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] ni {clk aclk_en scan_en} && ![string match scan_in* [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [get_ports * -filter "direction == output"] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $clock_pins $name]} {
    dict set port_registers $name 1
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[$pin instance] eq "NULL"} continue
  set name [get_full_name [$pin instance]]
  if {[dict exists $clock_pins $name]} {
    dict set port_registers $name 1
  }
}
set faster_flavor {R L L SL}
set swapped_buffers [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
  set total 0.0
  dict for {name pin} $clock_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [dict size $clock_pins]}]

  # Find the buffer to speed up for each late port register
  set chosen [dict create]
  set worst 0.0
  dict for {name -} $port_registers {
    set late [expr {[get_property [dict get $clock_pins $name] arrival_max_rise] - $mean}]
    set worst [expr {max($worst, $late)}]
    if {$late <= $port_skew_aim} continue
    set net [[[$block findInst $name] findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {[regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L)$} [[$buffer getMaster] getName] -> size flavor]} {
        dict set chosen [$buffer getName] ${size}_ASAP7_75t_[dict get $faster_flavor $flavor]
        break
      }
      set net "NULL"
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set net [$iterm getNet]
        }
      }
    }
  }
  puts [format "flow: port skew pass %d, latest port register %.1f ps after the mean of %.1f ps" $pass $worst $mean]
  if {[dict size $chosen] == 0} break
  dict for {name master} $chosen {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    dict set swapped_buffers $name $master
    puts "flow: clock buffer $name takes $master"
  }
}
puts "flow: [dict size $swapped_buffers] clock buffers sped up for the port registers"

for {set round 1} {$round <= $routed_rounds} {incr round} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "flow: round $round, timing of the routed wires before the repair"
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

  global_route -start_incremental

  # Resize the drivers of clock nets over the clock target
  # The transition repair below leaves clock nets alone. An SRAM clock buffer
  # hangs on a tree net above its nearest leaf, whose driver the tree builder
  # sized without that buffer's wire, so every pin of the tree is timed here,
  # buffers' inputs included. A driver takes the first stronger cell with which
  # its net meets the target on this round's wires, or the last on its ladder;
  # the placement below makes room for it and the router rewires its nets.
  set clock_target [expr {$routed_clock_max_transition * (1.0 - $routed_slew_margin / 100.0)}]
  set clock_resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    set before_ps [clock_net_slew $net]
    if {$before_ps <= $clock_target} continue
    set master [$driver getMaster]
    set after_ps $before_ps
    foreach stronger [stronger_clock_cells [$master getName]] {
      $driver swapMaster $stronger
      set after_ps [clock_net_slew $net]
      if {$after_ps <= $clock_target} break
    }
    if {[$driver getMaster] eq $master} {
      puts [format "flow: clock driver %s (%s) has no stronger cell, %.1f ps on its net" [$driver getName] [$master getName] $before_ps]
      continue
    }
    puts [format "flow: clock driver %s from %s to %s, %.1f to %.1f ps on its net (target %.1f ps)" \
      [$driver getName] [$master getName] [[$driver getMaster] getName] $before_ps $after_ps $clock_target]
    incr clock_resized
  }
  puts "flow: $clock_resized clock drivers resized"

  # Repair transitions and loads to revision B's target
  set cells_before [llength [$block getInsts]]
  set_max_transition $routed_max_transition [current_design]
  repair_design -slew_margin $routed_slew_margin -cap_margin 5
  set design_cells [expr {[llength [$block getInsts]] - $cells_before}]
  puts "flow: design repair added $design_cells cells"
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
  set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
  puts "flow: hold repair added $hold_cells cells"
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
  if {$changed_nets == 0} break
  detailed_route -output_drc $results/7_hold_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 0
  puts "flow: detailed routing done with [detailed_route_num_drvs] violations"

  # Extract the new wires as sign-off does, for the next round
  set spef $results/7_hold_$round.spef
  write_def $results/7_hold_$round.def
  set ::env(EXTRACT_DEF) $results/7_hold_$round.def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -threads [ord::thread_count] -exit scripts/extract_spef.tcl > $results/7_hold_${round}_spef.log 2>@1
  puts "flow: round $round extracted to $spef"
}
if {$round > $routed_rounds} {
  puts "flow: the last of $routed_rounds rounds still changed the layout"
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Check hold as sign-off does, one mode and corner a session, and pad the pins that miss
# With both corners in one session, the AXI clock's generated latency mixes them, so the rounds
# above can pass an endpoint of that clock that one corner alone fails.
set pad_master [[ord::get_db] findMaster $hold_pad_cell]
set pads 0
for {set check 1} {$check <= 2} {incr check} {
  write_def $results/7_hold_check.def
  write_verilog $results/7_hold_check.v
  set ::env(EXTRACT_DEF) $results/7_hold_check.def
  set ::env(EXTRACT_SPEF) $results/7_hold_check.spef
  exec openroad -no_init -threads [ord::thread_count] -exit scripts/extract_spef.tcl > $results/7_hold_check_spef.log 2>@1
  set missing [dict create]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(TIMING_CORNER) $corner
      set ::env(TIMING_NETLIST) $results/7_hold_check.v
      set ::env(TIMING_SPEF) $results/7_hold_check.spef
      set ::env(TIMING_SDC) constraints/$mode.sdc
      set ::env(TIMING_FIGURES) $results/7_hold_check_${mode}_$corner.txt
      set ::env(TIMING_SLACK) $results/7_hold_check_${mode}_${corner}_slack.txt
      exec $::env(LAYOUT_TOOL) -threads 2 -exit scripts/layout_timing.tcl > $results/7_hold_check_${mode}_$corner.log 2>@1
      set file [open $::env(TIMING_SLACK)]
      while {[gets $file line] >= 0} {
        lassign $line check_kind check_corner pin slack
        if {$check_kind eq "hold" && $slack < $hold_margin} {
          dict set missing $pin 1
        }
      }
      close $file
    }
  }
  if {[dict size $missing] == 0} {
    puts "flow: hold met in both modes at both corners, timed one corner a session"
    break
  }
  puts "flow: check $check, [dict size $missing] pins miss hold when timed one corner a session"

  # Put a delay cell in front of each pin that misses
  global_route -start_incremental
  foreach name [dict keys $missing] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set pad [odb::dbInst_create $block $pad_master "hold_pad_$pads"]
    set pad_net [odb::dbNet_create $block "hold_pad_net_$pads"]
    $iterm disconnect
    $iterm connect $pad_net
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    lassign [[$iterm getInst] getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr pads
  }
  set placed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_pad_* [$inst getName]]} {
      lappend placed_cells $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {5 2}
  foreach inst $placed_cells {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
  global_route -end_incremental -guide_file $results/7_hold.guide \
    -congestion_report_file $results/7_hold_congestion.rpt
  detailed_route -output_drc $results/7_hold_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 0
  puts "flow: $pads delay cells in all, detailed routing done with [detailed_route_num_drvs] violations"
}

# Count what is still over a limit, on the wires of the last extraction
puts "flow: [sta::max_slew_violation_count] pins over a transition limit, [sta::max_capacitance_violation_count] over a load limit"

write_stage 7_hold
