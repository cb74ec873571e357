# Spare cells

source flow/common.tcl
puts "flow: spare cells"

# Read the routed database and the functional constraints
read_libraries {slow fast}
read_db $results/7_hold.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record and lock every cell of the start
# The spares go into free sites found here, so no cell of the start may move.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
puts "flow: [dict size $start_cells] cells at the start, all locked"

# Find the macros of each kind
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "flow: no macro $master_name"
  }
  return [lsort -command compare_x $found]
}

proc compare_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# Find the core and the regions from the rows and the macros
set core_x0 1e12
set core_y0 1e12
set core_x1 -1e12
set core_y1 -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set spectrum_banks [macros_of fakeram7_256x256]
set coupling_banks [macros_of fakeram_256x128]
set history_banks [macros_of fakeram7_2048x39]
set slice_y0 1e12
set slice_y1 -1e12
foreach inst [concat $spectrum_banks $coupling_banks] {
  set slice_y0 [expr {min($slice_y0, [[$inst getBBox] yMin])}]
  set slice_y1 [expr {max($slice_y1, [[$inst getBBox] yMax])}]
}
set history_y0 1e12
set history_x1 -1e12
foreach inst $history_banks {
  set history_y0 [expr {min($history_y0, [[$inst getBBox] yMin])}]
  set history_x1 [expr {max($history_x1, [[$inst getBBox] xMax])}]
}

# Regions as boxes in database units: name, x0, y0, x1, y1
set regions [list [list axi $core_x0 $core_y0 $core_x1 $slice_y0]]
set term 0
foreach spectrum $spectrum_banks {
  set east [[$spectrum getBBox] xMax]
  set coupling ""
  foreach candidate $coupling_banks {
    if {[[$candidate getBBox] xMin] >= $east} {
      set coupling $candidate
      break
    }
  }
  if {$coupling eq ""} {
    error "flow: no coupling bank east of [$spectrum getName]"
  }
  lappend regions [list channel$term $east $slice_y0 [[$coupling getBBox] xMin] $slice_y1]
  incr term
}
set slice_x1 [[[lindex $coupling_banks end] getBBox] xMax]
lappend regions [list rest $slice_x1 $slice_y0 $core_x1 $slice_y1]
lappend regions [list tone $core_x0 $slice_y1 $core_x1 $history_y0]

lappend regions [list north $history_x1 $history_y0 $core_x1 $core_y1]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  puts [format "flow: region %-9s %8.2f %8.2f to %8.2f %8.2f um" $name \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# Index the free spans of every row
# A span is free of every cell and macro of the start; spans shrink as spares are placed.
set min_gap [expr {$spare_min_gap_sites * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set row_height 0
set rows {}
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_boxes all [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set taken {}
  if {[dict exists $row_cells [$box yMin]]} {
    set taken [lsort -integer -index 0 [dict get $row_cells [$box yMin]]]
  }
  foreach macro [dict get $macro_boxes all] {
    lassign $macro x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend taken [list $x0 $x1]
    }
  }
  set taken [lsort -integer -index 0 $taken]
  set spans {}
  set x [$box xMin]
  foreach span $taken {
    lassign $span low high
    if {$low > $x} {
      lappend spans [list $x [expr {min($low, [$box xMax])}]]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$box xMax]} {
    lappend spans [list $x [$box xMax]]
  }
  set spans [lmap span $spans { expr {[lindex $span 1] - [lindex $span 0] >= $min_gap ? $span : [continue]} }]
  lappend rows [list [$box yMin] [$box xMin] $site_width [$row getOrient] $spans]
}
set rows [lsort -integer -index 0 $rows]
puts "flow: [llength $rows] rows indexed"

# Move a point that falls on a macro or its halo to the nearest edge of the halo inside the region
# Registers crowd the macro edges, so a point there is moved rather than dropped.
proc clear_of_macros {x y x0 y0 x1 y1} {
  global macro_boxes halo
  foreach macro [dict get $macro_boxes all] {
    lassign $macro mx0 my0 mx1 my1
    set mx0 [expr {$mx0 - $halo}]
    set my0 [expr {$my0 - $halo}]
    set mx1 [expr {$mx1 + $halo}]
    set my1 [expr {$my1 + $halo}]
    if {$x <= $mx0 || $x >= $mx1 || $y <= $my0 || $y >= $my1} continue
    set best ""
    foreach {distance new_x new_y} [list [expr {$x - $mx0}] $mx0 $y [expr {$mx1 - $x}] $mx1 $y \
                                         [expr {$y - $my0}] $x $my0 [expr {$my1 - $y}] $x $my1] {
      if {$new_x < $x0 || $new_x > $x1 || $new_y < $y0 || $new_y > $y1} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $new_x $new_y]
      }
    }
    if {$best eq ""} {
      return {"" ""}
    }
    lassign $best distance x y
  }
  return [list $x $y]
}

