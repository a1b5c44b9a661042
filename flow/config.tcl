# A layout configuration: what depends on the outline, one file per configuration
# (flow/config/NAME.txt), named by the environment variable LAYOUT_CONFIG. Lines are
# 'keyword value...'; '#' starts a comment; lengths are in um.
#
#   core_steps N                 core height in 2.16 um steps; the width is 1.5 times the height
#   utilization U                starting utilization that the outline was chosen for
#   arrangement NAME             name of the macro arrangement, for the reports
#   density D                    global placement's target density
#   eco_slew_limit PS            optional: the ECO round repairs the drive of every pin whose slew
#                                on the routed parasitics exceeds this, below the library's limit
#   macro INSTANCE ORIENT X Y    a macro's lower-left corner and orientation
#   back_gap WEST EAST           soft blockage between two macros that stand back to back
#   pins EDGE LOW HIGH           span of an edge's pins: x for north and south, y for west and east
#   write_band LOW HIGH          a store pair whose channel is kept out of global placement at the
#                                height of the high macro's write pins (run r20)
#   spare_plan PATH              the spare-cell plan (run r15)

proc read_layout_config {path} {
  if {![file exists $path]} { error "layout configuration: no file $path" }
  set config [dict create macros {} back_gaps {} pins {} write_bands {}]
  set file [open $path]
  set number 0
  foreach line [split [read $file] "\n"] {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set count [llength $words]
    switch -- [lindex $words 0] {
      core_steps - utilization - arrangement - spare_plan - density - eco_slew_limit {
        if {$count != 2} { error "$path:$number: '[lindex $words 0]' takes one value" }
        dict set config [lindex $words 0] [lindex $words 1]
      }
      macro {
        if {$count != 5 || [lindex $words 2] ni {R0 MY MX R180}} { error "$path:$number: unreadable macro line" }
        dict lappend config macros [lrange $words 1 end]
      }
      back_gap - write_band {
        if {$count != 3} { error "$path:$number: '[lindex $words 0]' takes two macros" }
        dict lappend config [lindex $words 0]s [lrange $words 1 end]
      }
      pins {
        if {$count != 4 || [lindex $words 1] ni {north south west east}} { error "$path:$number: unreadable pins line" }
        dict set config pins [lindex $words 1] [lrange $words 2 end]
      }
      default { error "$path:$number: unknown keyword '[lindex $words 0]'" }
    }
  }
  close $file
  foreach key {core_steps utilization arrangement spare_plan density} {
    if {![dict exists $config $key]} { error "layout configuration $path: no $key" }
  }
  foreach edge {north south west east} {
    if {![dict exists $config pins $edge]} { error "layout configuration $path: no pins for the $edge edge" }
  }
  if {[llength [dict get $config macros]] != 10} {
    error "layout configuration $path: [llength [dict get $config macros]] macros, expected 10"
  }
  return $config
}

if {![info exists ::env(LAYOUT_CONFIG)]} { error "layout configuration: LAYOUT_CONFIG is not set" }
set layout_config [read_layout_config $::env(LAYOUT_CONFIG)]
