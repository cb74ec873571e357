# Causes of the placement repair buffers

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_dir [expr {[info exists ::env(REPAIR_STAGE_DIR)] ? $::env(REPAIR_STAGE_DIR) : "build/base/source/build/flow"}]
set report_file [expr {[info exists ::env(REPAIR_REPORT)] ? $::env(REPAIR_REPORT) : "repair_causes.txt"}]
set sdc_file constraints/func.sdc
set slew_limit 120.0
set macro_masters {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

# Read the technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Read the slow corner
set lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    if {[string match *250407* $file]} continue
    lappend lib_files $file
  }
}
foreach macro $macro_masters {
  lappend lib_files $platform_dir/lib/NLDM/$macro.lib
}
foreach file $lib_files {
  read_liberty $file
}

# Read the placed design and its wire estimate
read_def $stage_dir/4_place.def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement
puts "repair: read $stage_dir/4_place.def"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the signal wire values that setRC.tcl gives (kohm and fF per um)
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $rc_text -> wire_res wire_cap]} {
  error "repair: no set_wire_rc -signal line in setRC.tcl"
}

# Collect output pin load limits and any fanout limit from the Liberty text
# The timing library objects give no max_capacitance, so the files are read as text.
set max_cap [dict create]
set bus_cap [dict create]
set liberty_fanout_lines 0
foreach file $lib_files {
  if {[string match *.gz $file]} {
    set text [exec zcat $file]
  } else {
    set handle [open $file]
    set text [read $handle]
    close $handle
  }
  set cell ""
  set pin ""
  foreach line [split $text \n] {
    if {[string first "cell" $line] >= 0 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin ""
    } elseif {([string first "pin" $line] >= 0 || [string first "bus" $line] >= 0) && [regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[string first "max_capacitance" $line] >= 0 && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set max_cap $cell/$pin $value
    } elseif {[string first "max_fanout" $line] >= 0} {
      incr liberty_fanout_lines
    } elseif {[string match fake* $cell] && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set bus_cap $cell/$pin $value
    }
  }
}
set sdc_handle [open $sdc_file]
set sdc_fanout [regexp -line {^\s*set_max_fanout} [read $sdc_handle]]
close $sdc_handle
puts "repair: read the load limits of [dict size $max_cap] output pins"

# List the synthesis instances
set synthesis_names [dict create]
set handle [open $stage_dir/3_pdn.def]
set inside 0
while {[gets $handle line] >= 0} {
  if {!$inside} {
    if {[string match "COMPONENTS *" $line]} { set inside 1 }
    continue
  }
  if {[string match "END COMPONENTS*" $line]} break
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set synthesis_names [string map {\\ ""} $name] $master
  }
}
close $handle
puts "repair: [dict size $synthesis_names] instances in the synthesis netlist"

# Sort the instances that placement added
set repair_buffers [dict create]
set port_buffers [dict create]
set other_new 0
set kind_counts [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $synthesis_names $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
    incr other_new
    continue
  }
  regsub {\d+$} $name "" kind
  if {[regexp {^(input|output)\d+$} $name] || [string match scan_out_buffer_* $name]} {
    dict set port_buffers $inst 1
  } else {
    dict set repair_buffers $inst 1
    dict incr kind_counts $kind
  }
}
puts "repair: [dict size $repair_buffers] repair buffers, [dict size $port_buffers] port and scan-out buffers, $other_new other new cells"

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "in" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "out" && [$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  return [list none ""]
}

# Walk up from each repair buffer to the net that synthesis drove
# Input port buffers are passed too, because the timing-driven placement buffered the port nets before buffer_ports.
set tree_of [dict create]
set trees [dict create]
dict for {buffer _} $repair_buffers {
  set inst $buffer
  set steps 0
  while {1} {
    set net [[signal_iterm $inst in] getNet]
    if {$net eq "NULL"} break
    lassign [net_driver $net] type driver
    if {$type eq "iterm"} {
      set up [$driver getInst]
      if {([dict exists $repair_buffers $up] || [regexp {^input\d+$} [$up getName]]) && [incr steps] < 200} {
        set inst $up
        continue
      }
    }
    break
  }
  dict set tree_of $buffer $net
  dict lappend trees $net $buffer
}
puts "repair: [dict size $trees] original nets hold the repair buffers"

