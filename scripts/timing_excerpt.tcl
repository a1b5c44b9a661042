set signoff_dir $::env(SIGNOFF_DIR)
set excerpt_dir $::env(EXCERPT_DIR)
set mode $::env(EXCERPT_MODE)
set corner $::env(EXCERPT_CORNER)

# libraries
# Sign-off keeps edited copies of some libraries beside its results (the sequential ones, whose clock
# gate arcs lose their when conditions). Each copy takes the place of the kit's file of the same name.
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

# layout and parasitics
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
read_spef $spef

# constraints, applied as sign-off applies them
# The port budgets count from the mean clock arrival at the registers, which the constraints find only
# when they are told that the tree is built. Without the flag every port delay loses the clock latency.
set ::clock_tree_built 1
source $::env(EXCERPT_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps

# The constraints ask for clock arrivals, after which the timer keeps each net's reduced model. Sign-off
# reads the parasitics once more at this point, and so does this script.
read_spef $spef

# a path end's data pins with their directions, and the objects that select it again in a report
proc path_row {path_end side} {
  set points [get_property $path_end points]
  set first [[lindex $points 0] pin]
  set last [[lindex $points end] pin]
  set pins [lmap point $points {
    set pin [$point pin]
    list [get_full_name $pin] [sta::pin_direction $pin] [$pin is_top_level_port]
  }]
  dict create side $side pins $pins end $last end_name [get_full_name $last] \
    from [expr {[$first is_top_level_port] ? $first : [$first instance]}] \
    slack [sta::time_sta_ui [$path_end slack]] arrival [sta::time_sta_ui [$path_end data_arrival_time]]
}

# The timer's report of the same path, read against the row's pins. An arc ending on an instance input
# pin or an output port is wire, one ending on an instance output pin is cell. An input port's external
# delay and drive make its input delay. Launch is the clock arrival at the launching pin or at the input
# delay's reference, capture the arrival at the end of the capture clock path. An unclocked port has no
# launch clock, and a bare max_delay or min_delay bound no capture clock.
proc split_path {row report_file} {
  sta::redirect_string_begin
  set failed [catch {
    report_checks -path_delay [dict get $row side] -from [dict get $row from] -to [dict get $row end] \
      -format full_clock_expanded -fields {input_pins} -digits 4 -no_line_splits
  } message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  puts $report_file $text

  set pins [dict get $row pins]
  set number {-?[0-9]+\.[0-9]+}
  set ends_clock {{clock uncertainty} {clock reconvergence pessimism} {library setup time} {library hold time}
                  {output external delay} max_delay min_delay {data required time}}
  set stage header
  set next 0
  set clocked 0
  set launch ""
  set input_delay 0.0
  set cell 0.0
  set wire 0.0
  set capture ""
  set text_arrival ""
  set before_name ""
  set before_time ""
  foreach line [split $text \n] {
    if {[string match {-----*} [string trim $line]]} {
      if {$stage eq "header"} { set stage launch }
      continue
    }
    if {$stage in {header done} || [string trim $line] eq ""} continue
    if {![regexp "^\\s*($number)?\\s+($number)\\s+(\[\\^v\])?\\s*(.+?)\\s*\$" $line -> delay time edge description]} {
      error "unreadable report line for [dict get $row end_name]: $line"
    }
    set name ""
    regexp {^(\S+) \(} $description -> name

    if {$stage eq "launch"} {
      if {$description eq "data arrival time"} {
        if {$next != [llength $pins]} { error "the report of [dict get $row end_name] ends after $next of [llength $pins] pins" }
        set text_arrival $time
        set stage capture
      } elseif {$next < [llength $pins] && $name eq [lindex $pins $next 0]} {
        lassign [lindex $pins $next] - direction port
        if {$next == 0 && $port} {
          dict set row start_name $name
          set input_delay [expr {$input_delay + $delay}]
        } else {
          if {$next == 0} {
            dict set row start_name $before_name
            set launch $before_time
          }
          if {$port || $direction eq "input"} {
            set wire [expr {$wire + $delay}]
          } elseif {$direction eq "output"} {
            set cell [expr {$cell + $delay}]
          } else {
            error "$name on a data path is neither input nor output ($direction)"
          }
        }
        incr next
      } elseif {$next > 0} {
        error "unexpected line in the data path of [dict get $row end_name]: $line"
      } elseif {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
        set clocked 1
      } elseif {$description eq "input external delay"} {
        if {$clocked} { set launch [expr {$time - $delay}] }
        set input_delay $delay
      }
      set before_name $name
      set before_time $time
    } elseif {$stage eq "capture"} {
      if {$description in $ends_clock} {
        set stage done
      } else {
        set capture $time
      }
    }
  }
  if {$stage ne "done" || ![dict exists $row start_name] || [dict get $row start_name] eq ""} {
    error "the report of [dict get $row end_name] lacks its launch or capture section"
  }

  # the split has to account for the whole arrival
  set sum [expr {($launch eq "" ? 0.0 : $launch) + $input_delay + $cell + $wire}]
  foreach arrival [list $text_arrival [dict get $row arrival]] {
    if {abs($sum - $arrival) > 0.1} {
      error [format "%s: launch, input delay, cell and wire add up to %.4f ps, the arrival is %.4f ps" \
        [dict get $row end_name] $sum $arrival]
    }
  }
  dict replace $row launch $launch input_delay $input_delay cell $cell wire $wire capture $capture
}

# the worst path end of each endpoint, at most count of them, for setup (max) or hold (min)
proc worst_ends {count side args} {
  set found {}
  set seen {}
  foreach path_end [find_timing_paths -path_delay $side {*}$args -group_path_count $count -endpoint_path_count 1 \
                      -sort_by_slack] {
    set row [path_row $path_end $side]
    if {[dict exists $seen [dict get $row end_name]]} continue
    dict set seen [dict get $row end_name] 1
    lappend found $row
    if {[llength $found] == $count} break
  }
  return $found
}

proc table_entry {value} { expr {$value eq "" ? "none" : [format %.1f $value]} }

# one section of the excerpt: a heading, a line on the set-up and a simple table
proc write_section {number title rows} {
  global excerpt_dir mode corner signoff_dir
  if {![llength $rows]} { error "section $number ($title) found no path" }

  set header {{Bank} {Start point} {End point} {Slack} {Launch clock} {Input delay} {Cell} {Wire} {Wire share} {Arrival} {Capture clock}}
  set report_file [open $excerpt_dir/section_$number.paths w]
  set table {}
  foreach row $rows {
    set row [split_path $row $report_file]
    set share [expr {100.0 * [dict get $row wire] / ([dict get $row cell] + [dict get $row wire])}]
    lappend table [list [expr {[dict exists $row bank] ? [dict get $row bank] : ""}] \
      "``[dict get $row start_name]``" "``[dict get $row end_name]``" \
      [table_entry [dict get $row slack]] [table_entry [dict get $row launch]] [table_entry [dict get $row input_delay]] \
      [table_entry [dict get $row cell]] [table_entry [dict get $row wire]] [format %.1f%% $share] \
      [table_entry [dict get $row arrival]] [table_entry [dict get $row capture]]]
  }
  close $report_file

  # the bank column only where rows have a bank
  if {[lindex $table 0 0] eq ""} {
    set header [lrange $header 1 end]
    set table [lmap line $table { lrange $line 1 end }]
  }
  set widths [lmap heading $header { string length $heading }]
  foreach line $table {
    set widths [lmap width $widths entry $line { expr {max($width, [string length $entry])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { string cat %- $width s }] "  "]

  set stream [open $excerpt_dir/section_$number.rst w]
  puts $stream "$title\n[string repeat - [string length $title]]\n"
  puts $stream "Mode $mode at $corner, on the layout and parasitics of $signoff_dir. Times in ps.\n"
  puts $stream $rule
  puts $stream [string trimright [format $format {*}$header]]
  puts $stream $rule
  foreach line $table { puts $stream [string trimright [format $format {*}$line]] }
  puts $stream "$rule\n"
  close $stream
}

# sections of this mode and corner
if {$mode eq "func" && $corner eq "SS"} {
  write_section 1 "Worst setup paths, func at SS" [worst_ends 5 max]

  # store reads: each bank pair's macros to the register on its side (banks 0 and 1 west, 2 and 3 east)
  set rows {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set macros [get_cells [list u_store.u_store_b${bank}_lo.u_macro u_store.u_store_b${bank}_hi.u_macro]]
    set outputs [get_pins [list u_store.u_store_b${bank}_lo.u_macro/rd_out* u_store.u_store_b${bank}_hi.u_macro/rd_out*]]
    set first [expr {$bank < 2 ? 0 : 256}]
    set side_register {}
    foreach register [get_cells u_store.pair_data*] {
      if {[regexp {^u_store\.pair_data\[(\d+)\]} [get_full_name $register] -> bit] && $bit >= $first && $bit < $first + 256} {
        lappend side_register $register
      }
    }
    if {[llength $macros] != 2 || [llength $outputs] != 256 || [llength $side_register] != 256} {
      error "bank $bank: [llength $macros] macros, [llength $outputs] read data pins, [llength $side_register] register bits"
    }
    set found [worst_ends 1 max -from $macros -through $outputs -to $side_register]
    if {![llength $found]} { error "bank $bank: no path from its macros to the side register" }
    lappend rows [dict replace [lindex $found 0] bank $bank]
  }
  write_section 4 "Store read paths, func at SS" $rows
} elseif {$mode eq "func" && $corner eq "FF"} {
  write_section 2 "Worst hold paths, func at FF" [worst_ends 5 min]
} elseif {$mode eq "shift" && $corner eq "SS"} {
  write_section 3 "Worst setup path, shift at SS" [worst_ends 1 max]
} else {
  error "no excerpt section is timed in mode $mode at $corner"
}
