set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/spare_cells.tcl

read_db $::env(STAGE_INPUT)
set plan [read_spare_plan [dict get $layout_config spare_plan]]
set clusters [plan_spare_clusters $plan]
write_spare_list $plan $clusters $::env(STAGE_DIR)/spares.txt
puts "spares: [llength $clusters] clusters"
