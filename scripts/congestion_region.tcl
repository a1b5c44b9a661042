# Run r20: the global-route guides of a routed database in a window around one macro, and every net
# that has a guide there, with its driver and loads. scripts/congestion_region.py reads both tables.
# STAGE_INPUT: routed database, STAGE_DIR: output folder, REGION_MACRO: macro instance,
# REGION_MARGIN: microns around the macro
set out_dir $::env(STAGE_DIR)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst $::env(REGION_MACRO)]
if {$macro eq "NULL" || $macro eq ""} { error "congestion region: no instance $::env(REGION_MACRO) in the database" }
if {![[$macro getMaster] isBlock]} { error "congestion region: $::env(REGION_MACRO) is not a macro" }
set box [$macro getBBox]
set margin [expr {round($::env(REGION_MARGIN) * $dbu)}]
set wx0 [expr {[$box xMin] - $margin}]
set wy0 [expr {[$box yMin] - $margin}]
set wx1 [expr {[$box xMax] + $margin}]
set wy1 [expr {[$box yMax] + $margin}]

set window [open $out_dir/window.tsv w]
puts $window "dbu\t$dbu"
puts $window "macro\t$::env(REGION_MACRO)\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
puts $window "window\t$wx0\t$wy0\t$wx1\t$wy1"
foreach other [$block getInsts] {
  if {[[$other getMaster] isBlock]} {
    set b [$other getBBox]
    puts $window "block\t[$other getName]\t[$b xMin]\t[$b yMin]\t[$b xMax]\t[$b yMax]"
  }
}
close $window

proc term_text {iterm} {
  set inst [$iterm getInst]
  set b [$inst getBBox]
  set x [expr {([$b xMin] + [$b xMax]) / 2}]
  set y [expr {([$b yMin] + [$b yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    # a macro pin stands where its shape is
    set pb [$iterm getBBox]
    set x [expr {([$pb xMin] + [$pb xMax]) / 2}]
    set y [expr {([$pb yMin] + [$pb yMax]) / 2}]
  }
  return "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:$x:$y"
}

# the side of the macro's signal pins, and the channel on that side up to the next macro, below the
# macro's top: every standard cell there (taps and fill aside)
set pin_x 0.0
set pin_count 0
foreach iterm [$macro getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
  set pb [$iterm getBBox]
  set pin_x [expr {$pin_x + ([$pb xMin] + [$pb xMax]) / 2.0}]
  incr pin_count
}
if {$pin_count == 0} { error "congestion region: $::env(REGION_MACRO) has no connected signal pin" }
set pin_side [expr {$pin_x / $pin_count < ([$box xMin] + [$box xMax]) / 2.0 ? "W" : "E"}]
set window [open $out_dir/window.tsv a]
puts $window "pins\t$pin_side"
close $window
set channel_low 0
set channel_high [[$block getDieArea] xMax]
foreach other [$block getInsts] {
  if {![[$other getMaster] isBlock] || $other eq $macro} continue
  set b [$other getBBox]
  if {[$b yMin] >= [$box yMax] || [$b yMax] <= [$box yMin]} continue
  if {[$b xMax] <= [$box xMin]} { set channel_low [expr {max($channel_low, [$b xMax])}] }
  if {[$b xMin] >= [$box xMax]} { set channel_high [expr {min($channel_high, [$b xMin])}] }
}
if {$pin_side eq "W"} {
  set channel_high [$box xMin]
} else {
  set channel_low [$box xMax]
}
set channel [open $out_dir/channel.tsv w]
puts $channel "instance\tmaster\tx\ty"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set b [$inst getBBox]
  set x [expr {([$b xMin] + [$b xMax]) / 2}]
  set y [expr {([$b yMin] + [$b yMax]) / 2}]
  if {$x > $channel_low && $x < $channel_high && $y < [$box yMax]} {
    puts $channel "[$inst getName]\t[$master getName]\t$x\t$y"
  }
}
close $channel

set guides [open $out_dir/guides.tsv w]
set nets [open $out_dir/nets.tsv w]
puts $guides "net\tlayer\tx0\ty0\tx1\ty1"
puts $nets "net\tsignal\tdriver\tloads"
set counted 0
foreach net [$block getNets] {
  set inside 0
  set rows {}
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    if {[$b xMax] <= $wx0 || [$b xMin] >= $wx1 || [$b yMax] <= $wy0 || [$b yMin] >= $wy1} continue
    set inside 1
    lappend rows "[[$guide getLayer] getName]\t[$b xMin]\t[$b yMin]\t[$b xMax]\t[$b yMax]"
  }
  if {!$inside} continue
  incr counted
  set name [$net getName]
  foreach row $rows { puts $guides "$name\t$row" }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [term_text $iterm] } else { lappend loads [term_text $iterm] }
  }
  foreach bterm [$net getBTerms] {
    set text "PORT/[$bterm getName]:port"
    set pins [$bterm getBPins]
    if {[llength $pins]} {
      set pb [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
      append text ":[expr {([$pb xMin] + [$pb xMax]) / 2}]:[expr {([$pb yMin] + [$pb yMax]) / 2}]"
    } else {
      append text "::"
    }
    if {[$bterm getIoType] eq "INPUT"} { set driver $text } else { lappend loads $text }
  }
  puts $nets "$name\t[$net getSigType]\t$driver\t[join $loads { }]"
}
close $guides
close $nets
if {$counted == 0} { error "congestion region: no net has a global-route guide around $::env(REGION_MACRO)" }
puts "congestion region: $counted nets with guides around $::env(REGION_MACRO)"
