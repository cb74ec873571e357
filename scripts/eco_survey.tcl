# Survey of the term switch's candidate endpoints

source flow/common.tcl
set survey_db $::env(SURVEY_DB)
set survey_spef $::env(SURVEY_SPEF)
set survey_report $::env(SURVEY_REPORT)
set radius_um 5.0

# Read the slow corner, the database and its routed parasitics
read_libraries {slow}
read_db $survey_db
set ::clock_tree_built 1
read_spef $survey_spef
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $survey_report w]

# Index the cells of each row, fill aside
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}

# Count the free sites of the rows within a box around a point
proc free_sites {x y} {
  global block dbu radius_um row_cells
  set half [expr {round($radius_um * $dbu)}]
  set free 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $y - $half || [$box yMin] > $y + $half} continue
    set site_width [[$row getSite] getWidth]
    set low [expr {max([$box xMin], $x - $half)}]
    set high [expr {min([$box xMax], $x + $half)}]
    if {$high <= $low} continue
    set taken 0
    if {[dict exists $row_cells [$box yMin]]} {
      foreach span [dict get $row_cells [$box yMin]] {
        lassign $span cell_low cell_high
        set overlap [expr {min($high, $cell_high) - max($low, $cell_low)}]
        if {$overlap > 0} {
          incr taken $overlap
        }
      }
    }
    incr free [expr {($high - $low - $taken) / $site_width}]
  }
  return $free
}

# Report the setup slack of a group of endpoints and the free sites around its cells
proc survey_group {label pins {from {}}} {
  global out dbu
  if {[llength $pins] == 0} {
    puts "survey: FAIL $label matches no pin"
    exit 2
  }
  if {$from eq ""} {
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -from $from -to $pins -group_path_count 100000 -endpoint_path_count 1]
  }
  set worst 1e9
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  set mean [expr {[llength $paths] ? $total / [llength $paths] : 0.0}]
  set sites {}
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend sites [free_sites $x $y]
  }
  set sites [lsort -integer $sites]
  set median [lindex $sites [expr {[llength $sites] / 2}]]
  set line [format "%-44s %5d endpoints  worst %7.1f ps  mean %7.1f ps  free sites within 5 um: min %d median %d" \
    $label [llength $paths] $worst $mean [lindex $sites 0] $median]
  puts "survey: $line"
  puts $out $line
}

# Time the candidate endpoints
puts $out "Setup slack at the slow corner of the endpoints that each candidate change would touch, on [file tail $survey_db]"
survey_group "coupling write data and controls (bank queue)" \
  [get_pins -of_objects [get_cells {g_slice*.u_coupling.u_sram.u_macro}] -filter "direction == input && name !~ clk"]
survey_group "coupling queue registers" [get_pins -of_objects [get_cells -filter "is_sequential" {g_slice*.u_coupling.*}] -filter "name == D"]
survey_group "term products (edges 5 and 6)" [get_pins {u_tone_equalizer.term_sum_*/D}]
survey_group "36-bit sums (edges 6 and 7)" [get_pins {u_tone_equalizer.early_estimate_i*/D u_tone_equalizer.estimate_q*/D}]
survey_group "spectrum lane data (edge 3)" [get_pins {g_slice*.u_spectrum.rd_lane*/D}]
survey_group "spectrum lane select (from read_done)" [get_pins {g_slice*.u_spectrum.rd_lane*/D}] [get_pins {g_slice*.u_spectrum.read_done*/CLK}]
survey_group "AXI write response" [get_pins {u_axi_registers.s_axi_bresp*/D}]
survey_group "AXI read response and data" [get_pins {u_axi_registers.s_axi_rresp*/D u_axi_registers.s_axi_rdata[0]*/D u_axi_registers.s_axi_rdata[1]*/D u_axi_registers.s_axi_rdata[2]*/D}]
survey_group "AXI read-write registers" [get_pins {u_axi_registers.control*/D u_axi_registers.lms_shift_field*/D}]
# Report the worst setup path through the term switch's cells, where the layout has them
set new_cells [get_cells -quiet {term_switch_* u_axi_registers.term_off* g_slice*.u_spectrum.lane_enable*}]
if {[llength $new_cells] > 0} {
  set pins [get_pins -of_objects $new_cells -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0]
  set line [format "worst setup path through the %d new cells: %.1f ps, from %s to %s" [llength $new_cells] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts "survey: $line"
  puts $out $line
  report_checks -path_delay max -through $pins -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
close $out
puts "survey: wrote $survey_report"
