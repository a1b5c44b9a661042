# Setup paths of a sign-off run's layout under the committed functional constraints, at one corner:
# every end whose worst path fails or comes within GRADE_MARGIN ps, taken apart into the parts that
# limit it (cells, wires, clock, hold buffers, the start register's scan step). Written for the
# speed grade's cause record (runs/r12_grade_cause.rst); scripts/grade_cause.py groups the rows.
set signoff_dir $::env(SIGNOFF_DIR)
set out_dir $::env(CAUSE_DIR)
set corner $::env(CAUSE_CORNER)
set sdc $::env(CAUSE_SDC)
set margin [expr {$::env(GRADE_MARGIN) * 1e-12}]
file mkdir $out_dir
set table $out_dir/setup_$corner.csv
set report $out_dir/worst_$corner.rpt
file delete -force $table $table.part $report $report.part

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
if {![file exists $spef]} { error "grade cause: no parasitics $spef" }
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# setup uncertainty of each clock, from the constraints (the timer does not give it back)
set uncertainty {}
set text [read [set channel [open $sdc]]]
close $channel
foreach {line value clock} [regexp -all -inline {set_clock_uncertainty\s+-setup\s+(\S+)\s+\[get_clocks\s+(\w+)\]} $text] {
  dict set uncertainty $clock [expr {$value * 1e-12}]
}

proc ps {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }
proc plain {name} { return [string map {\\ {}} $name] }
proc is_hold_buffer {inst} { return [string match hold* [$inst getName]] }

# The scan step of a register: the distance from its output pin to the scan input that its output
# net feeds, and the share of that net's pins that are scan inputs.
proc scan_step {inst} {
  global dbu
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set step ""
    set loads 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      incr loads
      if {[[$load getMTerm] getName] eq "SI"} {
        lassign [$load getAvgXY] found lx ly
        set step [format %.1f [expr {double(abs($lx - $x) + abs($ly - $y)) / $dbu}]]
      }
    }
    return [list $step $loads]
  }
  return [list "" 0]
}

