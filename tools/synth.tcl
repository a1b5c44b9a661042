set design $::env(DESIGN)
set output_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, slow corner
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(RC_SETTINGS)

# Paths are built 5% longer than the sign-off derate asks, as room for what layout loses.
set_layout_estimate -figures {derate 0.05}

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN for the scan swap after the floorplan.
# Scan flops and clock gates come from the scan step and the RTL only. Logic maps to LVT, SLVT is
# left to timing repair in layout, and RVT is read for the RTL's clock gate cell alone.
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -per_port

# Registers keep their names and stored polarity, so that sign-off pairs them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set rtl_options {}
foreach folder $::env(RTL_INCLUDES) {
    lappend rtl_options -include $folder
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend rtl_options -parameter $parameter
    }
}
read_rtl -top $design {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Sign-off counts port budgets from the registers' mean clock arrival. A zero network latency makes
# synthesis count them the same way, where it would else give inputs the depth of the clock tree.
set_clock_latency 0 [all_clocks]

# The RTL's clock gates stay, even where an enable turns out constant.
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} {
        set_dont_touch $cell
    }
}

synthesize -effort high -stages $output_dir/stages

# reports
report_results > $output_dir/results.txt
report_cell_usage -flat > $output_dir/cells.txt
report_estimate -path_count 4 > $output_dir/estimate.txt
report_checks -path_count 20 > $output_dir/paths.txt
report_check_types > $output_dir/electrical.txt
report_self_check > $output_dir/self_check.txt

write_register_record -flat $output_dir/registers.tsv
write_netlist -flat $output_dir/$design.v
