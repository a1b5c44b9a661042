set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)

# final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $stage_dir/$design.def

# The technology LEF gives the cuts no resistance. They take the values of the kit's RC settings, in
# ohms a cut, and V9 that of V8, which is what sign-off's extraction uses.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
set corners $::env(CORNERS)
write_spef $stage_dir/${design}_[lindex $corners 0].spef
foreach corner [lrange $corners 1 end] {
  file copy -force $stage_dir/${design}_[lindex $corners 0].spef $stage_dir/${design}_$corner.spef
}
