set signoff_dir $::env(SIGNOFF_DIR)
set out_dir $::env(CAUSE_DIR)
set mode $::env(CAUSE_MODE)
set corner $::env(CAUSE_CORNER)
set sdc $::env(CAUSE_SDC)
file mkdir $out_dir

# Tables are written under a temporary name and renamed once complete, so that a session that
# stops halfway leaves no table behind, nor an older one.
set tables {}
foreach name [list clock_tree_$mode.csv buffers_$mode.csv ends_$mode.csv worst_$mode.rpt] {
  file delete -force $out_dir/$name $out_dir/$name.part
  lappend tables $out_dir/$name
}

# libraries, with sign-off's edited copies in place of the kit's files of the same name
suppress_message STA 1212
set copies {}
if {[file isdirectory $signoff_dir/liberty]} {
  foreach copy [exec find $signoff_dir/liberty -type f] { dict set copies [file tail $copy] $copy }
}
foreach library $::env(LIBS_$corner) {
  set name [file tail $library]
  if {[dict exists $copies $name]} { set library [dict get $copies $name] }
  read_liberty $library
}

# layout, parasitics and constraints, as sign-off applies them
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps
read_spef $spef
set block [ord::get_db_block]

# The timer gives no clock uncertainty back, so it is read from the constraints to split the
# required time into its parts.
set uncertainty {}
set text [read [set channel [open $sdc]]]
close $channel
foreach {line value clock} [regexp -all -inline {set_clock_uncertainty\s+-hold\s+(\S+)\s+\[get_clocks\s+(\w+)\]} $text] {
  dict set uncertainty $clock [expr {$value * 1e-12}]
}
foreach clock [all_clocks] {
  if {![dict exists $uncertainty [get_property $clock name]]} {
    error "hold cause: no hold uncertainty for clock [get_property $clock name] in $sdc"
  }
}

proc ps {seconds} { return [format %.2f [expr {$seconds * 1e12}]] }

# The database escapes the brackets in names and the timer does not, so rows take the timer's form.
proc plain {name} { return [string map {\\ {}} $name] }

proc clock_iterm {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

proc leaf_of {inst} {
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return [plain [[$iterm getNet] getName]]
}

proc is_hold_buffer {inst} { return [string match hold* [$inst getName]] }

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]]}]
}

# clock tree: every net from the clock ports down to the registers, with the net above it
set tree [open $out_dir/clock_tree_$mode.csv.part w]
puts $tree "net,driver,master,parent"
set front {}
foreach port {clk hclk} {
  set net [[$block findBTerm $port] getNet]
  puts $tree "[plain [$net getName]],$port,port,"
  lappend front $net
}
set seen {}
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_register $inst] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      puts $tree [join [list [plain [[$output getNet] getName]] [plain [$inst getName]] [[$inst getMaster] getName] [plain [$net getName]]] ,]
      lappend front [$output getNet]
    }
  }
}
close $tree

# where the output of a hold buffer ends, through further hold buffers
proc final_sinks {inst} {
  set sinks {}
  set front [list $inst]
  while {[llength $front]} {
    set current [lindex $front 0]
    set front [lrange $front 1 end]
    set net [[$current getFirstOutput] getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[is_hold_buffer $next]} {
        lappend front $next
      } else {
        lappend sinks $load
      }
    }
    foreach bterm [$net getBTerms] { lappend sinks $bterm }
  }
  return $sinks
}

# the first driver above a hold buffer that is no hold buffer itself
proc root_driver {inst} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    if {![is_hold_buffer [$driver getInst]]} { return [plain [[$driver getInst] getName]/[[$driver getMTerm] getName]] }
    set inst [$driver getInst]
  }
  return ""
}

proc sink_name {sink} {
  if {[string match *dbBTerm* $sink]} { return [$sink getName] }
  return [[$sink getInst] getName]/[[$sink getMTerm] getName]
}

