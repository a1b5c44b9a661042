set design $::env(DESIGN)
set flow_dir [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
set_thread_count 4
source $flow_dir/timing.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_wire_rc -clock -layer M5
source $flow_dir/routing.tcl
set routed_parasitics [file rootname $::env(STAGE_INPUT)].spef
read_spef -corner ss $routed_parasitics
read_spef -corner ff $routed_parasitics
report_corners routed

# A layout configuration may set a slew limit below the library's for this round: on pbd_compact
# sign-off read 332 ps on a scan-enable net where the routed parasitics gave under the library's
# 320 ps (run s11), so that net is driven again against the lower limit. The limit stays on for the
# repairs below; without it the round is as before.
source $flow_dir/config.tcl
set slew_repair 0
# The functional constraints hold scan_en low, which hides the slew of its tree from the timer, while
# sign-off judges every pin's slew: the count and the repair free it.
if {[dict exists $layout_config eco_slew_limit]} {
  set_max_transition [dict get $layout_config eco_slew_limit] [current_design]
  unset_case_analysis [get_ports scan_en]
  set slew_repair [sta::max_slew_violation_count]
  puts "pins over the round's slew limit of [dict get $layout_config eco_slew_limit] ps: $slew_repair"
  set_case_analysis 0 [get_ports scan_en]
}

# The round keeps 10 ps of hold in hand, and 15 ps on paths from the input ports. A top's flat timing
# can read hold inside a block a few ps worse than the block alone, and the block's own repairs
# pad only ends under their margin.
set block [ord::get_db_block]
set setup_margin 0
set hold_margin 10
set input_hold_margin 15
if {$slew_repair == 0 && [worst_slack -max] >= $setup_margin && [worst_hold] >= $hold_margin
    && [worst_hold -from [all_inputs]] >= $input_hold_margin} {
  puts "routed database meets timing: no change"
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
  exit
}

# what stands before the change
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# repair with routes kept
global_route -start_incremental
if {$slew_repair > 0} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  puts "pins over the round's slew limit after repair: [sta::max_slew_violation_count]"
  set_case_analysis 0 [get_ports scan_en]
}
repair_setup $setup_margin
repair_hold $hold_margin
pad_input_holds $input_hold_margin

# Only new and resized cells move: every other cell is locked while the rows are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# The wires of every net whose pins changed or moved are taken out, and the router draws them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    if {[$net getSigType] ni {POWER GROUND}} { dict set touched $name $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets routed again: [dict size $touched]"
file delete -force $stage_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
set overflow [count_markers $stage_dir/congestion.rpt]
# Above the store macros only M6 runs horizontally, and the read data of banks 0 and 1 crosses
# macro b1_hi there on its way to the vertex queue. A few edges stay one or two tracks over the
# derated capacity, which detailed routing absorbs. Anything worse stops the stage here, and
# every violation left after detailed routing stops it later.
set worst [worst_overflow $stage_dir/congestion.rpt]
puts "global route: $overflow gcell edges over capacity, worst by $worst tracks"
if {$worst > 2} { error "global route overflows an edge by $worst tracks, so detailed routing does not start" }

file delete -force $stage_dir/drc.rpt
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
if {![file exists $stage_dir/drc.rpt]} { error "detailed routing wrote no violation report" }
set violations [count_markers $stage_dir/drc.rpt]
puts "detailed route violations: $violations"
filler_placement {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef -corner ss $stage_dir/$design.spef
read_spef -corner ff $stage_dir/$design.spef
report_corners eco
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
if {$violations > 0} { error "$violations violations are left after detailed routing" }
