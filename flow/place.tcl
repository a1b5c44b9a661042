set design $::env(DESIGN)
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl

foreach library $::env(LIBS_SS) {
  read_liberty $library
}
read_db $::env(STAGE_INPUT)

source $flow_dir/scan_swap.tcl

# Faults found on the way are collected, and the stage fails on them once its database and
# reports are written, so that they can be looked at.
set faults {}

# constraints
# scan_en stays free here, so that timing sees the shift paths and repair builds its buffer tree.
# The functional figures below hold it low again, as the functional constraints do.
set ::scan_en_free 1
tee -variable sdc_messages [list read_sdc $::env(FUNC_SDC)]
if {[regexp {STA-0366|STA-0471|not found|does nothing} $sdc_messages]} {
  lappend faults "a constraint matches nothing"
}
source $::env(RC_SETTINGS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Placement sizes and buffers in LVT, as synthesis maps. SLVT, whose share of the cells is
# limited, is left to the timing repair after the clock tree, and RVT to the clock gates. The
# weak *xp* sizes, scan flops and clock gates stay out as in the kit's flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL *_ASAP7_75t_R SDF* ICG* DFFHQx4*}

source $flow_dir/write_band.tcl

# global placement
global_placement -timing_driven -routability_driven -density [dict get $layout_config density]

source $flow_dir/scan_stitch.tcl

# A buffer at every signal port keeps the outside load and drive off the logic behind it.
buffer_ports -inputs -outputs

# The spare clusters go in before the logic is legalized, so that the logic moves around them.
source $flow_dir/spare_cells.tcl
set spare_clusters [place_spares [read_spare_plan [dict get $layout_config spare_plan]] [file dirname $::env(STAGE_DIR)]/spares/spares.txt]
puts "spares: $spare_clusters clusters placed"

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# every endpoint timed, every supply pin connected
# The timer calls an endpoint unconstrained when no clock reaches it from its start, as behind
# rst_n, which only a set_max_delay bounds. Such an endpoint counts as timed, as at sign-off,
# when a path to it is checked against that bound.
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock}
set untimed {}
foreach line [split $setup_messages "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    set objects [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
    tee -quiet -variable endpoint_report [list report_checks -to $objects -format end]
    if {![regexp {\((MET|VIOLATED)\)} $endpoint_report]} {
      lappend untimed $endpoint
    }
  } elseif {[regexp {Warning} $line] && ![regexp {unconstrained endpoint} $line]} {
    lappend untimed $line
  }
}
if {[llength $untimed] > 0} {
  lappend faults "[llength $untimed] untimed endpoints or unclocked registers, such as [lindex $untimed 0]"
}
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins are not connected"
}

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
write_verilog $::env(STAGE_DIR)/$design.v

# functional timing at the slow corner
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $::env(STAGE_DIR)/timing.rpt
report_checks -path_delay max -fields {slew cap fanout} > $::env(STAGE_DIR)/worst_path.rpt

# routability, from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

if {[llength $faults] > 0} {
  error "place: [join $faults {, }]"
}