# Plan the groups of each region on its pitch
# Every group has the gates and buffers; the flop goes only into every flop_every-th group.
set halo [expr {round($macro_halo * $dbu)}]
set groups {}
dict for {name plan} $spare_plan {
  lassign $plan pitch_x pitch_y flop_every
  set matched 0
  foreach region $regions {
    lassign $region region_name x0 y0 x1 y1
    if {$region_name ne $name} continue
    set matched 1
    set columns [expr {max(1, round(double($x1 - $x0) / $dbu / $pitch_x))}]
    set lines [expr {max(1, round(double($y1 - $y0) / $dbu / $pitch_y))}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
        set y [expr {round($y0 + ($line + 0.5) * ($y1 - $y0) / $lines)}]
        lassign [clear_of_macros $x $y $x0 $y0 $x1 $y1] x y
        if {$x eq ""} continue
        set flop [expr {($line + $column) % $flop_every == 0}]
        lappend groups [list $name $x $y $flop]
      }
    }
  }
  if {!$matched} {
    error "flow: the spare plan names region $name, which the floorplan lacks"
  }
}

# Check the plan against the counts recorded from the survey
set planned [dict create]
foreach group $groups {
  lassign $group name x y flop
  dict incr planned "$name groups"
  dict incr planned "$name flops" $flop
}
set mismatches 0
dict for {name counts} $spare_expected_groups {
  lassign $counts expected_groups expected_flops
  set groups_here [expr {[dict exists $planned "$name groups"] ? [dict get $planned "$name groups"] : 0}]
  set flops_here [expr {[dict exists $planned "$name flops"] ? [dict get $planned "$name flops"] : 0}]
  puts [format "flow: region %-9s %3d groups, %3d with a flop, expected %3d and %3d" $name $groups_here $flops_here $expected_groups $expected_flops]
  if {$groups_here != $expected_groups || $flops_here != $expected_flops} {
    incr mismatches
  }
}
if {$mismatches} {
  error "flow: the group plan differs from the expected counts in $mismatches regions"
}

# Find the free place nearest a point for a cell of the given width
# Only spans of at least spare_min_gap_sites sites are used, so that the fullest rows
# keep their short gaps for the buffers of later repairs.
proc nearest_place {x y width} {
  global rows min_gap row_height dbu spare_search_um
  set reach [expr {round($spare_search_um * $dbu)}]
  set best ""
  set best_distance 0
  set row_index 0
  foreach row $rows {
    lassign $row row_y row_x site_width orient spans
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $reach || ($best ne "" && $dy >= $best_distance)} {
      incr row_index
      continue
    }
    set span_index 0
    foreach span $spans {
      lassign $span low high
      if {$high - $low >= $width} {
        set offset [expr {round(double($x - $width / 2 - $row_x) / $site_width) * $site_width + $row_x}]
        set left [expr {max($low, min($offset, $high - $width))}]
        set left [expr {$row_x + (($left - $row_x + $site_width - 1) / $site_width) * $site_width}]
        if {$left + $width <= $high} {
          set distance [expr {abs($left + $width / 2 - $x) + $dy}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $row_index $span_index $left $row_y $orient]
            set best_distance $distance
          }
        }
      }
      incr span_index
    }
    incr row_index
  }
  if {$best eq ""} {
    error [format "flow: no free span within %.0f um of (%.2f, %.2f)" $spare_search_um [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $best
}

# Find the clock gate or clock port above a clock net, through buffers and inverters
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[dict exists $clock_sources $name]} {
    return [dict get $clock_sources $name]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$source ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
        }
      }
    }
  }
  dict set clock_sources $name $source
  return $source
}

