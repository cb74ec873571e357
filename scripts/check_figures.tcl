# Cell figures of a layout

source flow/settings.tcl
set def_file $::env(FIGURES_DEF)
set stage $::env(FIGURES_STAGE)
set hold_pattern {^hold([0-9]+|_pad_[0-9]+)$}
set slvt_limit_pct 25.0
set hold_limit_pct 10.0
set start_utilization_pct 52.0
set utilization_tolerance_pct 1.0
set failures {}

# Read the kit and the layout
puts "figures: reading $def_file"
if {![file exists $def_file]} {
  puts "figures: FAIL no layout at $def_file"
  exit 2
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the instances by kind
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set cell_count 0
set slvt_count 0
set hold_area 0.0
set hold_count 0
set fill_count 0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] ||
      [string match DECAP* [$master getName]]} {
    incr fill_count
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_count == 0} {
  puts "figures: FAIL $def_file has no standard cells"
  exit 2
}

# Measure the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "figures: FAIL $def_file has no core area"
  exit 2
}
set utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "figures: %d cells of %.1f um2 (%d of them spares), taps %.1f um2, macros %.1f um2, core %.1f um2, %d fill cells left out" \
  $cell_count $cell_area $spare_count $tap_area $macro_area $core_area $fill_count]

# Compare the starting utilization with its target
if {$stage eq "start"} {
  puts [format "figure utilization_start_pct %.2f (target %.1f within %.1f)" \
    $utilization_pct $start_utilization_pct $utilization_tolerance_pct]
  if {abs($utilization_pct - $start_utilization_pct) > $utilization_tolerance_pct} {
    lappend failures [format "starting utilization %.2f%% is not within %.1f of %.1f%%" \
      $utilization_pct $utilization_tolerance_pct $start_utilization_pct]
  }
} elseif {$stage eq "final"} {

  # Report the final utilization, the SLVT share and the hold buffers
  set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
  set hold_pct [expr {100.0 * $hold_area / $cell_area}]
  puts [format "figure utilization_final_pct %.2f" $utilization_pct]
  puts [format "figure slvt_cells_pct %.2f (%d of %d cells, limit %.0f)" $slvt_pct $slvt_count $cell_count $slvt_limit_pct]
  puts [format "figure hold_buffer_area_pct %.2f (%d buffers, %.1f um2, limit under %.0f)" \
    $hold_pct $hold_count $hold_area $hold_limit_pct]
  if {$slvt_pct > $slvt_limit_pct} {
    lappend failures [format "SLVT share %.2f%% is over %.0f%%" $slvt_pct $slvt_limit_pct]
  }
  if {$hold_pct >= $hold_limit_pct} {
    lappend failures [format "hold buffers take %.2f%% of the cell area, not under %.0f%%" $hold_pct $hold_limit_pct]
  }
} else {
  puts "figures: FAIL unknown stage $stage, give start or final"
  exit 2
}

# Give the verdict
foreach failure $failures {
  puts "figures: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "figures: PASS ($stage)"
