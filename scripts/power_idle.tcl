set out_dir $::env(IDLE_OUT)

# libraries and routed netlist
suppress_msg 1212
foreach library $::env(IDLE_LIBS) { read_liberty $library }
read_verilog $::env(IDLE_NETLIST)
link_design $::env(IDLE_TOP)

proc plain {object} { return [string map {\\ {}} [get_full_name $object]] }

# The timer gives every pin of a clock network the clock's own activity, whatever is set on it, which
# would hide the gated branches. The power is therefore measured with no clock defined, and this first
# session finds the clock network under the functional constraints and keeps the ports' drivers and
# loads for the second.
if {$::env(IDLE_STEP) eq "groups"} {
  set ::clock_tree_built 1
  source $::env(IDLE_SDC)

  # Each instance falls in the group that the power report gives it with the clocks defined: macro,
  # clock network (every output carries a clock), register, or other logic.
  set registers [dict create]
  foreach inst [all_registers -cells] { dict set registers [plain $inst] 1 }
  set groups [open $out_dir/groups.tsv w]
  foreach inst [get_cells *] {
    set name [plain $inst]
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set clocked 0
    foreach pin $outputs {
      if {[llength [get_property $pin clocks]]} { incr clocked }
    }
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
      set group macro
    } elseif {$clocked && $clocked == [llength $outputs]} {
      set group clock
    } elseif {[dict exists $registers $name]} {
      set group sequential
    } else {
      set group combinational
    }
    puts $groups "$name\t[get_property $inst ref_name]\t$group"
  }
  close $groups

  # port drivers and loads
  write_sdc $out_dir/func.sdc
  set channel [open $out_dir/func.sdc]
  set ports [open $out_dir/ports.sdc w]
  set kept 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_(driving_cell|load) } $line]} {
      puts $ports $line
      incr kept
    }
  }
  close $channel
  close $ports
  if {!$kept} { error "the functional constraints give no port driver or load" }
  puts "power idle: $kept port settings, groups in $out_dir/groups.tsv"
  exit
}

# typical parasitics and the port settings, with no clock
read_spef $::env(IDLE_SPEF)
report_parasitic_annotation -report_unannotated > $out_dir/parasitics.rpt

# the loads on the net of each cell output that has no parasitics: an output that drives nothing has no wire
set loads [open $out_dir/unannotated_loads.txt w]
set channel [open $out_dir/parasitics.rpt]
while {[gets $channel line] >= 0} {
  set name [string trim $line]
  if {[string first / $name] < 0} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $loads "$name UNKNOWN"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set count 0
  if {$net ne "" && $net ne "NULL"} {
    set count [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  puts $loads "$name $count"
}
close $channel
close $loads
source $out_dir/ports.sdc

# simulated activity of every net, in transitions a second
set activity [dict create]
set channel [open $::env(IDLE_ACTIVITY)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] net density duty
  dict set activity $net [list $density $duty]
}
close $channel
set per_unit [sta::time_ui_sta 1.0]

# pins of the leaf cells, gathered by their net's activity
set pins {}
set by_value [dict create]
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "internal"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    lappend pins $pin
    set name [plain $net]
    if {[dict exists $activity $name]} { dict lappend by_value [dict get $activity $name] $pin }
  }
}
dict for {value members} $by_value {
  lassign $value density duty
  set_power_activity -pins $members -density [expr {$density * $per_unit}] -duty $duty
}
foreach port [all_inputs] {
  set name [plain $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
  }
}

# pins that kept an activity of the timer's own
set annotation [open $out_dir/annotation.txt w]
set annotated 0
foreach pin $pins {
  set origin [lindex [get_property $pin activity] 2]
  if {$origin eq "user"} {
    incr annotated
  } else {
    puts $annotation "UNANNOTATED [plain $pin] $origin"
  }
}
puts $annotation "PINS [llength $pins] ANNOTATED $annotated"
close $annotation

# power at TT, by group and by instance
report_power -digits 6 > $out_dir/power.rpt
report_power -instances [get_cells *] -format json -digits 6 > $out_dir/instances.json
puts "power idle: reports in $out_dir"
