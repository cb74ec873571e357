# Pins near their transition limit on a list of nets and their fan-out

source scripts/read_timing.tcl
set limits {A {120.0 80.0} B {90.0 60.0}}
set revision $::env(REVISION)
if {![dict exists $limits $revision]} {
  puts "near limit: FAIL unknown revision $revision"
  exit 2
}
lassign [dict get $limits $revision] data_limit clock_limit
set share 0.95
if {[info exists ::env(NEAR_SHARE)]} {
  set share $::env(NEAR_SHARE)
}
set net_file $::env(NEAR_NETS)
if {![file exists $net_file]} {
  puts "near limit: FAIL missing $net_file"
  exit 2
}

# Read the nets that are in this netlist
set file [open $net_file]
set names [split [string trim [read $file]] \n]
close $file
set nets {}
set missing 0
foreach name $names {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {[llength $net] == 1} {
    lappend nets $net
  } else {
    incr missing
  }
}
puts "near limit: [llength $nets] of [llength $names] listed nets in this netlist"
if {[llength $nets] == 0} {
  puts "near limit: FAIL none of the listed nets is in $netlist"
  exit 2
}

# Add the output nets of the cells that the listed nets drive
set pins [dict create]
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects $net] {
    dict set pins [get_full_name $pin] $pin
    if {[get_property $pin direction] ne "input"} continue
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set fanout_net [get_nets -quiet -of_objects $output]
      if {$fanout_net eq "NULL" || [llength $fanout_net] != 1} continue
      foreach fanout_pin [get_pins -quiet -of_objects $fanout_net] {
        dict set pins [get_full_name $fanout_pin] $fanout_pin
      }
    }
  }
}
puts "near limit: [dict size $pins] pins on the nets and their fan-out"

# Report every pin at or above the share of its limit
set out [open $::env(NEAR_OUT) w]
puts $out "# pin slew_ps limit_ps share"
set near 0
set over 0
foreach name [lsort [dict keys $pins]] {
  set pin [dict get $pins $name]
  set slew [get_property $pin slew_max]
  set limit [expr {[get_property $pin is_clock] ? $clock_limit : $data_limit}]
  if {$slew < $share * $limit} continue
  puts $out [format "%s %.1f %.0f %.3f" $name $slew $limit [expr {$slew / $limit}]]
  incr near
  if {$slew > $limit} {
    incr over
  }
}
close $out
puts "near limit: $near pins within [expr {round((1 - $share) * 100)}]% of their limit, $over over it, at the $corner corner; listed in $::env(NEAR_OUT)"
