# hand-off netlist, parasitics and constraints, one mode at one corner
foreach library $::env(HANDOFF_LIBERTY) { read_liberty $library }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# recovery, removal and clock gating checks, which sign-off times beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# every net with parasitics
report_parasitic_annotation -report_unannotated > $::env(HANDOFF_REPORTS)/annotation.rpt

# worst slack of every path group, and of the paths to output ports
report_checks -path_delay max -group_path_count 1 -digits 6 > $::env(HANDOFF_REPORTS)/setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 6 > $::env(HANDOFF_REPORTS)/hold.rpt
foreach {side name} {max setup min hold} {
  puts [format "SLACK %s %.6f" $name [worst_slack -$side]]
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst ne ""} { puts [format "SLACK output_%s %.6f" $name $worst] }
}
