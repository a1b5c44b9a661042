set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by master and instance name
set store_master fakeram_256x128
set stage_master fakeram7_64x256
array set store {}
array set stage {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master == $store_master && [regexp {u_store_b([0-3])_(lo|hi)} $name -> bank half]} {
    set store($bank,$half) $name
  } elseif {$master == $stage_master && [regexp {u_stage_(even|odd)} $name -> parity]} {
    set stage($parity) $name
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: unexpected macro $name of $master"
  }
}
if {[array size store] != 8 || [array size stage] != 2} {
  error "macros: found [array size store] store and [array size stage] staging macros, expected 8 and 2"
}

set store_width [expr {double([[[$block findInst $store(0,lo)] getMaster] getWidth]) / $dbu}]
set store_height [expr {double([[[$block findInst $store(0,lo)] getMaster] getHeight]) / $dbu}]
set stage_width [expr {double([[[$block findInst $stage(even)] getMaster] getWidth]) / $dbu}]
set stage_height [expr {double([[[$block findInst $stage(even)] getMaster] getHeight]) / $dbu}]

# placement grid
# x goes on the 0.054 um site grid, y on 0.048 um so that the macros' M4 pins meet the M4 tracks
set site 0.054
set pin_pitch 0.048
proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}
proc snap_up {value origin grid} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}

# channel widths
# Rows get taps only from 14 um up, so a pin channel holds 14.04 um of rows between two halos.
# The staging channel also carries the return register and the write buffer under the L2 pins.
set halo 1.08
set pair_channel [expr {14.04 + 2 * $halo}]
set stage_channel 36.0
set pair_gap [expr {2 * $halo}]

# store pairs on the south edge
# Each pair has its low half mirrored (MY) so that both pin edges face the pair channel. Pairs 0
# and 1 stand back to back from the west edge and pairs 2 and 3 from the east edge, which leaves
# the vertex queue and the vertex pins one gap in the middle.
set south_y $core_bottom
set x $core_left
foreach {bank half space} [list 0 lo $pair_channel 0 hi $pair_gap 1 lo $pair_channel 1 hi 0] {
  set store_x($bank,$half) [snap_up $x $core_left $site]
  set x [expr {$store_x($bank,$half) + $store_width + $space}]
}
set x $core_right
foreach {bank half space} [list 3 hi $pair_channel 3 lo $pair_gap 2 hi $pair_channel 2 lo 0] {
  set store_x($bank,$half) [snap_down [expr {$x - $store_width}] $core_left $site]
  set x [expr {$store_x($bank,$half) - $space}]
}
set middle_gap [expr {$store_x(2,lo) - $store_x(1,hi) - $store_width}]
if {$middle_gap < 30.0} {
  error "macros: the gap between pairs 1 and 2 is [format %.2f $middle_gap] um, under 30 um"
}
foreach bank {0 1 2 3} {
  place_macro -macro_name $store($bank,lo) -location [list $store_x($bank,lo) $south_y] -orientation MY -exact
  place_macro -macro_name $store($bank,hi) -location [list $store_x($bank,hi) $south_y] -orientation R0 -exact
}

# staging macros on the north edge
# The even macro is mirrored so that both pin edges face the channel under the L2 pins.
set centre [expr {($core_left + $core_right) / 2}]
set north_y [expr {$core_top - $stage_height}]
if {abs(($north_y - $core_bottom) / $pin_pitch - round(($north_y - $core_bottom) / $pin_pitch)) > 1e-6} {
  error "macros: the staging macros' pins would miss the M4 tracks"
}
if {$north_y - $store_height < 20.0} {
  error "macros: under 20 um between the store and staging macros"
}
set even_x [snap_down [expr {$centre - $stage_channel / 2 - $stage_width}] $core_left $site]
set odd_x [snap_down [expr {$centre + $stage_channel / 2 + $site - 1e-6}] $core_left $site]
place_macro -macro_name $stage(even) -location [list $even_x $north_y] -orientation MY -exact
place_macro -macro_name $stage(odd) -location [list $odd_x $north_y] -orientation R0 -exact

# legality
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    lassign $other x_low y_low x_high y_high
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      error "macros: [$inst getName] overlaps another macro"
    }
  }
  lappend placed $edges
  puts [format "macro %-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    {*}[lmap edge $edges {expr {double($edge) / $dbu}}]]
}
puts [format "macros: pair channel %.2f um, staging channel %.2f um, gap between pairs 1 and 2 %.2f um" \
  $pair_channel [expr {$odd_x - $even_x - $stage_width}] $middle_gap]

# halos
# The rows stop one halo short of each macro when the taps go in. The narrow gaps between two
# pairs, where macro backs face each other, also get soft blockages, so that no logic goes there.
foreach {west east} [list $store(0,hi) $store(1,lo) $store(2,hi) $store(3,lo)] {
  set left [expr {double([[[$block findInst $west] getBBox] xMax]) / $dbu}]
  set right [expr {double([[[$block findInst $east] getBBox] xMin]) / $dbu}]
  create_blockage -region [list $left $south_y $right [expr {$south_y + $store_height + $halo}]] -soft
}
