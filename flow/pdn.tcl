# Power grid

source flow/common.tcl
puts "flow: power grid"

read_db $results/2_floorplan.odb

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 to M9, supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts from M6 up to M9 apart, because the kit's spacing rules reject the default arrays.
# M6 and M8 both run horizontally and meet only through the vertical M7 straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grid: M5 to M7 straps over every SRAM, joined to its M4 pins and to the core M8 straps
define_pdn_grid -name sram -macro -cells {fakeram.* fakeregfile.*} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains CORE
foreach {layer strap} [list M5 $macro_m5_strap M6 $macro_m6_strap M7 $macro_m7_strap] {
  add_pdn_stripe -grid sram -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8

pdngen

# Check that both supplies are connected
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/3_pdn_$net.rpt
  puts "flow: $net grid is connected"
}

write_stage 3_pdn
