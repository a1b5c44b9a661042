set design $::env(DESIGN)
set flow_dir [file dirname [info script]]
set_thread_count 4
source $flow_dir/timing.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)

# The kit prices clock wires at 51 ohm/um, but the trunks run on M5 and above (19 ohm/um).
set_wire_rc -clock -layer M5
source $flow_dir/routing.tcl
estimate_parasitics -placement
report_corners placed

# take the macros off the clock
# A macro behind its own clock gate comes off with the gate, which is placed at the macro's clock pin
# and sized to drive it alone.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macro_clocks {}
set macro_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} continue
    set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      lassign [$iterm getAvgXY] found x y
      $gate swapMaster $macro_gate_master
      $gate setLocation $x $y
      set iterm [$gate findITerm CLK]
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# An ICGx1 drives the root buffer of its gate's subtree slowly.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}

# build the trees
# Light nets of the free-running tree took BUFx12 cells at the full clock rate while the list began
# there, so the builder is offered the smaller sizes as well (run r20).
set_cts_config -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
source [file dirname $flow_dir]/tools/clock_tree.tcl

# Each macro goes back on the tree at the net that feeds the parent of the nearest leaf buffer, with
# a buffer of its own where it has no gate. The balancing below then moves its gate to the net that
# clocks it ahead of the registers. Hung on a leaf net directly, a pair of macros slowed that leaf's
# registers by about 50 ps.
set leaves {}
foreach pair $macro_clocks {
  lassign $pair iterm root
  if {[dict exists $leaves [$root getName]]} continue
  set found_leaves {}
  set front [list $root]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set feeds_register 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
        lappend front [[$inst getFirstOutput] getNet]
        continue
      }

      # Clock gates don't count: their own pins are reached well ahead of the registers behind them.
      set pin [get_pins [$inst getName]/[[$load getMTerm] getName]]
      if {[get_property $pin is_register_clock]} { set feeds_register 1 }
    }
    if {$feeds_register && $net ne $root} { lappend found_leaves $net }
  }
  dict set leaves [$root getName] $found_leaves
}

foreach pair $macro_clocks {
  lassign $pair iterm root
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [dict get $leaves [$root getName]] {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $net
      set nearest $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $root
    puts "[$macro getName] clock back on [$root getName], which has no tree"
    continue
  }

  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent_net [[lindex [lmap input [$leaf_buffer getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }] 0] getNet]
  set parent_driver [$parent_net getFirstOutput]
  if {$parent_driver eq "NULL"} { error "the leaf buffer [$leaf_buffer getName] is driven from a port" }
  set parent_buffer [$parent_driver getInst]
  foreach input [$parent_buffer getITerms] {
    if {[$input isInputSignal]} { $iterm connect [$input getNet] }
  }

  # a macro's clock gate takes the place of its buffer
  if {[string match ICG* [[$macro getMaster] getName]]} {
    puts [format "%s clock beside %s, %.1f um away, driven as its parent %s" [$macro getName] [$leaf_buffer getName] \
      [expr {$nearest / double($dbu)}] [$parent_buffer getName]]
    continue
  }
  set pin [$macro getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro
  puts [format "%s clock beside %s, %.1f um away, driven as its parent %s" [$macro getName] [$leaf_buffer getName] \
    [expr {$nearest / double($dbu)}] [$parent_buffer getName]]
}

# gates and macro gates hung again by timing, macros 20 ps ahead of the registers
set macro_clock_lead 20
source $flow_dir/clock_balance.tcl

# With the tree built, the spare flops are held as the other spares are.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# scan chains along the tree, and drive for their new wires
source $flow_dir/scan_restitch.tcl
repair_design
detailed_placement
estimate_parasitics -placement
report_corners cts
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}

# repair setup, then hold with a margin at both corners
repair_setup 5
repair_hold 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners repaired
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -scenes $corner -digits 1
}
report_design_area
puts [format "SLVT share: %.1f%%" [slvt_share]]

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
