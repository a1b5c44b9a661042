set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set_thread_count 4

# the database after the ECO round
read_db [file dirname $stage_dir]/eco/$design.odb

# layout and netlist
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $stage_dir/$design.v

# reserved M7 bands, from the routing blockages
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    error "M7 blockage at x [expr {[$box xMin] / double($dbu)}] does not span the die"
  }
  lappend bands [list [$box xMin] [$box xMax]]
}
set bands [lsort -integer -index 0 $bands]
if {![llength $bands]} { error "no M7 reservation blockage in the database" }

# M7 closed outside the bands
set open_from [$die xMin]
set closed {}
foreach band $bands {
  lassign $band band_start band_end
  if {$band_start > $open_from} { lappend closed [list $open_from $band_start] }
  set open_from [expr {max($open_from, $band_end)}]
}
if {$open_from < [$die xMax]} { lappend closed [list $open_from [$die xMax]] }

# Every layer in use is closed over the whole block, then M7 is written again as the strips between the
# reserved bands, which the chip routes through.
write_abstract_lef -bloat_occupied_layers $stage_dir/${design}_occupied.lef
set stream [open $stage_dir/${design}_occupied.lef]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $stage_dir/$design.lef w]
set in_obstruction 0
set layer ""
foreach line $lines {
  set word ""
  set second ""
  regexp {^\s*(\S+)\s*(\S*)} $line -> word second
  if {$word eq "OBS"} { set in_obstruction 1 }
  if {$in_obstruction && $word eq "LAYER"} { set layer $second }
  if {$in_obstruction && $word eq "END"} {
    puts $stream "    LAYER M7 ;"
    foreach strip $closed {
      lassign $strip start end
      puts $stream [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$start / double($dbu)}] \
        [expr {[$die yMin] / double($dbu)}] [expr {$end / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    }
    set in_obstruction 0
    set layer ""
  }
  if {$in_obstruction && $layer eq "M7"} continue
  puts $stream $line
}
close $stream
file delete $stage_dir/${design}_occupied.lef
puts "abstract: M7 closed in [llength $closed] strips, open in [llength $bands] reserved bands"