# Each path is taken apart before any pin is asked after, since a pin's query frees the found paths.
proc path_facts {path_end} {
  set points [get_property $path_end points]
  set first [[lindex $points 0] pin]
  set clock_pin ""
  if {![$first is_top_level_port]} { set clock_pin [lindex [[$path_end path] pins] [llength $points]] }
  set cell 0.0
  set wire 0.0
  set depth 0
  set hold_buffers 0
  set hold_delay 0.0
  set previous ""
  set previous_arrival 0.0
  foreach point $points {
    set pin [$point pin]
    set arrival [$point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {![$pin is_top_level_port] && ![$previous is_top_level_port] && [$pin instance] eq [$previous instance]} {
        set cell [expr {$cell + $step}]
        incr depth
        if {[is_hold_buffer [sta::sta_to_db_inst [$pin instance]]]} {
          incr hold_buffers
          set hold_delay [expr {$hold_delay + $step}]
        }
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set launch_output [[lindex $points 0] arrival]

  # the last pin that the launch and capture clock paths share, for the derates' share below
  set common ""
  if {$clock_pin ne ""} {
    set launch_pins [lrange [[$path_end path] pins] [llength $points] end]
    set capture_path [$path_end target_clk_path]
    if {$capture_path ne "NULL" && $capture_path ne ""} {
      set capture_names {}
      foreach pin [$capture_path pins] { dict set capture_names [get_full_name $pin] 1 }
      foreach pin $launch_pins {
        if {[dict exists $capture_names [get_full_name $pin]]} {
          set common $pin
          break
        }
      }
    }
  }
  return [dict create common $common first $first clock_pin $clock_pin end_pin [$path_end pin] \
    output_port [$path_end is_output_delay] slack [$path_end slack] \
    arrival [$path_end data_arrival_time] required [$path_end data_required_time] \
    capture [$path_end target_clk_delay] period [[$path_end target_clk] period] skew [$path_end clk_skew] setup_time [$path_end margin] \
    clock [get_property [$path_end target_clk] name] launch_output $launch_output \
    cell $cell wire $wire depth $depth hold_buffers $hold_buffers hold_delay $hold_delay]
}

proc group_of {pin} {
  if {[$pin is_top_level_port]} { return [regsub {\[\d+\]$} [get_full_name $pin] {}] }
  set name [get_full_name [$pin instance]]
  regsub {\$.*$} $name {} name
  regsub -all {\[\d+\]} $name {} name
  return $name
}

set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {$margin * 1e12}]]
set facts {}
foreach path_end $path_ends {
  if {![$path_end is_check] && ![$path_end is_output_delay]} continue
  lappend facts [path_facts $path_end]
}

set rows [open $table.part w]
puts $rows "end,end_group,start,start_group,clock,period,slack,arrival,required,launch_latency,capture_latency,crpr,skew,uncertainty,setup_time,clock_to_output,cell,wire,depth,hold_buffers,hold_buffer_delay,start_scan_step_um,start_output_loads,end_output_port,common_clock_pin,clock_derate"
foreach item $facts {
  dict with item {}
  set launch ""
  set step ""
  set loads ""
  set derate ""
  set common_name ""
  if {$clock_pin ne ""} {
    set launch [expr {[get_property $clock_pin arrival_max_rise] * 1e-12}]
    lassign [scan_step [sta::sta_to_db_inst [$first instance]]] step loads
    # What the 5% derates take on the clock paths below the last shared pin: the late launch part
    # carries 5/105 of itself, the early capture part 5/95.
    if {$common ne ""} {
      set common_name [plain [get_full_name $common]]
      set common_late [expr {[get_property $common arrival_max_rise] * 1e-12}]
      set common_early [expr {[get_property $common arrival_min_rise] * 1e-12}]
      set derate [ps [expr {($launch - $common_late) * 0.05 / 1.05 + ($capture - $common_early) * 0.05 / 0.95}]]
    }
  }
  set clock_uncertainty [dict get $uncertainty $clock]
  # required = period + capture latency - setup time - uncertainty + pessimism removal (one cycle)
  set crpr [expr {$required - $period - $capture + $setup_time + $clock_uncertainty}]
  set clock_to_output [expr {$launch eq "" ? "" : [ps [expr {$launch_output - $launch}]]}]
  puts $rows [join [list [plain [get_full_name $end_pin]] [group_of $end_pin] [plain [get_full_name $first]] [group_of $first] \
    $clock [ps $period] [ps $slack] [ps $arrival] [ps $required] [expr {$launch eq "" ? "" : [ps $launch]}] [ps $capture] [ps $crpr] [ps $skew] \
    [ps $clock_uncertainty] [ps $setup_time] $clock_to_output [ps $cell] [ps $wire] $depth $hold_buffers [ps $hold_delay] \
    $step $loads $output_port $common_name $derate] ,]
}
close $rows

# the full report of the worst path of each of the eight worst classes (start and end group), clock
# paths expanded
set classes {}
foreach item [lsort -real -index 0 [lmap item $facts { list [dict get $item slack] $item }]] {
  set item [lindex $item 1]
  set key [list [group_of [dict get $item first]] [group_of [dict get $item end_pin]]]
  if {[dict exists $classes $key]} continue
  set from [expr {[dict get $item clock_pin] ne "" ? [dict get $item clock_pin] : [dict get $item first]}]
  dict set classes $key [list $from [dict get $item end_pin]]
  if {[dict size $classes] == 8} break
}
dict for {key ends} $classes {
  lassign $ends from to
  set channel [open $report.part a]
  puts $channel "# class [join $key { to }]"
  close $channel
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $report.part
}
puts "grade cause: [llength $facts] ends within [ps $margin] ps at $corner"
file rename -force $report.part $report
file rename -force $table.part $table