# List the clock sources whose leaf nets pass within reach of a point
proc sources_within {x y} {
  global leaf_pins clock_reach
  set column [expr {$x / $clock_reach}]
  set line [expr {$y / $clock_reach}]
  set found [dict create]
  for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
    for {set j [expr {$line - 1}]} {$j <= $line + 1} {incr j} {
      if {![dict exists $leaf_pins $i,$j]} continue
      foreach pin [dict get $leaf_pins $i,$j] {
        lassign $pin pin_x pin_y source
        if {abs($pin_x - $x) + abs($pin_y - $y) <= $clock_reach} {
          dict set found $source 1
        }
      }
    }
  }
  return [dict keys $found]
}

# List the registers not yet served that a flop at a point would serve
# A register is served by a flop within the bar that reaches a leaf net of its own clock gate
# or of the plain clock of its domain.
proc registers_served {x y} {
  global waiting served hard spare_bar
  set column [expr {$x / $spare_bar}]
  set line [expr {$y / $spare_bar}]
  set found [dict create]
  foreach source [sources_within $x $y] {
    for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
      for {set j [expr {$line - 1}]} {$j <= $line + 1} {incr j} {
        if {![dict exists $waiting $source|$i,$j]} continue
        foreach register [dict get $waiting $source|$i,$j] {
          lassign $register index register_x register_y own
          if {![dict exists $served $index] && abs($register_x - $x) + abs($register_y - $y) <= $spare_bar} {
            dict set found $index [list $own [dict exists $hard $index]]
          }
        }
      }
    }
  }
  return $found
}

# Compare two scores element by element
proc better {score other} {
  foreach value $score other_value $other {
    if {$value != $other_value} {
      return [expr {$value > $other_value}]
    }
  }
  return 0
}

# Find the free place near a group's centre from which a flop serves the most registers not yet served
# A used flop must join a leaf net of its own clock and gate, and most registers sit behind an inferred
# clock gate, so the place nearest the centre is often out of reach of their leaves.
proc flop_place {x y width} {
  global rows row_height dbu spare_flop_search_um served
  set search [expr {round($spare_flop_search_um * $dbu)}]
  set best ""
  set best_served {}
  set best_score {0 0 0}
  set best_distance 0
  set row_index 0
  foreach row $rows {
    lassign $row row_y row_x site_width orient spans
    set centre_y [expr {$row_y + $row_height / 2}]
    set dy [expr {abs($centre_y - $y)}]
    if {$dy > $search} {
      incr row_index
      continue
    }
    set span_index 0
    foreach span $spans {
      lassign $span low high
      set first [expr {max($low, $x - $search)}]
      set first [expr {$row_x + (($first - $row_x + $site_width - 1) / $site_width) * $site_width}]
      for {set left $first} {$left + $width <= $high && $left <= $x + $search} {incr left $width} {
        set distance [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$distance > $search} continue
        set registers [registers_served [expr {$left + $width / 2}] $centre_y]
        set hard_count 0
        set sources [dict create]
        foreach value [dict values $registers] {
          lassign $value own is_hard
          incr hard_count $is_hard
          dict set sources $own 1
        }
        set score [list $hard_count [dict size $sources] [dict size $registers]]
        if {$best eq "" || [better $score $best_score] || ($score eq $best_score && $distance < $best_distance)} {
          set best [list $row_index $span_index $left $row_y $orient]
          set best_served [dict keys $registers]
          set best_score $score
          set best_distance $distance
        }
      }
      incr span_index
    }
    incr row_index
  }
  if {$best eq ""} {
    return [nearest_place $x $y $width]
  }
  foreach index $best_served {
    dict set served $index 1
  }
  return $best
}

