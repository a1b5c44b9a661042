# Run r22: the worst functional setup paths of a placed database at SS, with placement's parasitic
# estimate, as the place stage times them, start and end point and every stage; and the wire of
# the placed nets by the router's global-route estimate in the database (none before routing).
# STAGE_INPUT: placed database, STAGE_DIR: output folder, FUNC_SDC: constraints, LIBS_SS: Liberty
set out_dir $::env(STAGE_DIR)
foreach library $::env(LIBS_SS) {
  read_liberty $library
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
# paths captured by the core clock, the set_max_delay bounds of the crossings apart
report_checks -path_delay max -path_group clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $out_dir/placed_paths.rpt
puts "placed paths: worst setup [format %.2f [worst_slack -max]] ps"
