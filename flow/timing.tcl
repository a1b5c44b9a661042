# Sign-off corners of the layout stages; a session that needs one alone sets corners first.
if {![info exists corners]} { set corners {ss ff} }
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}

# Repairs take no SLVT cell unless a stage frees it for setup, and leave the weak *xp* sizes, scan
# flops and clock gates alone as the kit's flow does. The hold buffers (HB*xp67) are the exception.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL SDF* ICG* DFFHQx4*}
set_dont_use $barred_cells
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

source [file dirname $flow_dir]/tools/hold_repair.tcl

# Setup and hold in functional mode, and hold in shift mode, where scan_en is held high
proc report_corners {stage} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set_case_analysis 1 [get_ports scan_en]
  foreach corner $::corners line $lines {
    puts [format "%s, shift hold WNS %.1f ps" $line [worst_slack -min -corner $corner]]
  }
  puts [format "%s: hold WNS from input ports %.1f ps" $stage [worst_hold -from [all_inputs]]]
}

# SLVT share of the logic cells, which the specification holds to a quarter
proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [expr {100.0 * $slvt / $logic}]
}

# Setup repair in LVT first. SLVT is freed only where that leaves the clock missed, and then only while
# its share stays within the quarter of the cells that the specification allows.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin
  if {[worst_slack -max] >= 0} return
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL}
  repair_timing -setup -setup_margin $margin
  set_dont_use $::barred_cells
  unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
  set share [slvt_share]
  puts [format "SLVT share after setup repair: %.1f%%" $share]
  if {$share > 25.0} { error [format "SLVT share %.1f%% exceeds a quarter of the cells" $share] }
}

# Setup is repaired in functional mode, with scan_en held low by the constraints. Hold is repaired in
# shift mode first, with scan_en high as the shift constraints hold it, then in functional mode. Either
# repair can leave a few ends behind; each of those gets a delay cell in front of its pin.
proc repair_hold {margin} {
  foreach scan_en {1 0} {
    set_case_analysis $scan_en [get_ports scan_en]
    repair_hold_ends $margin
    delay_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  }
}

# Paths from input ports keep a wider hold margin. Sign-off times each corner in a session of its own
# and leaves the macros out of the mean clock arrival that the port budgets count from, and it read the
# fast corner's input paths up to 8 ps worse than a session with both corners loaded.
proc pad_input_holds {margin} {
  foreach scan_en {1 0} {
    set_case_analysis $scan_en [get_ports scan_en]
    delay_ends [find_timing_paths -path_delay min -from [all_inputs] -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1]
  }
}

# a delay cell in front of each path end's pin, where setup has room for it
proc delay_ends {path_ends} {
  set inserted 0
  foreach path_end $path_ends {
    set pin [$path_end pin]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < 100} continue
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [list [get_full_name $pin]] \
      -buffer_name hold_delay -net_name hold_delay
    incr inserted
  }
  puts "delay cells: $inserted for [llength $path_ends] path ends"
}

# worst hold slack of the two modes, of the paths that the options of find_timing_paths select
proc worst_hold {args} {
  set worst 1e9
  foreach scan_en {1 0} {
    set_case_analysis $scan_en [get_ports scan_en]
    foreach path_end [find_timing_paths -path_delay min {*}$args] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  return $worst
}