proc pin_point {object type} {
  global dbu
  if {$type eq "port"} {
    set box [$object getBBox]
  } else {
    lassign [$object getAvgXY] ok x y
    if {$ok} { return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] }
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set pin_cap_cache [dict create]
proc leaf_cap {iterm} {
  global pin_cap_cache bus_cap
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {[dict exists $pin_cap_cache $key]} { return [dict get $pin_cap_cache $key] }
  set cap 0.0
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell ne "NULL" && $cell ne ""} {
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    if {$port ne "NULL" && $port ne ""} {
      set cap [get_property $port capacitance]
    } else {
      regsub {\[\d+\]$} $key "" bus_key
      if {[dict exists $bus_cap $bus_key]} { set cap [dict get $bus_cap $bus_key] }
    }
  }
  dict set pin_cap_cache $key $cap
  return $cap
}

# Port loads come from set_load in the constraints
set port_load 10.0
set port_drive_cell BUFx2_ASAP7_75t_R

# Judge each tree against fanout, load and transition
set class_trees [dict create]
set class_buffers [dict create]
set class_kinds [dict create]
set class_leaves [dict create]
set rows {}
set resized_drivers 0
set fanout_limit [expr {($liberty_fanout_lines == 0 && !$sdc_fanout) ? "" : "unknown"}]
dict for {net buffers} $trees {
  lassign [net_driver $net] type driver

  # Collect the leaves under the buffers
  set leaves {}
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $repair_buffers $inst]} {
        set out [signal_iterm $inst out]
        if {$out ne "" && [$out getNet] ne "NULL"} { lappend stack [$out getNet] }
      } else {
        lappend leaves [list iterm $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend leaves [list port $bterm] }
    }
  }

  # Sum the leaf pins and bound the wire by the half perimeter
  set pin_cap 0.0
  set points {}
  foreach leaf $leaves {
    lassign $leaf leaf_type object
    set pin_cap [expr {$pin_cap + ($leaf_type eq "port" ? $port_load : [leaf_cap $object])}]
    lappend points [pin_point $object $leaf_type]
  }
  if {$type ne "none"} { lappend points [pin_point $driver $type] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set hpwl [expr {[llength $points] ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) : 0.0}]
  set net_wire_cap [expr {$hpwl * $wire_cap}]
  set net_wire_res [expr {$hpwl * $wire_res}]
  set load [expr {$pin_cap + $net_wire_cap}]

  # Look up the driver limit and drive resistance
  # Take the driver as synthesis left it, since placement may have resized it
  if {$type eq "iterm"} {
    set driver_master [[[$driver getInst] getMaster] getName]
    set driver_key [string map {\\ ""} [[$driver getInst] getName]]
    if {[dict exists $synthesis_names $driver_key] && [dict get $synthesis_names $driver_key] ne $driver_master} {
      set driver_master [dict get $synthesis_names $driver_key]
      incr resized_drivers
    }
    set driver_pin [[$driver getMTerm] getName]
    set driver_name "[[$driver getInst] getName]/$driver_pin ($driver_master)"
  } elseif {$type eq "port"} {
    set driver_master $port_drive_cell
    set driver_pin Y
    set driver_name "port [$driver getName] ($port_drive_cell driving cell)"
  } else {
    set driver_master ""
    set driver_pin ""
    set driver_name "undriven"
  }
  regsub {\[\d+\]$} $driver_pin "" driver_bus
  set limit ""
  if {[dict exists $max_cap $driver_master/$driver_pin]} {
    set limit [dict get $max_cap $driver_master/$driver_pin]
  } elseif {[dict exists $max_cap $driver_master/$driver_bus]} {
    set limit [dict get $max_cap $driver_master/$driver_bus]
  }
  set drive_res ""
  set cell [expr {$driver_master eq "" ? "" : [sta::find_liberty_cell $driver_master]}]
  if {$cell ne "" && $cell ne "NULL"} {
    set port [$cell find_liberty_port $driver_pin]
    if {$port ne "" && $port ne "NULL"} { set drive_res [get_property $port drive_resistance] }
  }

  # Estimate the far-end slew of the unbuffered net
  # The Liberty drive resistance is the output slew at the largest table load over that load,
  # so it gives slew per fF directly. The wire adds its own Elmore term.
  set slew ""
  if {$drive_res ne ""} {
    set slew [expr {$drive_res * $load + log(9.0) * $net_wire_res * ($net_wire_cap / 2.0 + $pin_cap)}]
  }

  set leaf_count [llength $leaves]
  if {$fanout_limit ne "" && $fanout_limit ne "unknown" && $leaf_count > $fanout_limit} {
    set class fanout
  } elseif {$limit ne "" && $load > $limit} {
    set class load
  } elseif {$slew ne "" && $slew > $slew_limit} {
    set class transition
  } else {
    set class setup
  }
  dict incr class_trees $class
  dict incr class_buffers $class [llength $buffers]
  dict incr class_leaves $class $leaf_count
  foreach buffer $buffers {
    regsub {\d+$} [$buffer getName] "" kind
    dict incr class_kinds "$class $kind"
  }
  lappend rows [list [llength $buffers] $leaf_count [$net getName] $driver_name $class \
    [format %.1f $load] [expr {$limit eq "" ? "-" : $limit}] [expr {$slew eq "" ? "-" : [format %.0f $slew]}] [format %.1f $hpwl]]
}

