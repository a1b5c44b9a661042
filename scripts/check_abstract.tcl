if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/check_abstract.tcl LAYOUT.def ABSTRACT.lef"
  exit 2
}
lassign $argv def_file lef_file

proc fail {message} {
  puts "abstract check FAILED: $message"
  exit 1
}

# die and reserved bands from the DEF, in microns
set stream [open $def_file]
set def [read $stream]
close $stream
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $def -> dbu]} { fail "$def_file has no UNITS line" }
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $def -> die_x0 die_y0 die_x1 die_y1]} {
  fail "$def_file has no rectangular DIEAREA"
}
foreach name {die_x0 die_y0 die_x1 die_y1} { set $name [expr {[set $name] / double($dbu)}] }
if {![regexp {\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES} $def -> blockages]} { fail "$def_file has no BLOCKAGES section" }
set bands {}
foreach statement [split $blockages ";"] {
  if {![regexp {LAYER M7\M} $statement]} continue
  if {![regexp {RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> x0 y0 x1 y1]} {
    fail "M7 blockage without a RECT: [string trim $statement]"
  }
  if {$y0 / double($dbu) > $die_y0 || $y1 / double($dbu) < $die_y1} {
    fail "M7 blockage at x [expr {$x0 / double($dbu)}] does not span the die"
  }
  lappend bands [list [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}
if {![llength $bands]} { fail "$def_file has no M7 blockage" }
set bands [lsort -real -index 0 $bands]

# M7 obstructions from the LEF
set stream [open $lef_file]
set lines [split [read $stream] "\n"]
close $stream
set in_obstruction 0
set layer ""
set rectangles {}
set obstruction_sections 0
foreach line $lines {
  set word ""
  regexp {^\s*(\S+)} $line -> word
  switch -- $word {
    OBS { set in_obstruction 1; incr obstruction_sections }
    END { set in_obstruction 0; set layer "" }
    LAYER { if {$in_obstruction} { regexp {LAYER\s+(\S+)} $line -> layer } }
    RECT {
      if {!$in_obstruction || $layer ne "M7"} continue
      if {![regexp {RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> x0 y0 x1 y1]} {
        fail "unreadable line in $lef_file: [string trim $line]"
      }
      lappend rectangles [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
    POLYGON { if {$in_obstruction && $layer eq "M7"} { fail "M7 polygon in $lef_file, which this check does not read" } }
  }
}
if {$obstruction_sections != 1} { fail "$lef_file has $obstruction_sections OBS sections, not one" }

# no M7 obstruction reaches into a band
set tolerance 0.0005
foreach rectangle $rectangles {
  lassign $rectangle x0 y0 x1 y1
  foreach band $bands {
    lassign $band band_x0 band_x1
    if {$x0 < $band_x1 - $tolerance && $x1 > $band_x0 + $tolerance} {
      fail "M7 obstruction $rectangle closes the reserved band $band_x0 to $band_x1"
    }
  }
}

# the strips between the bands are obstructed over the die's full height
set closed {}
foreach rectangle $rectangles {
  lassign $rectangle x0 y0 x1 y1
  if {$y0 <= $die_y0 + $tolerance && $y1 >= $die_y1 - $tolerance} { lappend closed [list $x0 $x1] }
}
set closed [lsort -real -index 0 $closed]
set open_from $die_x0
foreach band [concat $bands [list [list $die_x1 $die_x1]]] {
  lassign $band band_x0 band_x1
  set reach $open_from
  foreach strip $closed {
    lassign $strip x0 x1
    if {$x0 <= $reach + $tolerance && $x1 > $reach} { set reach $x1 }
  }
  if {$reach < $band_x0 - $tolerance} {
    fail [format "M7 is open from %.3f to %.3f um, outside the reserved bands" $reach $band_x0]
  }
  set open_from [expr {max($open_from, $band_x1)}]
}

set reserved 0.0
foreach band $bands { set reserved [expr {$reserved + [lindex $band 1] - [lindex $band 0]}] }
puts [format "abstract check passed: %d reserved M7 bands open (%.1f%% of the width), M7 obstructed elsewhere" \
  [llength $bands] [expr {100.0 * $reserved / ($die_x1 - $die_x0)}]]