# Take a placed cell out of its span
proc take_place {place width} {
  global rows
  lassign $place row_index span_index left
  set row [lindex $rows $row_index]
  set spans [lindex $row 4]
  lassign [lindex $spans $span_index] low high
  set pieces {}
  global min_gap
  if {$left - $low >= $min_gap} {
    lappend pieces [list $low $left]
  }
  if {$high - $left - $width >= $min_gap} {
    lappend pieces [list [expr {$left + $width}] $high]
  }
  set spans [lreplace $spans $span_index $span_index {*}$pieces]
  lset rows $row_index 4 $spans
}

# Place one spare cell at the free place nearest its group's centre, or a flop where it serves the most registers
proc add_spare {master_name name x y} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "flow: no cell $master_name"
  }
  set width [$master getWidth]
  if {[string match SDF* $master_name]} {
    set place [flop_place $x $y $width]
  } else {
    set place [nearest_place $x $y $width]
  }
  lassign $place row_index span_index left row_y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  take_place $place $width
  return $inst
}

proc tie_pins {inst pins net} {
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
}

# Index the pins of the clock leaf nets, the nets on the clock pins of registers, by their clock source
set clock_sources [dict create]
set clock_reach [expr {round($spare_clock_reach_um * $dbu)}]
set leaf_pins [dict create]
set leaf_nets [dict create]
set spare_bar [expr {round($spare_bar_um * $dbu)}]
set waiting [dict create]
set served [dict create]
set register_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "flow: [$inst getName] has no clock"
  }
  if {![dict exists $leaf_nets [$net getName]]} {
    set source [clock_source $net]
    if {$source eq ""} {
      error "flow: the clock of [$inst getName] reaches no clock gate or port"
    }
    dict set leaf_nets [$net getName] $source
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend leaf_pins [expr {$pin_x / $clock_reach}],[expr {$pin_y / $clock_reach}] [list $pin_x $pin_y $source]
    }
  }

  # Index the register under its own clock source and under the plain clock of its domain
  # The plain clock of a register behind an inferred gate is the source above that gate: clk, or the AXI clock gate.
  set source [dict get $leaf_nets [$net getName]]
  set accepted [list $source]
  set gate [$block findInst $source]
  if {$gate ne "NULL" && ![string match *axi_clock_gate* $source]} {
    lappend accepted [clock_source [[$gate findITerm CLK] getNet]]
  }
  set box [$inst getBBox]
  set register_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set register_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bucket [expr {$register_x / $spare_bar}],[expr {$register_y / $spare_bar}]
  foreach source $accepted {
    dict lappend waiting $source|$bucket [list $register_count $register_x $register_y [lindex $accepted 0]]
  }
  incr register_count
}
puts "flow: $register_count registers on [dict size $leaf_nets] clock leaf nets from [llength [lsort -unique [dict values $leaf_nets]]] clock gates and ports"

# Place the flops alone in a trial, and count the registers that they leave unserved as hard
# The places are chosen group by group, so a group early in the plan can take the place that
# a register behind a rare clock gate needs. The real placement serves those registers first.
set hard [dict create]
set saved_rows $rows
set flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth]
foreach group $groups {
  lassign $group region x y flop
  if {$flop} {
    take_place [flop_place $x $y $flop_width] $flop_width
  }
}
for {set index 0} {$index < $register_count} {incr index} {
  if {![dict exists $served $index]} {
    dict set hard $index 1
  }
}
puts "flow: the trial placement of the flops leaves [dict size $hard] registers unserved"
set rows $saved_rows
set served [dict create]

global_route -start_incremental

