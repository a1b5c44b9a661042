# scan chains by location
# Chains 0 to 34 take the flops of clk in 35 bands of equal count from south to north. Each
# chain runs east through the lower half of its band and back west through the upper half, so
# that both ends lie near its pins on the west edge. Chain 35 takes the flops of hclk and runs
# from the east edge and back in the same way.
set block [ord::get_db_block]
set core_chains 35
set longest_chain 700

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# what feeds a flop's D through buffers and inverters: a port, a flop or logic
proc data_source {net} {
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return [list logic ""]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list logic ""]
}

# flops by clock
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk hclk}} {
      error "scan stitch: [$inst getName] is clocked from '$root', not from clk or hclk"
    }
    set domain($inst) $root
    lappend flops($root) $inst
  }
}

# flops that may not end a chain
# A flop fed from a port or straight from the other clock's flop may be a synchronizer's first
# stage, and one that drives a port would join the scan output to that port.
foreach root {clk hclk} {
  foreach inst $flops($root) {
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    set output [[$inst findITerm QN] getNet]
    set drives_port [expr {$output != "NULL" && [llength [$output getBTerms]] > 0}]
    set no_end($inst) [expr {$kind == "port" || $drives_port ||
                              ($kind == "flop" && $domain($source) != $root)}]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one band: out along the lower half, back along the upper half
proc band_order {insts outward} {
  set by_y {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend by_y [list $inst $x $y]
  }
  set by_y [lsort -real -index 2 $by_y]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  if {$outward == "east"} {
    set order [concat [lsort -real -increasing -index 1 $lower] [lsort -real -decreasing -index 1 $upper]]
  } else {
    set order [concat [lsort -real -decreasing -index 1 $lower] [lsort -real -increasing -index 1 $upper]]
  }
  set chain {}
  foreach item $order {
    lappend chain [lindex $item 0]
  }
  return $chain
}

# the last flop that may end the chain moves to the end
proc fix_end {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {!$::no_end([lindex $chain $i])} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  error "scan stitch: no flop of a chain may end it"
}

set core_flops {}
foreach inst $flops(clk) {
  lappend core_flops [list $inst [lindex [centre $inst] 1]]
}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $count / $core_chains}]
  set last [expr {($i + 1) * $count / $core_chains - 1}]
  set band {}
  foreach item [lrange $core_flops $first $last] {
    lappend band [lindex $item 0]
  }
  set chains($i) [fix_end [band_order $band east]]
}
set chains($core_chains) [fix_end [band_order $flops(hclk) west]]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# the scan output port takes the chain's last QN
# Synthesis drives the tied-low scan outputs through a buffer from a tie cell, or from the tie
# cell alone. The buffer is kept and fed from the chain; a tie cell that is left without loads
# goes.
proc connect_scan_out {name net} {
  set bterm [$::block findBTerm $name]
  set port_net [$bterm getNet]
  set driver [expr {$port_net == "NULL" ? "NULL" : [net_driver $port_net]}]
  if {$driver == "NULL"} {
    if {$port_net != "NULL"} {
      $bterm disconnect
    }
    $bterm connect $net
    return
  }
  set inst [$driver getInst]
  set inputs [signal_inputs $inst]
  if {[llength $inputs] == 1} {
    [lindex $inputs 0] disconnect
    [lindex $inputs 0] connect $net
  } elseif {[llength $inputs] == 0} {
    $bterm disconnect
    $bterm connect $net
  } else {
    error "scan stitch: $name is driven by [$inst getName], neither a buffer nor a tie cell"
  }
}

# stitch
for {set i 0} {$i <= $core_chains} {incr i} {
  set previous [port_net "scan_in\[$i\]"]
  foreach inst $chains($i) {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }
  connect_scan_out "scan_out\[$i\]" $previous
}

# tie cells without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[$inst getFirstOutput] getNet]
    if {$net == "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

set lengths {}
for {set i 0} {$i < $core_chains} {incr i} {
  lappend lengths [llength $chains($i)]
}
puts "scan stitch: $core_chains chains on clk of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, chain $core_chains on hclk of [llength $chains($core_chains)] flops"
if {[tcl::mathfunc::max {*}$lengths [llength $chains($core_chains)]] > $longest_chain} {
  puts "scan stitch: warning, a chain is longer than $longest_chain flops"
}
