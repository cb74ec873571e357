# Transition at every pin of the clock network, at one corner

source scripts/read_timing.tcl
set limits {A 80.0 B 60.0}
set revision $::env(REVISION)
if {![dict exists $limits $revision]} {
  puts "clock slew: FAIL unknown revision $revision"
  exit 2
}
set limit_ps [dict get $limits $revision]

# Collect every pin of the clock network, from the clock ports to the register and macro clock pins
source scripts/clock_network.tcl
if {[catch {clock_network_pins} clock_pins]} {
  puts "clock slew: FAIL $clock_pins"
  exit 2
}
puts "clock slew: [dict size $clock_pins] pins on the clock network"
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
    if {$over <= 10} {
      puts [format "clock slew: %s %.1f ps" $name $slew_ps]
    }
  }
}
puts [format "figure clock_slew_%s_ps %.1f at %s (revision %s limit %.0f)" $corner $worst_ps $worst_pin $revision $limit_ps]
puts "clock slew: $over pins over the limit"
if {$over > 0} {
  puts "clock slew: FAIL at the $corner corner"
  exit 1
}
puts "clock slew: PASS at the $corner corner"
