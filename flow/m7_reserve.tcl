# reserved M7 bands
# A third of the M7 tracks, in evenly spaced vertical bands over the whole die, stays free for
# the chip's routes over the block. Each band is a routing obstruction while the block is routed,
# so the router leaves it alone. The hand-off abstract does not carry these obstructions: it
# obstructs M7 outside the bands and leaves the bands open for the chip. The power grid puts its
# M7 straps between the bands (m7_gap_centre and m7_period below).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]
set m7_tracks [$block findTrackGrid $m7]
set m7_track_x [lsort -integer [$m7_tracks getGridX]]
set m7_track_count [llength $m7_track_x]
set m7_track_pitch [expr {[lindex $m7_track_x 1] - [lindex $m7_track_x 0]}]

# bands of about 64 tracks, one centred in each period
set band_count [expr {max(1, round($m7_track_count / 192.0))}]
set band_tracks [expr {int(ceil($m7_track_count / (3.0 * $band_count)))}]
set period_tracks [expr {$m7_track_count / $band_count}]
set first_period [expr {($m7_track_count - $band_count * $period_tracks) / 2}]
set band_offset [expr {($period_tracks - $band_tracks) / 2}]

set m7_bands {}
for {set i 0} {$i < $band_count} {incr i} {
  set first [expr {$first_period + $i * $period_tracks + $band_offset}]
  set last [expr {$first + $band_tracks - 1}]
  set x_low [expr {[lindex $m7_track_x $first] - $m7_track_pitch / 2}]
  set x_high [expr {[lindex $m7_track_x $last] + $m7_track_pitch / 2}]
  odb::dbObstruction_create $block $m7 $x_low [$die yMin] $x_high [$die yMax]
  lappend m7_bands [list $x_low $x_high]
}

# strap places for the power grid, in microns from the core's left edge
set m7_period [expr {double($period_tracks * $m7_track_pitch) / $dbu}]
set first_gap_centre [expr {[lindex $m7_track_x [expr {$first_period + $period_tracks}]] - $m7_track_pitch / 2}]
set m7_gap_centre [expr {double($first_gap_centre - [[$block getCoreArea] xMin]) / $dbu}]

puts [format "m7 reserve: %d bands of %d tracks every %d tracks, %d of %d tracks (%.1f%%)" \
  $band_count $band_tracks $period_tracks [expr {$band_count * $band_tracks}] $m7_track_count \
  [expr {100.0 * $band_count * $band_tracks / $m7_track_count}]]
