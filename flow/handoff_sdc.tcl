set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set corner $::env(CORNER)
set mode_sdc [file normalize $::env(MODE_SDC)]
set_thread_count 4

# final layout at one corner, with the hand-off parasitics
suppress_message STA 1212
foreach library $::env(LIBS_[string toupper $corner]) { read_liberty $library }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $stage_dir/$design.def
read_spef $stage_dir/${design}_$corner.spef

# Each SDC command that the mode's constraints call is recorded with its evaluated arguments and the
# top-level line of the constraints file that led to the call, and then run as usual.
namespace eval handoff {
  variable calls {}
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_logic_zero
    set_logic_one set_logic_dc set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_ideal_network set_ideal_latency set_ideal_transition set_clock_gating_check set_max_time_borrow
    set_min_pulse_width set_data_check group_path set_units
  }
  variable exceptions {
    set_case_analysis set_logic_zero set_logic_one set_logic_dc set_false_path set_max_delay
    set_min_delay set_multicycle_path set_clock_groups set_disable_timing set_data_check
  }
}

proc handoff::record {command arguments} {
  set line 0
  for {set level 1} {$level <= [info frame]} {incr level} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::mode_sdc} {
      set line [dict get $frame line]
      break
    }
  }
  if {$line} { lappend ::handoff::calls [list $command $arguments $line] }
}

namespace eval handoff::original {}
foreach command $handoff::commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::original::$command
  proc ::$command {args} [format {
    ::handoff::record %1$s $args
    tailcall ::handoff::original::%1$s {*}$args
  } $command]
}

# the mode's constraints, as sign-off reads them
set ::clock_tree_built 1
source $mode_sdc
read_spef $stage_dir/${design}_$corner.spef

# rising-edge arrival at a pin, min early and max late
proc handoff::arrival {pin min_max} {
  return [get_property $pin arrival_${min_max}_rise]
}

# The register nearest the clock's mean arrival, as the port budgets define it. The sinks are the clock
# pins of the clock's registers, macros left out, each taken midway between its early and late arrival
# at its active edge. The reference is the rising-edge sink nearest their mean, the first by name where
# several are equally near.
proc handoff::reference {clock} {
  set block [ord::get_db_block]
  set sinks {}
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers -clock_pins $option $clock] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {$early eq "" || $late eq ""} { error "no $edge arrival of $clock at [get_full_name $pin]" }
      set offset [expr {$edge eq "rise" ? 0.0 : [lindex [get_property [get_clocks $clock] waveform] 1]}]
      lappend sinks [list [get_full_name $pin] $edge [expr {($early + $late) / 2.0 - $offset}] $pin]
    }
  }
  if {![llength $sinks]} { error "$clock reaches no register" }
  set total 0.0
  foreach sink $sinks { set total [expr {$total + [lindex $sink 2]}] }
  set mean [expr {$total / [llength $sinks]}]
  set ranked {}
  foreach sink [lsort -index 0 $sinks] {
    lassign $sink name edge latency pin
    if {$edge eq "rise"} { lappend ranked [list [expr {abs($latency - $mean)}] $name $pin] }
  }
  lassign [lindex [lsort -real -index 0 $ranked] 0] distance name pin
  return [dict create pin $pin name $name mean $mean sinks [llength $sinks] \
    early [arrival $pin min] late [arrival $pin max]]
}

# references of the clocks that the port budgets count from, held against the constraints' own choice
set references {}
foreach call $handoff::calls {
  set arguments [lindex $call 1]
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} continue
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  set pin [lindex $arguments $at+1]
  if {![dict exists $references $clock]} {
    set reference [handoff::reference $clock]
    dict set references $clock $reference
    puts [format "reference of %s at %s: %s, %.3f ps early, %.3f ps late; mean of %d sinks %.3f ps" $clock \
      $corner [dict get $reference name] [dict get $reference early] [dict get $reference late] \
      [dict get $reference sinks] [dict get $reference mean]]
  }
  if {[get_full_name $pin] ne [dict get $references $clock name]} {
    error "the constraints count $clock from [get_full_name $pin], not from [dict get $references $clock name]"
  }
}

# object lists become queries by name, with whole buses as name[*]
proc handoff::names {names} {
  foreach name $names {
    if {[regexp {[\s{}\\$]} $name]} { error "no plain SDC name for '$name'" }
  }
  if {[llength $names] == 1 && ![string match {*\[*} $names]} { return $names }
  return "{[join $names]}"
}

proc handoff::query {objects} {
  set types [lsort -unique [lmap object $objects { regsub {^_[0-9a-f]+_p_} $object {} }]]
  if {[llength $types] != 1} { error "mixed objects in one argument: $types" }
  switch $types {
    Port {
      set names [lmap object $objects { get_full_name $object }]
      set bits {}
      foreach name $names { if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict incr bits $bus } }
      set words {}
      foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $bits $bus] == [llength [get_ports $bus\[*\]]]} {
          set name "$bus\[*\]"
        }
        if {$name ni $words} { lappend words $name }
      }
      return "\[get_ports [names $words]\]"
    }
    Clock { return "\[get_clocks [names [lmap object $objects { get_name $object }]]\]" }
    Pin { return "\[get_pins [names [lmap object $objects { get_full_name $object }]]\]" }
    Instance { return "\[get_cells [names [lmap object $objects { get_full_name $object }]]\]" }
    Net { return "\[get_nets [names [lmap object $objects { get_full_name $object }]]\]" }
    LibertyCell { return "\[get_lib_cells [names [lmap object $objects { string cat */ [get_name $object] }]]\]" }
  }
  error "no query for objects of type $types"
}

