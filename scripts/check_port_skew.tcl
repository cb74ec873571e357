# Clock skew and insertion at the port registers, at one corner

source scripts/read_timing.tcl
set skew_limit_ps 30.0

# Index the clock pins of the edge-triggered registers, macros aside
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match fake* [get_property [$pin instance] ref_name]]} continue
  dict set register_clocks [get_full_name [$pin instance]] $pin
}

# Find the registers that capture data inputs and those that launch data outputs
set inputs {}
foreach port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] ni {clk aclk_en scan_en} && ![string match scan_in* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [get_ports * -filter "direction == output"] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $register_clocks $name]} {
    dict set port_registers $name capture
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[$pin instance] eq "NULL"} continue
  set name [get_full_name [$pin instance]]
  if {[dict exists $register_clocks $name]} {
    dict set port_registers $name launch
  }
}
puts "port skew: [dict size $port_registers] port registers behind [llength $inputs] inputs and [llength $outputs] outputs"
if {[dict size $port_registers] == 0} {
  puts "port skew: FAIL no port registers found"
  exit 2
}

# Take every register's rising clock arrival, midway between early and late
puts "port skew: reading the clock arrival at [dict size $register_clocks] registers"
set arrivals {}
set unread {}
dict for {name pin} $register_clocks {
  with_output_to_variable text [list report_arrival -digits 3 [get_full_name $pin]]
  set found {}
  foreach {line clock early late} [regexp -all -inline -line {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    dict set found $clock [expr {($early + $late) / 2.0}]
  }
  if {[dict size $found] == 0} {
    if {[dict exists $port_registers $name]} {
      lappend unread $name
    }
    continue
  }
  set clock [expr {[dict exists $found aclk] ? "aclk" : [lindex [dict keys $found] 0]}]
  dict lappend arrivals $clock [list $name [dict get $found $clock]]
}
if {[llength $unread] > 0} {
  puts "port skew: FAIL no clock arrival at [llength $unread] port registers, such as [lindex $unread 0]"
  exit 2
}

# Compare each port register's arrival with the mean over every register of its clock
set failures 0
dict for {clock entries} $arrivals {
  set times [lmap entry $entries { lindex $entry 1 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set port_times {}
  set worst 0.0
  set worst_name ""
  foreach entry $entries {
    lassign $entry name time
    if {![dict exists $port_registers $name]} continue
    lappend port_times $time
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_name $name
    }
  }
  puts [format "figure clock_insertion_%s_%s_ps %.1f (mean of %d registers, %.1f to %.1f)" \
    $clock $corner $mean [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  if {[llength $port_times] == 0} continue
  puts [format "figure port_insertion_%s_%s_ps %.1f to %.1f (%d port registers)" \
    $clock $corner [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] [llength $port_times]]
  puts [format "figure port_skew_%s_%s_ps %.1f at %s (limit %.0f)" $clock $corner $worst $worst_name $skew_limit_ps]
  if {$worst > $skew_limit_ps} {
    incr failures
  }
}
if {$failures > 0} {
  puts "port skew: FAIL at the $corner corner"
  exit 1
}
puts "port skew: PASS at the $corner corner"
