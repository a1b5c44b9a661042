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

# The third of the M7 tracks that the chip routes over the block must stay closed to our own wires.
set block [ord::get_db_block]
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { incr reserved }
}
if {$reserved == 0} { error "no M7 reservation blockage in the database" }
puts "M7 reservation blockages: $reserved"

# global route
file delete -force $stage_dir/congestion.rpt $stage_dir/congestion_repaired.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
puts "global route overflow: [count_markers $stage_dir/congestion.rpt] gcell edges"
estimate_parasitics -global_routing
report_corners global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_setup 5
repair_hold 3
pad_input_holds 15
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
set overflow [count_markers $stage_dir/congestion_repaired.rpt]
puts "global route overflow after repair: $overflow gcell edges"
# The globally routed database, guides included, is kept for the congestion figures of a layout
# whose detailed routing does not start (make congestion-region).
write_db $stage_dir/${design}_global.odb
# Above the store macros only M6 runs horizontally, and the read data of banks 0 and 1 crosses
# macro b1_hi there on its way to the vertex queue. A few edges stay one or two tracks over the
# derated capacity, which detailed routing absorbs. Anything worse stops the stage here, and
# every violation left after detailed routing stops it later.
set worst [worst_overflow $stage_dir/congestion_repaired.rpt]
puts "global route: $overflow gcell edges over capacity, worst by $worst tracks"
if {$worst > 2} { error "global route overflows an edge by $worst tracks, so detailed routing does not start" }
estimate_parasitics -global_routing
report_corners global_route_repaired

# antennas
if {[check_antennas] > 0} {
  repair_antennas
  check_antennas
}

# detailed route
file delete -force $stage_dir/drc.rpt
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
if {![file exists $stage_dir/drc.rpt]} { error "detailed routing wrote no violation report" }
set violations [count_markers $stage_dir/drc.rpt]
puts "detailed route violations: $violations"

# Each gap takes the filler of its neighbours' threshold flavour, so all three are offered.
filler_placement {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
global_connect
check_placement -verbose

# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef -corner ss $stage_dir/$design.spef
read_spef -corner ff $stage_dir/$design.spef
report_corners routed
report_design_area
puts [format "SLVT share: %.1f%%" [slvt_share]]

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
if {$violations > 0} { error "$violations violations are left after detailed routing" }