proc sink_kind {sink} {
  if {[string match *dbBTerm* $sink]} { return port }
  set master [[$sink getInst] getMaster]
  if {[$master isBlock]} { return macro }
  set pin [[$sink getMTerm] getName]
  if {[string match SDFH* [$master getName]]} {
    return [expr {$pin eq "SI" ? "scan" : ($pin eq "D" ? "data" : "other")}]
  }
  if {[string match ICG* [$master getName]]} { return gate }
  return logic
}

# hold buffers by what they feed
set buffers [open $out_dir/buffers_$mode.csv.part w]
puts $buffers "buffer,master,kinds,root,sinks"
set sink_pins {}
set buffered {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set kinds {}
  set names {}
  foreach sink [final_sinks $inst] {
    set kind [sink_kind $sink]
    if {$kind ni $kinds} { lappend kinds $kind }
    set name [sink_name $sink]
    lappend names [plain $name]
    dict set sink_pins $name $kind
    dict set buffered [plain $name] 1
  }
  puts $buffers "[$inst getName],[[$inst getMaster] getName],[join [lsort $kinds] +],[root_driver $inst],[join $names { }]"
}
close $buffers

proc end_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  set name [get_property [$pin liberty_port] name]
  if {[string match SDFH* [$master getName]]} {
    return [expr {$name eq "SI" ? "scan" : ($name eq "D" ? "data" : "other")}]
  }
  if {[string match ICG* [$master getName]]} { return gate }
  return other
}

# A pin's arrival, slew or edge delay, once asked for, frees the paths that the last search found. So
# each path is first taken apart into its figures, and the pins are asked after.
proc path_facts {path_end through} {
  set points [get_property $path_end points]
  set first [[lindex $points 0] pin]

  # The path's first point is the start register's output. Its clock pin follows the data pins
  # in the pins of the path, which run back from the end through the launch clock.
  set clock_pin ""
  if {![$first is_top_level_port]} { set clock_pin [lindex [[$path_end path] pins] [llength $points]] }

  # hold buffers on the path, and the time from the first of them on
  set hold_buffers {}
  set buffer_delay 0.0
  set previous_pin ""
  set previous_arrival 0.0
  foreach point $points {
    set pin [$point pin]
    if {$previous_pin ne "" && ![$previous_pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$previous_pin instance]]
      if {[is_hold_buffer $inst]} {
        set buffer_delay [expr {$buffer_delay + [$point arrival] - $previous_arrival}]
        if {[$inst getName] ni $hold_buffers} { lappend hold_buffers [$inst getName] }
      }
    }
    set previous_pin $pin
    set previous_arrival [$point arrival]
  }

  set end_pin [$path_end pin]
  set kind [expr {[$path_end is_output_delay] ? "port" : [end_kind $end_pin]}]
  return [dict create end_pin $end_pin through $through kind $kind first $first \
    first_edge [[lindex $points 0] edge] output_arrival [[lindex $points 0] arrival] clock_pin $clock_pin \
    hold_buffers [llength $hold_buffers] buffer_delay $buffer_delay end_edge [[$path_end path] edge] \
    slack [$path_end slack] arrival [$path_end data_arrival_time] required [$path_end data_required_time] \
    capture [$path_end target_clk_delay] hold_time [$path_end margin] \
    clock [get_property [$path_end target_clk] name]]
}

proc direction {edge} { return [expr {$edge eq "^" ? "rise" : "fall"}] }