# Add the groups
# The flop goes first, because it needs the longest span. Every input is tied and every output is left open.
set spare_cells {}
set group_number 0
foreach group $groups {
  lassign $group region x y flop
  set prefix spare_${group_number}
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  if {$flop} {
    set cell [add_spare SDFHx1_ASAP7_75t_R ${prefix}_flop $x $y]
    tie_pins $cell {CLK D SI SE} $low
    lappend spare_cells $cell
  }
  set cell [add_spare TIELOx1_ASAP7_75t_R ${prefix}_tie_low $x $y]
  [$cell findITerm L] connect $low
  lappend spare_cells $cell
  set cell [add_spare TIEHIx1_ASAP7_75t_R ${prefix}_tie_high $x $y]
  [$cell findITerm H] connect $high
  lappend spare_cells $cell
  foreach {master role pins net} {
    INVx1_ASAP7_75t_R inv {A} low
    NAND2x1_ASAP7_75t_R nand_0 {A B} high
    NAND2x1_ASAP7_75t_R nand_1 {A B} high
    NOR2x1_ASAP7_75t_R nor_0 {A B} low
    NOR2x1_ASAP7_75t_R nor_1 {A B} low
    AND2x2_ASAP7_75t_R and {A B} high
    AO22x1_ASAP7_75t_R ao22 {A1 A2 B1 B2} low
    XOR2xp5_ASAP7_75t_R xor {A B} low
    BUFx4_ASAP7_75t_R buffer {A} low
    HB1xp67_ASAP7_75t_R hold {A} low
  } {
    set cell [add_spare $master ${prefix}_$role $x $y]
    tie_pins $cell $pins [set $net]
    lappend spare_cells $cell
  }
  incr group_number
}

puts "flow: the spare flops serve [dict size $served] of $register_count registers within [format %.0f $spare_bar_um] um"

# Keep the repairs of later steps off the spares and their tie nets
foreach cell $spare_cells {
  $cell setDoNotTouch 1
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
}

# Count the spares by type against the plan
set flop_groups 0
foreach group $groups {
  incr flop_groups [lindex $group 3]
}
set expected [dict create SDFHx1_ASAP7_75t_R $flop_groups]
foreach {master per_group} {
  TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2xp5_ASAP7_75t_R 1
  BUFx4_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 1
} {
  dict set expected $master [expr {$per_group * [llength $groups]}]
}
set found [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict incr found [[$inst getMaster] getName]
  }
}
set mismatches 0
set total 0
set area 0.0
dict for {master count} $expected {
  set here [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  set cell_master [[ord::get_db] findMaster $master]
  set cell_area [expr {double([$cell_master getWidth]) * [$cell_master getHeight] / $dbu / $dbu}]
  puts [format "flow: %-22s %5d added, expected %5d, %7.2f um2" $master $here $count [expr {$here * $cell_area}]]
  if {$here != $count} {
    incr mismatches
  }
  incr total $here
  set area [expr {$area + $here * $cell_area}]
}
if {[dict size $found] != [dict size $expected]} {
  incr mismatches
}
puts [format "flow: %d spare cells in %d groups, %d of them with a flop, %.1f um2" $total [llength $groups] $flop_groups $area]
if {$mismatches} {
  error "flow: the spare cells differ from the expected count by type"
}

# Check the placement with every start cell locked
global_connect
check_placement -verbose

# Return the start cells to their status and check that none moved or changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y status
  $inst setPlacementStatus $status
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || $master ne [[$inst getMaster] getName]} {
    incr moved
  }
}
puts "flow: $moved start cells moved or resized"
if {$moved} {
  error "flow: the spares moved or resized cells of the start"
}

# Route the tie nets
global_route -end_incremental -guide_file $results/7_spares.guide \
  -congestion_report_file $results/7_spares_congestion.rpt
detailed_route -output_drc $results/7_spares_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 0
puts "flow: detailed routing done with [detailed_route_num_drvs] violations"

write_stage 7_spares
