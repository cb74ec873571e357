# Layout picture from a DEF

source flow/settings.tcl

# Read the kit and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
puts "image: read $::env(LAYOUT_DEF)"

# Hide the wires and the grid, so that macros and cells stand out, unless the routed wires are asked for
set wires [expr {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES)}]
gui::set_display_controls "Layers/*" visible $wires
gui::set_display_controls "Nets/Power" visible $wires
gui::set_display_controls "Nets/Ground" visible $wires
gui::set_display_controls "Instances/*" visible true

# Hide the M8 and M9 straps, which would cover the signal layers below
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false

# Highlight the instances that a pattern names, such as the spare cells
if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
  select -type Inst -name $::env(LAYOUT_HIGHLIGHT) -highlight 0
}

# Highlight the instances and nets that files list, one name at the start of each line
foreach {variable type group} {LAYOUT_HIGHLIGHT_CELLS Inst 0 LAYOUT_HIGHLIGHT_NETS Net 1} {
  if {![info exists ::env($variable)]} continue
  set file [open $::env($variable)]
  set count 0
  while {[gets $file line] >= 0} {
    set name [lindex [split [string trim $line]] 0]
    if {$name eq "" || [string match #* $name]} continue
    select -type $type -name $name -highlight $group
    incr count
  }
  close $file
  puts "image: highlighted $count of type $type from $::env($variable)"
}

# Draw the whole die, or the area asked for in um, wide enough that cells are drawn; the default view
# fails to save for a die this large
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
if {[info exists ::env(LAYOUT_AREA)]} {
  set area $::env(LAYOUT_AREA)
}
save_image -area $area -width 1000 $::env(LAYOUT_IMAGE)
puts "image: wrote $::env(LAYOUT_IMAGE)"
