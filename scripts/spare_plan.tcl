set out_dir $::env(SPARE_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# routed layout at SS, functional mode, as sign-off times it
suppress_message STA 1212
foreach library $::env(SPARE_LIBS) { read_liberty $library }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(SPARE_DEF)
read_spef $::env(SPARE_SPEF)
set ::clock_tree_built 1
source $::env(SPARE_SDC)
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPARE_SPEF)
set_cmd_units -time ps
puts [format "spare plan: setup WNS %.3f ps at SS" [worst_slack -max]]

# setup slack of every endpoint
set table [open $out_dir/endpoints_ss.txt.part w]
puts $table "endpoint slack_ps"
foreach pin [sta::endpoints] {
  puts $table "[get_full_name $pin] [get_property $pin slack_max]"
}
close $table
file rename -force $out_dir/endpoints_ss.txt.part $out_dir/endpoints_ss.txt

proc latest_arrival {pin} {
  set arrival ""
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    if {$arrival eq "" || $value > $arrival} { set arrival $value }
  }
  return $arrival
}

proc location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} { error "spare plan: no shape for [get_full_name $pin]" }
  return [list $x $y]
}

# Stages driven by small LVT gates: the latest arrival at the driver's inputs, at its output and at
# the load farthest from it, and the extent of the net's pins. Nets that reach a port or
# carry no arrival are left out.
set dbu [[ord::get_db_block] getDefUnits]
set driver_pattern {^(INV|BUF|NAND|NOR|AND|OR|XOR|XNOR|AO|OA|AOI|OAI)[0-9]*x[12]_ASAP7_75t_L$}
set table [open $out_dir/wires_ss.csv.part w]
puts $table "net,driver,loads,extent_um,input_ps,output_ps,load_ps,farthest_um"
set skipped 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp $driver_pattern $master]} continue
  set inputs {}
  set output ""
  foreach pin [get_pins -of_objects $cell] {
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { set output $pin }
    }
  }
  set net [get_nets -quiet -of_objects $output]
  if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} { incr skipped; continue }

  set input_arrival ""
  foreach pin $inputs {
    set value [latest_arrival $pin]
    if {$value ne "" && ($input_arrival eq "" || $value > $input_arrival)} { set input_arrival $value }
  }
  set output_arrival [latest_arrival $output]
  lassign [location $output] x0 y0
  set xs [list $x0]
  set ys [list $y0]
  set farthest -1
  set load_arrival ""
  set loads 0
  foreach pin [get_pins -of_objects $net] {
    if {$pin eq $output || [get_property $pin direction] ne "input"} continue
    incr loads
    lassign [location $pin] x y
    lappend xs $x
    lappend ys $y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $farthest} {
      set farthest $distance
      set load_arrival [latest_arrival $pin]
    }
  }
  if {$loads == 0 || $input_arrival eq "" || $output_arrival eq "" || $load_arrival eq ""} { incr skipped; continue }

  set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  puts $table [join [list [[sta::sta_to_db_net $net] getName] $master $loads [format %.3f $extent] \
    [format %.3f $input_arrival] [format %.3f $output_arrival] [format %.3f $load_arrival] \
    [format %.3f [expr {$farthest / double($dbu)}]]] ,]
}
close $table
file rename -force $out_dir/wires_ss.csv.part $out_dir/wires_ss.csv
puts "spare plan: $skipped small LVT drivers left out (port or no arrival)"