# Write the report
set out [open $report_file w]
puts $out "Placement repair buffers of release 1.0 ($stage_dir/4_place.def against 3_pdn.def)"
puts $out ""
puts $out "Instances new in 4_place.def that are buffers or inverters (BUF, HB, INV, CKINV masters)"
puts $out [format "  %-24s %7s" "name kind" buffers]
foreach kind [lsort [dict keys $kind_counts]] {
  puts $out [format "  %-24s %7d" $kind [dict get $kind_counts $kind]]
}
puts $out [format "  %-24s %7d" "port and scan-out" [dict size $port_buffers]]
puts $out "  New cells that are not buffers (tie cells and the like): $other_new"
foreach kind {split max_length wire rebuffer load_slew} {
  if {![dict exists $kind_counts $kind]} {
    puts $out "  No $kind buffers were kept in 4_place.def."
  }
}
puts $out ""
puts $out "Limits that apply"
if {$fanout_limit eq ""} {
  puts $out "  Fanout: none. The constraints hold no set_max_fanout and the Liberty files no max_fanout, so no tree is a fanout repair."
} else {
  puts $out "  Fanout: the constraints or Liberty give a max_fanout ($liberty_fanout_lines Liberty lines), not applied here."
}
puts $out "  Load: the max_capacitance of the driver pin from its Liberty file."
puts $out "  Transition: $slew_limit ps from set_max_transition in $sdc_file, slow corner."
puts $out ""
puts $out "How each class was estimated"
puts $out "  Every repair buffer is walked up through repair buffers and input port buffers to the driver of the"
puts $out "  original net. Its tree's leaves are the non-buffer loads reached down through repair buffers."
puts $out "  Buffers of one original net share a class, taken in this order:"
puts $out "  load: leaf pin capacitance plus HPWL x $wire_cap fF/um (set_wire_rc -signal) exceeds the driver's max_capacitance."
puts $out "  transition: Rdrive x Ctotal + ln(9) x Rwire x (Cwire/2 + Cpins) over $slew_limit ps. Rdrive is the Liberty"
puts $out "    drive resistance of the driver pin (slew at the largest table load over that load, ps per fF, so the"
puts $out "    driver's own slew is taken as linear in load), Rwire = HPWL x $wire_res kohm/um, and HPWL covers the"
puts $out "    driver and the leaves. The driver's input slew and the Steiner excess over HPWL are left out."
puts $out "  setup: neither limit is exceeded, so the tree was built for timing."
puts $out "  Port leaves count $port_load fF (set_load), and port drivers the $port_drive_cell driving cell."
puts $out "  The driver is taken with its synthesis master. Placement had resized $resized_drivers of these drivers."
puts $out ""
puts $out "Buffers by class"
puts $out [format "  %-12s %7s %7s %9s" class nets buffers leaves]
set total_buffers 0
foreach class {fanout load transition setup} {
  set net_count [expr {[dict exists $class_trees $class] ? [dict get $class_trees $class] : 0}]
  set buffer_count [expr {[dict exists $class_buffers $class] ? [dict get $class_buffers $class] : 0}]
  set leaf_count [expr {[dict exists $class_leaves $class] ? [dict get $class_leaves $class] : 0}]
  incr total_buffers $buffer_count
  puts $out [format "  %-12s %7d %7d %9d" $class $net_count $buffer_count $leaf_count]
}
puts $out [format "  %-12s %7d %7d" all [dict size $trees] $total_buffers]
puts $out ""
puts $out "Buffers by class and name kind"
foreach key [lsort [dict keys $class_kinds]] {
  puts $out [format "  %-24s %7d" $key [dict get $class_kinds $key]]
}
puts $out ""
puts $out "Original nets with the most repair buffers"
puts $out [format "  %7s %7s %-11s %9s %7s %6s %8s  %s / %s" buffers leaves class "load fF" "max fF" "slew" "hpwl um" net driver]
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 19] {
  lassign $row buffer_count leaf_count net driver class load limit slew hpwl
  puts $out [format "  %7d %7d %-11s %9s %7s %6s %8s  %s / %s" $buffer_count $leaf_count $class $load $limit $slew $hpwl $net $driver]
}
close $out
puts "repair: wrote $report_file"
