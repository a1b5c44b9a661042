set started [clock seconds]

# every hold path and the hold buffers, as run r10 takes them
source [file join [file dirname [info script]] hold_cause.tcl]

set tree_tables {}
foreach name [list clock_nets_$mode.csv clock_sinks_$mode.csv macro_registers_$mode.csv core_$mode.csv] {
  file delete -force $out_dir/$name $out_dir/$name.part
  lappend tree_tables $out_dir/$name
}
set dbu [$block getDefUnits]

proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }

proc arrivals {name} {
  set pin [get_pins $name]
  if {$pin eq ""} { error "hold tree: the timer has no pin $name" }
  return [list [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [get_property $pin arrival_max_rise]]]
}

set core [$block getCoreArea]
set channel [open $out_dir/core_$mode.csv.part w]
puts $channel "x_min,y_min,x_max,y_max"
puts $channel "[um [$core xMin]],[um [$core yMin]],[um [$core xMax]],[um [$core yMax]]"
close $channel

# clk tree nets with the arrival at their driver, and every clock pin on them
set nets [open $out_dir/clock_nets_$mode.csv.part w]
puts $nets "net,level,driver_pin,x,y,early,late"
set sinks [open $out_dir/clock_sinks_$mode.csv.part w]
puts $sinks "instance,master,kind,net,x,y,early,late"
set root [[$block findBTerm clk] getNet]
puts $nets "[plain [$root getName]],0,clk,,,0.00,0.00"
set front [list [list $root 0]]
set seen {}
while {[llength $front]} {
  lassign [lindex $front 0] net level
  set front [lrange $front 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set name [plain [$inst getName]]
    lassign [$load getAvgXY] found x y
    if {[is_register $inst] || [string match ICG* $master]} {
      if {[[$inst getMaster] isBlock]} {
        set kind macro
      } elseif {[string match ICG* $master]} {
        set kind gate
      } elseif {[string match spare_* $name]} {
        set kind spare
      } else {
        set kind register
      }
      set pin $name/[[$load getMTerm] getName]
      puts $sinks [join [concat [list $name $master $kind [plain [$net getName]] [um $x] [um $y]] [arrivals $pin]] ,]
      if {$kind ne "gate"} continue
    }
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set pin $name/[[$output getMTerm] getName]
      lassign [$output getAvgXY] found x y
      puts $nets [join [concat [list [plain [[$output getNet] getName]] [expr {$level + 1}] $pin [um $x] [um $y]] [arrivals $pin]] ,]
      lappend front [list [$output getNet] [expr {$level + 1}]]
    }
  }
}
close $nets
close $sinks

# registers that write each macro (in the fan-in of its inputs) and that read it (fed by its outputs)
proc register_of {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![is_register $inst] || [[$inst getMaster] isBlock]} { return "" }
  return [get_full_name [$pin instance]]
}

set channel [open $out_dir/macro_registers_$mode.csv.part w]
puts $channel "macro,side,register"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [plain [$inst getName]]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set pin [get_pins $macro/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} { lappend inputs $pin }
    if {[$iterm isOutputSignal]} { lappend outputs $pin }
  }
  set found {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set register [register_of $pin]
    if {$register ne ""} { dict set found write $register 1 }
  }
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    set register [register_of $pin]
    if {$register ne ""} { dict set found read $register 1 }
  }
  foreach side {write read} {
    if {![dict exists $found $side]} { error "hold tree: no register ${side}s $macro" }
    foreach register [dict keys [dict get $found $side]] { puts $channel "$macro,$side,$register" }
  }
}
close $channel

puts "hold tree: [dict size $seen] clock tree cells of clk in $mode at $corner, [expr {[clock seconds] - $started}] s"
foreach table $tree_tables { file rename -force $table.part $table }
