# Stronger cells of a clock buffer or clock gate, for the routed repair and revision B's ECO

# List them for one cell
# The same size at a lower threshold voltage comes first, because it has the
# same footprint and pins, so the driver's wires stay as they are. Larger sizes
# follow, and a rerouted clock net can come out slower than before on the
# lower layers, which is why they come second.
set clock_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set clock_flavors {R L SL}
proc stronger_clock_cells {master_name} {
  global clock_ladders clock_flavors
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> size flavor]} {
    return {}
  }
  set names {}
  foreach ladder $clock_ladders {
    set index [lsearch -exact $ladder $size]
    if {$index < 0} continue
    foreach faster [lrange $clock_flavors [expr {[lsearch -exact $clock_flavors $flavor] + 1}] end] {
      lappend names ${size}_ASAP7_75t_$faster
    }
    foreach larger [lrange $ladder [expr {$index + 1}] end] {
      lappend names ${larger}_ASAP7_75t_$flavor
    }
  }
  set masters {}
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      lappend masters $master
    }
  }
  return $masters
}
