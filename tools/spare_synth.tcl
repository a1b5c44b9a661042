set output_dir $::env(SPARE_DIR)
set_thread_count $::env(THREADS)

# libraries, slow corner
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# An ECO change is built from the spare cells that the layout holds, so every other cell is barred.
set_dont_use *
unset_dont_use $::env(SPARE_CELLS)
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# registers as in the block's own synthesis
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design, timed at the core clock's period with the ports at a fifth of it
read_rtl -top $::env(SPARE_TOP) $::env(SPARE_RTL)
synthesize -effort high -period $::env(SPARE_PERIOD_PS)

# reports
report_cell_usage -flat > $output_dir/cells.txt
report_estimate -path_count 4 > $output_dir/estimate.txt
write_netlist -flat $output_dir/$::env(SPARE_TOP).v
