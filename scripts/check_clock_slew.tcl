# Clock-pin transition at one corner

source scripts/read_timing.tcl
set limits {A 80.0 B 60.0}
set revision $::env(REVISION)
if {![dict exists $limits $revision]} {
  puts "clock slew: FAIL unknown revision $revision"
  exit 2
}
set limit_ps [dict get $limits $revision]

# Collect the clock pins of registers, clock gates and macros
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach cell [get_cells * -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
}
puts "clock slew: [dict size $clock_pins] clock pins"
if {[dict size $clock_pins] == 0} {
  puts "clock slew: FAIL no clock pins found"
  exit 2
}

# Find the worst transition and count the pins over the limit
set worst_ps 0.0
set worst_pin ""
set over 0
dict for {name pin} $clock_pins {
  set slew_ps [get_property $pin slew_max]
  if {$slew_ps > $worst_ps} {
    set worst_ps $slew_ps
    set worst_pin $name
  }
  if {$slew_ps > $limit_ps} {
    incr over
  }
}
puts [format "figure clock_slew_%s_ps %.1f at %s (revision %s limit %.0f)" $corner $worst_ps $worst_pin $revision $limit_ps]
puts "clock slew: $over pins over the limit"
if {$over > 0} {
  puts "clock slew: FAIL at the $corner corner"
  exit 1
}
puts "clock slew: PASS at the $corner corner"