proc facts_row {facts} {
  global uncertainty
  dict with facts {}
  set start [get_full_name $first]
  set start_kind port
  set launch_leaf ""
  set launch $output_arrival
  set edge_delay ""
  set launch_late ""
  if {$clock_pin ne ""} {
    if {![get_property $clock_pin is_register_clock]} {
      error "hold cause: [get_full_name $clock_pin] on the path to [get_full_name $end_pin] is no register clock pin"
    }
    set start_inst [sta::sta_to_db_inst [$first instance]]
    set start_kind [expr {[[$start_inst getMaster] isBlock] ? "macro" : "register"}]
    set launch_leaf [leaf_of $start_inst]
    set launch [expr {[get_property $clock_pin arrival_min_rise] * 1e-12}]
    set launch_late [expr {[get_property $clock_pin arrival_max_rise] * 1e-12}]

    # the library's clock-to-output at the slews seen, before derating, as a cross-check
    foreach edge [get_timing_edges -from $clock_pin -to $first] {
      set edge_delay [format %.2f [get_property $edge delay_min_[direction $first_edge]]]
    }
  }

  set clock_uncertainty [dict get $uncertainty $clock]
  set crpr [expr {$capture + $hold_time + $clock_uncertainty - $required}]
  set end_slew [format %.2f [get_property $end_pin slew_min_[direction $end_edge]]]
  set capture_leaf ""
  set capture_early ""
  if {![$end_pin is_top_level_port]} {
    set end_inst [sta::sta_to_db_inst [$end_pin instance]]
    set capture_leaf [leaf_of $end_inst]
    set iterm [clock_iterm $end_inst]
    if {$iterm ne "NULL"} {
      set pin [get_pins "[get_full_name [$end_pin instance]]/[[$iterm getMTerm] getName]"]
      set capture_early [ps [expr {[get_property $pin arrival_min_rise] * 1e-12}]]
    }
  }
  if {$launch_late ne ""} { set launch_late [ps $launch_late] }
  return [join [list [get_full_name $end_pin] $kind $through $start $start_kind $clock [ps $slack] [ps $launch] \
    [ps $capture] [ps $crpr] [ps $clock_uncertainty] [ps $hold_time] [ps [expr {$output_arrival - $launch}]] \
    $edge_delay [ps [expr {$arrival - $output_arrival}]] $hold_buffers [ps $buffer_delay] $end_slew \
    $launch_leaf $capture_leaf $launch_late $capture_early] ,]
}

# the full report of the worst path, against which the rows are checked
set worst [[lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] 0] pin]
report_checks -path_delay min -to $worst -format full_clock_expanded -digits 2 > $out_dir/worst_$mode.rpt.part
puts "hold cause: [get_full_name $worst] reported in $out_dir/worst_$mode.rpt"
set rows [open $out_dir/ends_$mode.csv.part w]
puts $rows "end,kind,through,start,start_kind,clock,slack,launch,capture,crpr,uncertainty,hold_time,clock_to_output,library_clock_to_output,after_output,hold_buffers,buffer_delay,end_slew,launch_leaf,capture_leaf,launch_late,capture_early,buffered"
set limit [expr {[info exists ::env(CAUSE_LIMIT)] ? $::env(CAUSE_LIMIT) : -1}]

# worst hold path of every timed end, in one search
set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
set named {}
foreach path_end $path_ends { lappend named [list [get_full_name [$path_end pin]] $path_end] }
set named [lsort -index 0 $named]
if {$limit >= 0} { set named [lrange $named 0 [expr {$limit - 1}]] }
set timed {}
set untimed 0
foreach item $named {
  lassign $item end path_end
  if {![$path_end is_check] && ![$path_end is_output_delay]} {
    incr untimed
    continue
  }
  lappend timed [path_facts $path_end {}]
}
foreach facts $timed {
  puts $rows "[facts_row $facts],[dict exists $buffered [get_full_name [dict get $facts end_pin]]]"
}

# Hold buffers in front of logic have no end of their own, so the worst path through each of their
# loads is searched alone. Each search frees the paths of the previous one.
set through_pins {}
dict for {name kind} $sink_pins {
  if {$kind in {logic gate other}} { lappend through_pins $name }
}
set through_pins [lsort $through_pins]
if {$limit >= 0} { set through_pins [lrange $through_pins 0 [expr {$limit - 1}]] }
set through_timed 0
foreach name $through_pins {
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name] -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq "" || (![$path_end is_check] && ![$path_end is_output_delay])} {
    puts $rows [join [concat [list [plain $name] untimed [plain $name]] [lrepeat 19 {}] 1] ,]
    continue
  }
  puts $rows "[facts_row [path_facts $path_end [plain $name]]],1"
  incr through_timed
}
close $rows

puts "hold cause: [llength $timed] ends timed, $untimed without a check, $through_timed of [llength $through_pins] loads of hold buffers in front of logic, in $mode at $corner"
foreach table $tables { file rename -force $table.part $table }