proc handoff::is_objects {word} {
  if {![llength $word]} { return 0 }
  foreach element $word { if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $element]} { return 0 } }
  return 1
}

proc handoff::word {word} {
  if {[is_objects $word]} { return [query $word] }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [regsub {\.?0+$} [format %.4f $word] {}]
  }
  return [list $word]
}

proc handoff::line {command arguments} {
  return [join [concat $command [lmap word $arguments { word $word }]]]
}

# A delay that counts from a reference pin becomes a plain number. The timer takes the reference's late
# arrival for -max and its early one for -min, adds it to an input's delay and takes it from an
# output's, since the output's required time is the reference's arrival less the delay.
proc handoff::port_delay {command arguments reference} {
  set clock ""
  set flags {}
  set sides {}
  set positional {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -regexp -- $word {
      {^-clock$} { set clock [lindex $arguments [incr at]] }
      {^-reference_pin$} { incr at }
      {^-(max|min)$} { lappend sides [string range $word 1 end] }
      {^-clock_fall$} { error "$command -clock_fall with a reference pin" }
      {^-[a-z_]+$} { lappend flags $word }
      default { lappend positional $word }
    }
  }
  lassign $positional delay ports
  if {![llength $sides]} { set sides {max min} }
  set lines {}
  foreach side $sides {
    set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
    set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend lines [line $command [concat -clock [list $clock] $flags -$side [list $value $ports]]]
  }
  return $lines
}

# the comment at the head of the paragraph that holds a line of the constraints, without sentences
# that name a flow variable, which the hand-off has no use for
set stream [open $mode_sdc]
set source_lines [split [read $stream] "\n"]
close $stream

proc handoff::paragraph {line} {
  set start [expr {$line - 1}]
  while {$start > 0 && [string trim [lindex $::source_lines $start-1]] ne ""} { incr start -1 }
  set text {}
  for {set at $start} {[regexp {^\s*#\s?(.*)$} [lindex $::source_lines $at] -> words]} {incr at} {
    lappend text $words
  }
  set kept {}
  foreach sentence [split [regsub -all {\.\s+} [join $text " "] ".\n"] "\n"] {
    set sentence [string trim $sentence]
    if {$sentence ne "" && ![string match *::* $sentence]} { lappend kept $sentence }
  }
  return [list $start [join $kept " "]]
}

proc handoff::comment {text} {
  set lines {}
  set current "#"
  foreach word [split $text " "] {
    if {[string length "$current $word"] > 100 && $current ne "#"} {
      lappend lines $current
      set current "#"
    }
    append current " $word"
  }
  lappend lines $current
  return [join $lines "\n"]
}

# hand-off constraints, in the order of the mode's own
set corner_name [string toupper $corner]
set explanation "Port delays count from the clock's mean arrival at its registers in the final layout at\
  $corner_name, taken at the register nearest the mean."
dict for {clock reference} $references {
  append explanation [format " %s arrives there at %.3f ps early and %.3f ps late (mean of %d registers %.3f ps)." \
    $clock [dict get $reference early] [dict get $reference late] [dict get $reference sinks] [dict get $reference mean]]
}
append explanation " Input delays add the late arrival to -max and the early one to -min, and output delays\
  take them off."

set lines [list "# $::env(MODE_SDC) at $corner_name on the final layout, resolved by [info script]" ""]
lappend lines "# units of the libraries that the numbers were read in"
lappend lines [format "set_units -time %s%s -capacitance %s%s" \
  [sta::unit_scale_abbreviation time] [sta::unit_suffix time] \
  [sta::unit_scale_abbreviation capacitance] [sta::unit_suffix capacitance]]
set paragraph -1
set explained 0
foreach call $handoff::calls {
  lassign $call command arguments line
  lassign [handoff::paragraph $line] start text
  if {$command in $handoff::exceptions && $text eq ""} {
    error "$::env(MODE_SDC):$line: $command has no reason above it"
  }
  set referenced [expr {[lsearch -exact $arguments -reference_pin] >= 0}]
  if {$referenced && !$explained} {
    lappend lines "" [handoff::comment $explanation]
    set explained 1
    set paragraph -1
  }
  if {$start != $paragraph} {
    lappend lines ""
    if {$text ne ""} { lappend lines [handoff::comment $text] }
    set paragraph $start
  }
  if {$referenced} {
    lappend lines {*}[handoff::port_delay $command $arguments [dict get $references [lindex $arguments \
      [lsearch -exact $arguments -clock]+1]]]
  } else {
    lappend lines [handoff::line $command $arguments]
  }
}

# The output holds SDC commands alone. Every kind of constraint that the timer holds must be among them.
set held {}
foreach line $lines {
  if {$line eq "" || [string match "#*" $line]} continue
  set command [lindex [split $line] 0]
  if {$command ni $handoff::commands || [string first "\$" $line] >= 0} { error "not plain SDC: $line" }
  dict set held $command 1
}
set timer_sdc [file rootname $::env(HANDOFF_SDC)].timer
write_sdc -no_timestamp $timer_sdc
set stream [open $timer_sdc]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^([a-z_]+)\s} $line -> command] && $command ne "current_design" && ![dict exists $held $command]} {
    error "the timer holds $command, which the hand-off leaves out"
  }
}
close $stream
file delete $timer_sdc

set stream [open $::env(HANDOFF_SDC) w]
puts $stream [join $lines "\n"]
close $stream
puts "wrote $::env(HANDOFF_SDC): [llength $handoff::calls] constraints"
