# worst setup and hold paths through the cells of a metal-only change, on a sign-off run's layout and
# parasitics, one corner a session
set signoff_dir $::env(SIGNOFF_DIR)
set corner $::env(PATHS_CORNER)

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

# layout, parasitics and constraints, applied as sign-off applies them
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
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

foreach delay {max min} {
  puts "== $corner [expr {$delay eq "max" ? "setup" : "hold"}] through the change =="
  report_checks -path_delay $delay -through $pins -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
}
