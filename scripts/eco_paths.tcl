# worst setup and hold paths through the cells of a metal-only change at one corner, timed as sign-off
# times them: a layout, its extracted parasitics and the functional constraints in a session of its own
set corner $::env(PATHS_CORNER)
set layout $::env(PATHS_LAYOUT)
set spef $::env(PATHS_SPEF)
foreach path [list $layout $spef $::env(PATHS_SDC) $::env(PATHS_EDIT)] {
  if {![file isfile $path]} { error "eco paths: no file $path" }
}

# libraries, with edited copies in place of the files of the same name where a folder of them is given
suppress_message STA 1212
set copies {}
if {[info exists ::env(PATHS_COPIES)] && $::env(PATHS_COPIES) ne ""} {
  if {![file isdirectory $::env(PATHS_COPIES)]} { error "eco paths: no folder $::env(PATHS_COPIES)" }
  foreach copy [exec find $::env(PATHS_COPIES) -type f] { dict set copies [file tail $copy] $copy }
}
foreach library $::env(PATHS_LIBS) {
  set name [file tail $library]
  if {[dict exists $copies $name]} { set library [dict get $copies $name] }
  read_liberty $library
}

# layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
  read_def $layout
}

# The parasitics go in before the constraints, because the port budgets pick their reference register
# from the clock arrivals that the constraints see. They are read again after, since the timer keeps
# the reduced nets that the constraints' arrival queries built.
read_spef $spef
set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps
read_spef $spef

# outputs of the spares that the edit uses
set pins {}
set stream [open $::env(PATHS_EDIT)]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^use (\S+) } $line -> spare]} continue
  foreach pin [get_pins $spare/*] {
    if {[get_property $pin direction] eq "output"} { lappend pins $pin }
  }
}
close $stream
if {![llength $pins]} { error "eco paths: no spare of the edit in the layout" }

foreach {delay side} {max setup min hold} {
  puts "== $corner $side through the change =="
  report_checks -path_delay $delay -through $pins -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
  puts "== $corner $side worst of the block =="
  report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 1
}

# figures for the comparison with sign-off, in ps
foreach {delay side} {max setup min hold} {
  set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 3 -endpoint_path_count 1]
  if {![llength $ends]} { error "eco paths: no $side path through the change" }
  foreach end $ends {
    puts [format "PATH %s %s %.3f %s %s" $corner $side [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts [format "WORST %s %s %.3f" $corner $side [worst_slack -$delay]]
}
