# metal-only change: spare cells are rewired as the change's edit says, and only the touched nets are
# routed again; no cell is added, removed, moved or resized
set design $::env(DESIGN)
set flow_dir [file dirname [info script]]
set stage_dir $::env(STAGE_DIR)
set change $::env(ECO_NAME)
set_thread_count $::env(THREADS)
source $flow_dir/timing.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETTINGS)
set_wire_rc -clock -layer M5
source $flow_dir/routing.tcl

# cells as they stand before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# Cut points lie on the logic side of each port's buffers: the net that the last buffer of an input
# drives, or the net that feeds the first buffer of an output.
proc single_load {net {ports 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == $ports} { return [lindex $loads 0] }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc input_cut_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: no port $port" }
  set net [$bterm getNet]
  while {1} {
    set load [single_load $net [expr {$net eq [$bterm getNet]}]]
    if {$load eq "" && $net eq [$bterm getNet]} { error "eco: port $port drives more than a buffer" }
    if {$load eq "" || ![is_buffer [$load getInst]]} { return $net }
    set net [[[$load getInst] findITerm Y] getNet]
  }
}

proc output_cut_pin {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: no port $port" }
  set pin ""
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      if {$pin eq ""} { error "eco: port $port has no output buffer" }
      return $pin
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
    if {$net eq "NULL" || [single_load $net] eq ""} { return $pin }
  }
}

set cut_net {}
set cut_loads {}
set clock_port ""
set stream [open $::env(ECO_CUT)]
foreach line [split [read $stream] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} continue
  if {[lindex $words 0] eq "clock"} { set clock_port [lindex $words 1]; continue }
  lassign $words role name kind port
  if {$kind eq "port_output"} {
    set pin [output_cut_pin $port]
    dict set cut_net $name [$pin getNet]
    dict set cut_loads $name [list $pin]
  } elseif {$kind eq "port_input"} {
    set net [input_cut_net $port]
    dict set cut_net $name $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    dict set cut_loads $name $loads
  } else {
    error "eco: unknown cut kind $kind"
  }
  dict set cut_role $name $role
}
close $stream

# the edit, with the global router following each change
global_route -start_incremental
set used {}
set connections {}
set stream [open $::env(ECO_EDIT)]
foreach line [split [read $stream] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} continue
  switch -- [lindex $words 0] {
    use {
      lassign $words - spare cell master
      set inst [$block findInst $spare]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "eco: no spare $spare of $master" }
      dict set used $spare $inst
    }
    connect { lappend connections [lrange $words 1 end] }
    default { error "eco: unreadable edit line '$line'" }
  }
}
close $stream

# Used spares leave their tie nets; they and those nets lose dont_touch for the edit and get it back.
set touched {}
dict for {spare inst} $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal] && [string match spare_*_tie_low [$net getName]]} {
      $net setDoNotTouch 0
      $iterm disconnect
      dict set touched [$net getName] $net
    }
  }
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

foreach connection $connections {
  lassign $connection spare pin target
  set inst [dict get $used $spare]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $spare has no pin $pin" }
  lassign [split $target :] kind name
  switch -- $kind {
    clock {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} { error "eco: $spare/$pin is on no clock net" }
      continue
    }
    cut {
      if {[dict get $cut_role $name] eq "input"} {
        set net [dict get $cut_net $name]
      } else {
        set net [eco_net eco_${change}_$name]
      }
    }
    new { set net [eco_net eco_${change}_$name] }
    tie_low { set net [$block findNet spare_${name}_tie_low] }
    tie_high {
      set tie [$block findInst spare_${name}_tiehi0]
      set net [eco_net eco_${change}_tie_high_$name]
      [$tie findITerm H] connect $net
      $tie setDoNotTouch 0
    }
    default { error "eco: unknown net $target" }
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# the loads of each output cut point move to the change's net
dict for {name role} $cut_role {
  if {$role ne "output"} continue
  set net [eco_net eco_${change}_$name]
  foreach iterm [dict get $cut_loads $name] {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$old getName] $old
  }
  dict set touched [$net getName] $net
}
dict for {spare inst} $used { $inst setDoNotTouch 1 }
foreach net [$block getNets] {
  if {[string match spare_*_tie_low [$net getName]]} { $net setDoNotTouch 1 }
}

# no cell may differ from before
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $before $name]} {
    lappend changed "$name added"
  } elseif {[dict get $before $name] ne $now} {
    lappend changed "$name changed"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
  error "eco: cells differ from the start: [lrange $changed 0 4]"
}

proc wire_length {nets} {
  set length 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr length [$wire getLength] }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Only the touched nets lose their wires; the router draws them again and keeps the rest.
set wire_before [wire_length [dict values $touched]]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
puts "eco: nets routed again [dict size $touched]: [lsort [dict keys $touched]]"
file delete -force $stage_dir/drc.rpt
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
if {![file exists $stage_dir/drc.rpt]} { error "detailed routing wrote no violation report" }
set violations [count_markers $stage_dir/drc.rpt]
puts "eco: detailed route violations $violations"
puts [format "eco: wire of the touched nets %.1f um before, %.1f um after" $wire_before [wire_length [dict values $touched]]]

global_connect
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $stage_dir/$design.v

if {$violations > 0} { error "$violations violations are left after detailed routing" }
