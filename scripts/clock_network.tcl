# Pins of the clock network, traced from the clock ports

# The trace starts at the net of each clock's source port and follows every
# load: a register's clock pin or a macro pin ends it, and any other cell
# (buffer, inverter, clock gate) passes it on through its outputs. Every pin met
# on the way, drivers and loads, is a clock-path pin. The trace fails when a
# register clock pin that carries a clock is not reached, since the figures
# would then leave part of the tree out.
proc clock_network_pins {} {
  set register_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] $pin
  }
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend frontier [get_nets [get_full_name $source]]
      }
    }
  }
  if {[llength $frontier] == 0} {
    error "clock network: no clock has a port as its source"
  }
  set pins [dict create]
  set seen_nets [dict create]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    set net_name [get_full_name $net]
    if {[dict exists $seen_nets $net_name]} continue
    dict set seen_nets $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      dict set pins $name $pin
      if {[get_property $pin direction] ne "input"} continue
      if {[dict exists $register_pins $name]} continue
      set cell [get_cells -of_objects $pin]
      if {[string match fake* [get_property $cell ref_name]]} continue
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne ""} {
          lappend frontier $output_net
        }
      }
    }
  }

  # Every register clock pin that carries a clock must lie on the traced network
  set missed 0
  dict for {name pin} $register_pins {
    if {[llength [get_property $pin clocks]] > 0 && ![dict exists $pins $name]} {
      incr missed
      if {$missed <= 5} {
        puts "clock network: $name carries a clock but the trace did not reach it"
      }
    }
  }
  if {$missed > 0} {
    error "clock network: $missed register clock pins not reached"
  }
  return $pins
}
