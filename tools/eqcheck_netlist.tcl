# Netlist of the placed block

read_db $::env(PLACED_DB)

# Leave out the tap cells, which have no logic and no Liberty model
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST)
puts "eqcheck: wrote $::env(NETLIST) without [llength $physical_cells] physical cell types"
