# scan chains along the clock tree
# The chains are stitched again once the tree is built. Each clock's scan flops are ordered by a walk
# through its tree that visits the branches of every buffer latest first, so that a flop feeds one on
# its own leaf, or on a leaf whose clock arrives no later whenever the two share a parent. Only the step from one branch of the tree to the next can go to a
# later clock, and the hold repair after it sees those few. The walk is cut into 35 chains of equal
# length on clk and one on hclk, and each chain keeps the scan ports and port buffers that it had.
set block [ord::get_db_block]
set core_chains 35
set longest_chain 700

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} { return $iterm }
  }
  return "NULL"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "INPUT" && [$iterm getSigType] ni {POWER GROUND}} { lappend inputs $iterm }
  }
  return $inputs
}

proc is_scan_flop {inst} { return [string match SDFH* [[$inst getMaster] getName]] }

# the net that feeds a clock net: through a buffer or inverter, or a clock gate's clock input
proc clock_parent {net} {
  if {[llength [$net getBTerms]] > 0} { return "NULL" }
  set driver [net_driver $net]
  if {$driver == "NULL"} { return "NULL" }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { return [[$inst findITerm CLK] getNet] }
  set inputs [signal_inputs $inst]
  if {[llength $inputs] != 1} { error "scan restitch: clock net [$net getName] is driven by [$inst getName]" }
  return [[lindex $inputs 0] getNet]
}

# the root port of a clock net
proc clock_root {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set net [clock_parent $net]
  }
  return ""
}

# what feeds a flop's D through buffers and inverters: a port, a flop or logic
proc data_source {net} {
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver [net_driver $net]
    if {$driver == "NULL"} { return [list none ""] }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} { return [list flop $inst] }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} { return [list logic ""] }
    set net [[lindex $inputs 0] getNet]
  }
  return [list logic ""]
}

proc clock_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path == "NULL" || $path == ""} { error "scan restitch: no clock arrival at [$inst getName]/CLK" }
  return [$path arrival]
}

# scan flops by clock, with their leaves and arrivals
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set root [clock_root $leaf]
  if {$root ni {clk hclk}} { error "scan restitch: [$inst getName] is clocked from '$root', not from clk or hclk" }
  set domain($inst) $root
  set leaf_of($inst) $leaf
  set arrival($inst) [clock_arrival $inst]
  lappend flops($root) $inst
}

# flops that may not end a chain
# A flop fed from a port or straight from the other clock's flop may be a synchronizer's first
# stage, and one that drives a port would join the scan output to that port.
foreach root {clk hclk} {
  foreach inst $flops($root) {
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    set output [[$inst findITerm QN] getNet]
    set drives_port [expr {$output != "NULL" && [llength [$output getBTerms]] > 0}]
    set no_end($inst) [expr {$kind == "port" || $drives_port || ($kind == "flop" && $domain($source) != $root)}]
  }
}

