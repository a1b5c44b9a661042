# Signals stay within M1 to M7. M1 holds the cells' pins and rails, so routes start at M2 as in the
# kit's own set-up, and clock trunks keep to M5 and above, where their wire estimate was taken.
set_routing_layers -signal M2-M7 -clock M5-M7

# global routing capacity kept back for detailed routing
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# Entries of a congestion or DRC report, which both start each with its type. The global router writes
# its report only when some gcell edge is over capacity, so the stages delete it before each route.
# largest overflow of one gcell edge, in tracks, in a congestion report
proc worst_overflow {file} {
  if {![file exists $file]} { return 0 }
  set worst 0
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> tracks] && $tracks > $worst} { set worst $tracks }
  }
  close $stream
  return $worst
}

proc count_markers {file} {
  if {![file exists $file]} { return 0 }
  set count 0
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $stream
  return $count
}
