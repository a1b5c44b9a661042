# The tree builder hangs each clock gate on a branch of its own choosing, often far up the tree and
# away from the registers around the gate, and balances the gated subtree only roughly: in release
# 1.4 gated registers landed up to 30 ps off the free ones near them at FF. Each gate is hung again
# here by timing, onto the tree net near it whose arrival lands the gate's registers at the mean
# arrival of the clock's registers. Macro gates aim at a lead ahead of that mean (macro_clock_lead),
# which takes the 50 ps hold time of the macro inputs off their write paths. Arrivals are the early
# ones at FF, where hold is tightest.

proc plain_name {name} { return [string map {\\ {}} $name] }

proc early_arrival {iterm} {
  set pin [get_pins [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [expr {[get_property $pin arrival_min_rise] * 1.0}]
}

proc is_clock_buffer {inst} { return [string match clkbuf_* [$inst getName]] }

proc is_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "[$inst getName] has no input"
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# register and macro clock pins behind a net, through buffers but not through gates
proc net_sinks {net} {
  set found {}
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[is_gate $inst]} continue
    if {[is_clock_buffer $inst]} {
      lappend found {*}[net_sinks [[$inst getFirstOutput] getNet]]
    } else {
      lappend found $load
    }
  }
  return $found
}

# the port that drives a tree net through buffers alone, or nothing behind a gate
proc tree_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} { return "" }
    set net [[input_iterm [$driver getInst]] getNet]
  }
}

# nets of the clock's own tree, with the place and arrival of each load
proc tree_taps {block clock} {
  set taps {}
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [tree_port $net] ne $clock} continue
    set loads {}
    foreach load [loads_of $net] {
      lassign [$load getAvgXY] found x y
      lappend loads [list $x $y [early_arrival $load]]
    }
    if {[llength $loads]} { lappend taps [list $net $loads] }
  }
  return $taps
}

proc mean {values} {
  if {![llength $values]} { error "mean of no values" }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc remove_empty_clock_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![is_clock_buffer $inst]} continue
      set net [[$inst getFirstOutput] getNet]
      if {[llength [loads_of $net]]} continue
      odb::dbInst_destroy $inst
      if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
      incr removed
      set found 1
    }
  }
  return $removed
}

set balance_block [ord::get_db_block]
set balance_dbu [$balance_block getDefUnits]
set balance_tolerance 2.0
set balance_reach 30
set balance_wire_delay 0.1

# target: the mean arrival of the clock's registers, spare flops left out
estimate_parasitics -placement
set register_arrivals {}
foreach load [net_sinks [$balance_block findNet clk]] {
  set inst [$load getInst]
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  lappend register_arrivals [early_arrival $load]
}
foreach gate [$balance_block getInsts] {
  if {![is_gate $gate] || [tree_port [[$gate findITerm CLK] getNet]] ne "clk"} continue
  foreach load [net_sinks [[$gate getFirstOutput] getNet]] {
    if {![[[$load getInst] getMaster] isBlock]} { lappend register_arrivals [early_arrival $load] }
  }
}
set register_mean [mean $register_arrivals]
puts [format "balance: mean arrival %.1f ps at %d registers" $register_mean [llength $register_arrivals]]

# Each round moves the gates that miss most first, and no two onto one net, since every gate
# hung on a net slows its other loads a little. A tap is judged by its nearest load and a short
# stub of wire from there.
for {set round 1} {$round <= 6} {incr round} {
  set taps [tree_taps $balance_block clk]

  set misses {}
  set off {}
  foreach gate [$balance_block getInsts] {
    if {![is_gate $gate]} continue
    set sinks [net_sinks [[$gate getFirstOutput] getNet]]
    if {![llength $sinks]} continue
    set macro [[[[lindex $sinks 0] getInst] getMaster] isBlock]
    set target [expr {$macro ? $register_mean - $macro_clock_lead : $register_mean}]
    set miss [expr {$target - [mean [lmap sink $sinks { early_arrival $sink }]]}]
    lappend misses [expr {abs($miss)}]
    if {abs($miss) >= $balance_tolerance} { lappend off [list $gate [expr {abs($miss)}] $miss $macro] }
  }

  set moved 0
  set taken {}
  foreach entry [lsort -real -decreasing -index 1 $off] {
    lassign $entry gate size miss macro
    set clock_pin [$gate findITerm CLK]
    set wanted [expr {[early_arrival $clock_pin] + $miss}]
    lassign [$clock_pin getAvgXY] found x y
    set reach [expr {$macro ? 2 * $balance_reach : $balance_reach}]
    set current [$clock_pin getNet]
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net loads
      if {$net eq $current || [dict exists $taken [$net getName]] || [llength $loads] >= 48} continue
      foreach load $loads {
        lassign $load load_x load_y load_arrival
        set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($balance_dbu)}]
        if {$distance > $reach} continue
        set cost [expr {abs($load_arrival + $balance_wire_delay * $distance - $wanted)}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
    }
    if {$best eq "" || $best_cost > $size - 2.0} continue
    $clock_pin disconnect
    $clock_pin connect $best
    dict set taken [$best getName] 1
    incr moved
  }

  set removed [remove_empty_clock_buffers $balance_block]
  estimate_parasitics -placement
  puts [format "balance round %d: %d of %d gates off by %.0f ps or more moved, %d empty buffers removed,\
    miss before the round mean %.1f ps, worst %.1f ps" \
    $round $moved [llength $off] $balance_tolerance $removed [mean $misses] [tcl::mathfunc::max {*}$misses]]
  if {$moved == 0} break
}

# the gates as they stand
set misses {}
foreach gate [$balance_block getInsts] {
  if {![is_gate $gate]} continue
  set sinks [net_sinks [[$gate getFirstOutput] getNet]]
  if {![llength $sinks]} continue
  set macro [[[[lindex $sinks 0] getInst] getMaster] isBlock]
  set target [expr {$macro ? $register_mean - $macro_clock_lead : $register_mean}]
  set miss [expr {[mean [lmap sink $sinks { early_arrival $sink }]] - $target}]
  lappend misses [expr {abs($miss)}]
  if {$macro || abs($miss) > 5.0} {
    puts [format "balance: %s lands %+.1f ps from its target (%s)" [$gate getName] $miss [expr {$macro ? "macro" : "registers"}]]
  }
}
puts [format "balance: %d gates, mean miss %.1f ps, worst %.1f ps" [llength $misses] [mean $misses] \
  [tcl::mathfunc::max {*}$misses]]