# the tree of each clock, from its flops up
# Each node is a clock net. Its latest arrival is that of the latest flop below it.
proc build_tree {insts} {
  global leaf_of arrival children latest
  array unset children
  array unset latest
  set roots {}
  foreach inst $insts {
    set net $leaf_of($inst)
    lappend children(flops:[$net getName]) $inst
    set time $arrival($inst)
    while {1} {
      set name [$net getName]
      if {![info exists latest($name)] || $time > $latest($name)} { set latest($name) $time }
      set parent [clock_parent $net]
      if {$parent == "NULL"} {
        if {$name ni $roots} { lappend roots $name }
        break
      }
      set parent_name [$parent getName]
      set seen [info exists children(nets:$parent_name)]
      if {!$seen || $name ni $children(nets:$parent_name)} { lappend children(nets:$parent_name) $name }
      if {[info exists latest($parent_name)] && $seen && $time <= $latest($parent_name)} break
      set net $parent
    }
  }
  return $roots
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the mean place of the flops below a clock net
proc node_centre {name} {
  global children centre_of
  if {[info exists centre_of($name)]} { return $centre_of($name) }
  set x 0.0
  set y 0.0
  set count 0
  if {[info exists children(flops:$name)]} {
    foreach inst $children(flops:$name) {
      lassign [centre $inst] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
      incr count
    }
  }
  if {[info exists children(nets:$name)]} {
    foreach child $children(nets:$name) {
      lassign [node_centre $child] child_x child_y child_count
      set x [expr {$x + $child_x * $child_count}]
      set y [expr {$y + $child_y * $child_count}]
      incr count $child_count
    }
  }
  set centre_of($name) [list [expr {$x / $count}] [expr {$y / $count}] $count]
  return $centre_of($name)
}

# wire from one place to another, around the store macros
# The chains keep to the open channels: a step between two places below the top of a macro that
# stands between them is priced with the detour over that macro's top.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc step_cost {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set cost [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set left [expr {min($from_x, $to_x)}]
  set right [expr {max($from_x, $to_x)}]
  set higher [expr {max($from_y, $to_y)}]
  set detour 0
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x_min > $left && $x_max < $right && $higher < $y_max && min($from_y, $to_y) > $y_min} {
      set detour [expr {max($detour, 2 * ($y_max - $higher))}]
    }
  }
  return [expr {$cost + $detour}]
}

proc distance {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# the flops of one leaf as a short path from where the walk stands: nearest neighbours, then
# reversed stretches wherever that shortens it
proc leaf_path {insts} {
  set points {}
  foreach inst $insts { lappend points [list $inst {*}[centre $inst]] }

  # a leaf that spans a macro is priced around it
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set measure distance
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x_min > [tcl::mathfunc::min {*}$xs] && $x_max < [tcl::mathfunc::max {*}$xs]
        && [tcl::mathfunc::min {*}$ys] < $y_max} { set measure step_cost }
  }

  set path {}
  set here $::position
  set first 1
  while {[llength $points]} {
    set best 0
    set nearest -1
    set index 0
    foreach point $points {
      set length [expr {$first ? [step_cost $here [lrange $point 1 2]] : [$measure $here [lrange $point 1 2]]}]
      if {$nearest < 0 || $length < $nearest} {
        set nearest $length
        set best $index
      }
      incr index
    }
    set point [lindex $points $best]
    lappend path $point
    set here [lrange $point 1 2]
    set points [lreplace $points $best $best]
    set first 0
  }
  set count [llength $path]
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lrange [lindex $path $i] 1 2]
      set b [lrange [lindex $path [expr {$i + 1}]] 1 2]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set c [lrange [lindex $path $j] 1 2]
        set gain [expr {[$measure $a $b] - [$measure $a $c]}]
        if {$j + 1 < $count} {
          set d [lrange [lindex $path [expr {$j + 1}]] 1 2]
          set gain [expr {$gain + [$measure $c $d] - [$measure $b $d]}]
        }
        if {$gain > 0} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
          set b [lrange [lindex $path [expr {$i + 1}]] 1 2]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $path
}

# the walk
# Branches are taken latest first. Among the branches whose clock is within the window of the latest
# one left, the nearest goes first, as long as its clock comes no later than the window after the
# last flop's. On a leaf the order follows place from where the walk stands, since the flops of one
# leaf differ in arrival only by the wire of the leaf net.
set window 2e-12
set position {0 0}
set last_arrival 1.0
proc walk {name} {
  global children latest position arrival last_arrival window
  set order {}
  if {[info exists children(flops:$name)]} {
    foreach point [leaf_path $children(flops:$name)] {
      lappend order [lindex $point 0]
      set position [lrange $point 1 2]
      set last_arrival $arrival([lindex $point 0])
    }
  }
  if {[info exists children(nets:$name)]} {
    set left $children(nets:$name)
    while {[llength $left]} {
      set top [tcl::mathfunc::max {*}[lmap child $left { set latest($child) }]]
      set eligible [lmap child $left { expr {$latest($child) >= $top - $window ? $child : [continue]} }]
      set timely [lmap child $eligible { expr {$latest($child) <= $last_arrival + $window ? $child : [continue]} }]
      if {[llength $timely]} { set eligible $timely }
      set best ""
      foreach child $eligible {
        set length [step_cost $position [lrange [node_centre $child] 0 1]]
        if {$best eq "" || $length < $nearest} {
          set best $child
          set nearest $length
        }
      }
      lappend order {*}[walk $best]
      set left [lsearch -all -inline -exact -not $left $best]
    }
  }
  return $order
}

