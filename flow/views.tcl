# Hand-off views

source flow/common.tcl
set step $::env(VIEWS_STEP)
set name $::env(VIEWS_NAME)
if {$step ni {abstract func shift slow fast check}} {
  error "views: unknown step $step, give abstract, func, shift, slow, fast or check"
}
puts "views: $step step for $name"

# Read the routed layout and its parasitics at one corner
if {$step ne "check"} {
  set corner [expr {$step eq "fast" ? "fast" : "slow"}]
  read_libraries [list $corner]
  read_db $::env(VIEWS_DB)
  read_spef -corner $corner $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
}

# Write the abstract
if {$step eq "abstract"} {
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_abstract_lef $results/$name.lef
  puts "views: wrote $results/$name.lef"
}

# Write one mode's constraints after the tree, in a session of their own
if {$step in {func shift}} {
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $results/${name}_$step.sdc
  puts "views: wrote $results/${name}_$step.sdc"
}

# Copy the constraints without the input drive
# Write the Liberty views from copies without set_driving_cell, because the
# timing model can count the clock port's driving cell into every arc. The
# copies stand side by side, because one constraint file can source another.
if {$step in {slow fast}} {
  set copy_dir $results/timing_sdc
  file mkdir $copy_dir
  set dropped 0
  foreach source_file [glob constraints/*.sdc] {
    set file [open $source_file]
    set lines [split [read $file] \n]
    close $file
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    incr dropped [expr {[llength $lines] - [llength $kept]}]
    set file [open $copy_dir/[file tail $source_file] w]
    puts -nonewline $file [join $kept \n]
    close $file
  }
  puts "views: dropped $dropped set_driving_cell lines from the constraints"

  # Write the timing model of the corner
  read_sdc $copy_dir/[file tail $::env(VIEWS_SDC)]
  set_propagated_clock [all_clocks]
  write_timing_model -corner $corner -library_name ${name}_$corner -cell_name $top_module $results/${name}_$corner.lib
  puts "views: wrote $results/${name}_$corner.lib"
}

# Check the written views against the layout
if {$step eq "check"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set failures 0

  # Check that every view has content
  set texts {}
  foreach view [list $name.gds $name.v $name.spef ${name}_func.sdc ${name}_shift.sdc $name.lef ${name}_slow.lib ${name}_fast.lib] {
    set path $results/$view
    set bytes [expr {[file exists $path] ? [file size $path] : 0}]
    if {$bytes == 0} {
      puts "views: FAIL $view is missing or empty"
      incr failures
      continue
    }
    puts [format "views: %-22s %11d bytes" $view $bytes]
    if {[string match *.lef $view] || [string match *.lib $view]} {
      set file [open $path]
      dict set texts $view [read $file]
      close $file
    }
  }

  # Compare the abstract's size and pins with the die and the ports
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  set ports [llength [$block getBTerms]]
  if {[dict exists $texts $name.lef]} {
    set lef [dict get $texts $name.lef]
    set lef_pins [llength [regexp -all -inline -line {^\s*PIN\s+\S+} $lef]]
    if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef found lef_width lef_height]} {
      puts "views: FAIL no SIZE in $name.lef"
      incr failures
    } elseif {abs($lef_width - $die_width) > 1.0 / $dbu || abs($lef_height - $die_height) > 1.0 / $dbu} {
      puts [format "views: FAIL abstract of %s by %s um on a die of %.3f by %.3f um" $lef_width $lef_height $die_width $die_height]
      incr failures
    } else {
      puts "views: abstract of $lef_width by $lef_height um equals the die"
    }
    if {$lef_pins != $ports} {
      puts "views: FAIL abstract has $lef_pins pins for $ports ports"
      incr failures
    }
  }

  # Compare the Liberty pins with the signal ports, and the two corners' figures
  # A fast view written with the slow corner loaded too carries slow figures
  # (the minimum period, or every delay), so each must be smaller than the slow one.
  set signal_ports [llength [lsearch -all -not -inline [lmap term [$block getBTerms] { $term getSigType }] {[PG]*}]]
  set tables {
    delay {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\);}
    minimum_period {minimum_period\s*;\s*rise_constraint\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\);}
  }
  set figures {}
  foreach corner {slow fast} {
    set view ${name}_$corner.lib
    if {![dict exists $texts $view]} continue
    set lib [dict get $texts $view]
    set lib_pins [llength [regexp -all -inline {[^_]pin\s*\(} $lib]]
    if {$lib_pins != $signal_ports || ![regexp "cell\\s*\\(\"?$top_module\"?\\)" $lib]} {
      puts "views: FAIL $view has $lib_pins pins for $signal_ports signal ports of $top_module"
      incr failures
    }
    dict for {figure pattern} $tables {
      set largest 0.0
      foreach {match table} [regexp -all -inline $pattern $lib] {
        foreach value [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?} $table] {
          set largest [expr {max($largest, $value)}]
        }
      }
      dict set figures $figure $corner $largest
      puts [format "views: largest %s at the %s corner %.1f ps" [string map {_ " "} $figure] $corner $largest]
    }
  }
  dict for {figure corners} $figures {
    if {[dict size $corners] == 2 && [dict get $corners fast] >= [dict get $corners slow]} {
      puts "views: FAIL the fast view has no smaller [string map {_ " "} $figure] than the slow view"
      incr failures
    }
  }

  if {$failures > 0} {
    puts "views: FAIL $failures faults in $results"
    exit 1
  }
  puts "views: PASS $results"
}
