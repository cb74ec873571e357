# Floorplan

source flow/common.tcl
puts "flow: floorplan"

# Read the kit and the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_libraries slow
read_verilog $results/1_synth.v
link_design $top_module
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Swap every flop for its scan twin, whose QN matches the plain flop's
set scan_en_net [$block findNet $scan_en_port]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_.*)$} $master_name -> kind suffix]} continue
  set twin [[ord::get_db] findMaster [dict get $scan_flop_twins $kind]$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
puts "flow: swapped $swapped flops for scan flops"

# Put the test enable of every clock gate on scan_en
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne "NULL" && [$old_net getName] eq $scan_en_port} continue
  $test_enable disconnect
  [$inst findITerm SE] connect $scan_en_net
  if {$old_net eq "NULL"} continue
  set drivers {}
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach tie $drivers {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }
}

# Sum the area of cells, taps and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Take release 1.0's outline, and check that it lies on the row and site grid
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign $die_box die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error "the core of $core_box is not a whole number of sites and rows"
}
set core_area [expr {$core_width * $core_height}]
puts [format "flow: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d sites, %d rows), starting utilization without taps %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {round($sites)}] [expr {round($rows)}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "flow: die %.3f x %.3f um, height / width %.5f, core at %.3f um from the south edge" \
  $die_x1 $die_y1 [expr {$die_y1 / $die_x1}] $core_y0]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master, in the order of their instance names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set histories [macros_of fakeram7_2048x39]
set spectra [macros_of fakeram7_256x256]
set couplings [macros_of fakeram_256x128]
set fft_delays [concat [macros_of fakeram_256x64] [macros_of fakeram7_128x64] [macros_of fakeregfile_64x64]]
if {[llength $histories] != 3 || [llength $spectra] != 3 || [llength $couplings] != 3 || [llength $fft_delays] != 4} {
  error "expected 3 history, 3 spectrum, 3 coupling and 4 delay macros"
}

# Snap a macro origin to the site grid in x and to the M4 tracks in y
proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
set track_pitch 0.048

# Place the history column in the north-west: H0 and H1 face across a channel, H2 backs onto H1
lassign [macro_size [lindex $histories 0]] history_width history_height
set history_y [expr {floor(($core_y1 - $history_height) / $track_pitch) * $track_pitch}]
set history_x0 $core_x0
set history_x1 [snap [expr {$history_x0 + $history_width + $history_channel}] $site_width]
set history_x2 [expr {$history_x1 + $history_width}]
place_macro -macro_name [lindex $histories 0] -location [list $history_x0 $history_y] -orientation MY -exact
place_macro -macro_name [lindex $histories 1] -location [list $history_x1 $history_y] -orientation R0 -exact
place_macro -macro_name [lindex $histories 2] -location [list $history_x2 $history_y] -orientation MY -exact

# Place the term slices in the south: spectrum bank and coupling bank face across a channel
lassign [macro_size [lindex $spectra 0]] spectrum_width spectrum_height
lassign [macro_size [lindex $couplings 0]] coupling_width coupling_height
set slice_y [snap [expr {$core_y0 + $axi_band_height}] $track_pitch]
set slice_x $core_x0
foreach spectrum $spectra coupling $couplings {
  set coupling_x [snap [expr {$slice_x + $spectrum_width + $slice_channel}] $site_width]
  place_macro -macro_name $spectrum -location [list $slice_x $slice_y] -orientation MY -exact
  place_macro -macro_name $coupling -location [list $coupling_x $slice_y] -orientation R0 -exact
  set slice_x [expr {$coupling_x + $coupling_width}]
}
set slice_x1 $slice_x
set slice_y1 [expr {$slice_y + max($spectrum_height, $coupling_height)}]

# Stack the FFT delay macros down the north-east corner, pins facing the FFT
# Keep one halo between neighbours, because abutting macros put their M4 pins too close.
set delay_y [expr {$core_y1 + $macro_halo}]
foreach delay $fft_delays {
  lassign [macro_size $delay] delay_width delay_height
  set delay_y [expr {floor(($delay_y - $macro_halo - $delay_height) / $track_pitch) * $track_pitch}]
  set delay_x [expr {floor(($core_x1 - $delay_width) * 1000) / 1000.0}]
  place_macro -macro_name $delay -location [list $delay_x $delay_y] -orientation R0 -exact
}

# Check every macro: allowed orientation, inside the core, on the grid, no overlap
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < $core_x0 * $dbu - 1 || [$box yMin] < $core_y0 * $dbu - 1 ||
      [$box xMax] > $core_x1 * $dbu + 1 || [$box yMax] > $core_y1 * $dbu + 1} {
    error "macro $name lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed $inst
}
puts "flow: placed [llength $placed] macros"

# Hold every macro to release 1.0's origin and orientation
dict for {master origins} $release_macros {
  set names [macros_of $master]
  if {[llength $names] != [llength $origins]} {
    error "expected [llength $origins] macros of $master, found [llength $names]"
  }
  foreach name $names origin $origins {
    lassign $origin want_x want_y want_orient
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set orient [dict get {R0 R0 MY MY MX MX R180 R180} [$inst getOrient]]
    if {$x != round($want_x * $dbu) || $y != round($want_y * $dbu) || $orient ne $want_orient} {
      error [format "macro %s at %.3f %.3f %s, release 1.0 has %.3f %.3f %s" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient $want_x $want_y $want_orient]
    }
  }
}
puts "flow: every macro stands at release 1.0's origin and orientation"

# Keep cells out of the narrow gap east of the slices and above the history column
set gaps {}
if {$core_x1 - $slice_x1 > 0 && $core_x1 - $slice_x1 < $narrow_gap} {
  lappend gaps [list $slice_x1 $slice_y $core_x1 $slice_y1]
}
if {$core_y1 - $history_y - $history_height > 0} {
  lappend gaps [list $history_x0 [expr {$history_y + $history_height}] [expr {$history_x2 + $history_width}] $core_y1]
}
foreach gap $gaps {
  lassign [lmap value $gap { expr {int(round($value * $dbu))} }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
if {$history_y - $slice_y1 < 2 * $macro_halo} {
  error "the history column reaches the slices; the core is too short"
}

# Cut the rows around the macros for the halos, then place taps and end caps
# Drop row pieces narrower than the gap limit, because the taps beside a macro
# leave such short rows unprotected and no useful logic fits there.
tapcell -distance $tap_distance \
  -row_min_width $narrow_gap \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Place the pins where release 1.0 placed them
# Pin placement follows the netlist, so the places of release 1.0's floorplan (receive west, corrected
# tones east, transmit north, the rest south) stand in flow/pins.tcl and every later netlist takes them.
source flow/pins.tcl
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    $pin setPlacementStatus PLACED
  }
}

# Read the constraints, to catch names that match nothing
read_constraints

write_stage 2_floorplan