# the last flop that may end the chain moves to the end
proc fix_end {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {!$::no_end([lindex $chain $i])} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  error "scan restitch: no flop of a chain may end it"
}

proc centre_y {insts} {
  set sum 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [expr {$sum / [llength $insts]}]
}

proc port_y {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc port_place {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clk: the walk cut into equal parts, which take the core ports in the order of their heights
# The walk is taken as a ring and cut where the chains' ends lie nearest the scan ports, so that the
# wires to the ports stay short.
set roots [build_tree $flops(clk)]
set sequence {}
foreach root $roots { lappend sequence {*}[walk $root] }
if {[llength $sequence] != [llength $flops(clk)]} { error "scan restitch: the walk of clk reached [llength $sequence] of [llength $flops(clk)] flops" }
set count [llength $sequence]
set port [port_place "scan_in\[0\]"]
set places [lmap inst $sequence { centre $inst }]
set best_offset 0
set best_length -1
for {set offset 0} {$offset < $count / $core_chains} {incr offset} {
  set length 0
  for {set i 0} {$i < $core_chains} {incr i} {
    set first [lindex $places [expr {($offset + $i * $count / $core_chains) % $count}]]
    set last [lindex $places [expr {($offset + ($i + 1) * $count / $core_chains - 1) % $count}]]
    set length [expr {$length + [step_cost $port $first] + [step_cost $last $port]}]
  }
  if {$best_length < 0 || $length < $best_length} {
    set best_length $length
    set best_offset $offset
  }
}
set sequence [concat [lrange $sequence $best_offset end] [lrange $sequence 0 [expr {$best_offset - 1}]]]
puts [format "scan restitch: the walk is cut %d flops on, %.0f um from the ports to the chain ends" $best_offset \
  [expr {$best_length / double([$block getDefUnits])}]]
set parts {}
for {set i 0} {$i < $core_chains} {incr i} {
  set part [lrange $sequence [expr {$i * $count / $core_chains}] [expr {($i + 1) * $count / $core_chains - 1}]]
  lappend parts [list $part [centre_y $part]]
}
set ports {}
for {set i 0} {$i < $core_chains} {incr i} { lappend ports [list $i [port_y "scan_in\[$i\]"]] }
foreach part [lsort -real -index 1 $parts] port [lsort -real -index 1 $ports] {
  set chains([lindex $port 0]) [fix_end [lindex $part 0]]
}

# hclk: one chain
set roots [build_tree $flops(hclk)]
set sequence {}
foreach root $roots { lappend sequence {*}[walk $root] }
set chains($core_chains) [fix_end $sequence]

# what each chain keeps: the net that reaches its first scan input from the scan_in port through the
# port buffer, and the input pin that passes its last output to the scan_out port
proc chain_input_net {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set buffers {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[is_scan_flop [$load getInst]] && [[$load getMTerm] getName] == "SI"} { return $net }
      lappend buffers [$load getInst]
    }
    if {[llength $buffers] != 1 || [llength [signal_inputs [lindex $buffers 0]]] != 1} {
      error "scan restitch: $port reaches no scan input through single buffers"
    }
    set net [[[lindex $buffers 0] getFirstOutput] getNet]
  }
  error "scan restitch: $port reaches no scan input"
}

