set design $::env(DESIGN)
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(STAGE_INPUT)
link_design $design

# cell and macro area of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core outline
# The height is a whole number of 2.16 um steps, the least common multiple of the 0.27 um row and
# the 0.048 um M4 pitch, so that a macro flush with the top edge keeps its M4 pins on tracks.
# The width is 1.5 times the height, which lands on the 0.054 um site grid. The number of steps
# and the utilization aimed at are the layout configuration's.
set utilization [dict get $layout_config utilization]
set aspect 1.5
set step 2.16
set core_steps [dict get $layout_config core_steps]
set core_height [expr {$core_steps * $step}]
set core_width [expr {$aspect * $core_height}]

# die with a margin for the pins, wider at the sides so that the die is 3:2 as well
set margin_y 2.16
set margin_x [expr {$aspect * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $::env(SITE)
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $start_utilization}]]

source $flow_dir/macros.tcl
source $flow_dir/taps.tcl
source $flow_dir/pins.tcl
source $flow_dir/m7_reserve.tcl
source $flow_dir/pdn.tcl

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
