set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set flow_dir [file dirname [info script]]

# Each view is written in a session of its own corner: with both corners loaded, the fast view takes
# the slow clock-to-output.
set corners [list $::env(CORNER)]
source $flow_dir/timing.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1

# The views are written without the ports' driving cell, which would otherwise enter every arc.
set stream [open $::env(FUNC_SDC)]
set constraints [read $stream]
close $stream
set view_sdc $stage_dir/view_$corners.sdc
set stream [open $view_sdc w]
set dropping 0
foreach line [split $constraints "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} { set dropping 1 }
  if {!$dropping} { puts $stream $line }
  if {$dropping && ![string match {*\\} $line]} { set dropping 0 }
}
close $stream
read_sdc $view_sdc
file delete $view_sdc

read_spef $stage_dir/${design}_$corners.spef
report_corners view
write_timing_model -library_name ${design}_$corners -cell_name $design $stage_dir/${design}_$corners.lib