# The walk back from the port stops at the first net that has other loads as well: a buffer that the
# repairs put on the last flop's output may also drive that flop's logic, which must stay with it.
proc chain_output_pin {port} {
  set net [[$::block findBTerm $port] getNet]
  set pin "NULL"
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver == "NULL"} { error "scan restitch: $port has no driver" }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      if {$pin == "NULL"} { error "scan restitch: $port is driven by a flop without a buffer" }
      return $pin
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} { error "scan restitch: $port is driven through [$inst getName]" }
    set pin [lindex $inputs 0]
    set net [$pin getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} { return $pin }
  }
  error "scan restitch: $port reaches no flop"
}

for {set i 0} {$i <= $core_chains} {incr i} {
  set input_net($i) [chain_input_net "scan_in\[$i\]"]
  set output_pin($i) [chain_output_pin "scan_out\[$i\]"]
}

# restitch
foreach root {clk hclk} {
  foreach inst $flops($root) { [$inst findITerm SI] disconnect }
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
for {set i 0} {$i <= $core_chains} {incr i} {
  set previous $input_net($i)
  foreach inst $chains($i) {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  $output_pin($i) disconnect
  $output_pin($i) connect $previous
}

# buffers of the old chains, now without loads (the spares are dont_touch and stay)
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [llength [signal_inputs $inst]] != 1} continue
    set output [$inst getFirstOutput]
    if {$output == "NULL" || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    set net [$output getNet]
    if {$net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    set fed_from [[lindex [signal_inputs $inst] 0] getNet]
    odb::dbInst_destroy $inst
    if {$net != "NULL"} { odb::dbNet_destroy $net }
    if {$fed_from != "NULL" && [llength [$fed_from getITerms]] == 0 && [llength [$fed_from getBTerms]] == 0} {
      odb::dbNet_destroy $fed_from
    }
    incr removed
    set found 1
  }
}

# steps along each chain: on one leaf, between leaves of one parent, or further apart, and how many
# go to a later clock by more than 2 ps
set steps [dict create leaf 0 sibling 0 apart 0 later 0]
set wire 0
set step_wire [dict create leaf 0 sibling 0 apart 0]
set dbu [$block getDefUnits]
for {set i 0} {$i <= $core_chains} {incr i} {
  set previous ""
  foreach inst $chains($i) {
    if {$previous != ""} {
      set from $leaf_of($previous)
      set to $leaf_of($inst)
      if {$from == $to} {
        set kind leaf
      } elseif {[[clock_parent $from] getName] == [[clock_parent $to] getName]} {
        set kind sibling
      } else {
        set kind apart
      }
      dict incr steps $kind
      if {$arrival($inst) - $arrival($previous) > 2e-12} { dict incr steps later }
      set box_from [$previous getBBox]
      set box_to [$inst getBBox]
      set length [expr {abs([$box_from xMin] - [$box_to xMin]) + abs([$box_from yMin] - [$box_to yMin])}]
      set wire [expr {$wire + $length}]
      dict incr step_wire $kind $length
    }
    set previous $inst
  }
}
set lengths {}
for {set i 0} {$i < $core_chains} {incr i} { lappend lengths [llength $chains($i)] }
puts "scan stitch: $core_chains chains on clk of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, chain $core_chains on hclk of [llength $chains($core_chains)] flops"
puts [format "scan restitch: steps on one leaf %d (%.0f um), between sibling leaves %d (%.0f um), further apart %d (%.0f um), to a later clock %d; %d old chain buffers removed; flop to flop length %.0f um" \
  [dict get $steps leaf] [expr {[dict get $step_wire leaf] / double($dbu)}] [dict get $steps sibling] \
  [expr {[dict get $step_wire sibling] / double($dbu)}] [dict get $steps apart] [expr {[dict get $step_wire apart] / double($dbu)}] \
  [dict get $steps later] $removed [expr {$wire / double($dbu)}]]
if {[tcl::mathfunc::max {*}$lengths [llength $chains($core_chains)]] > $longest_chain} {
  puts "scan restitch: warning, a chain is longer than $longest_chain flops"
}
