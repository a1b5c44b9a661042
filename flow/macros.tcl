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

# placement grid
# x goes on the 0.054 um site grid, y on 0.048 um so that the macros' M4 pins meet the M4 tracks
set site 0.054
set pin_pitch 0.048

# Rows get taps only from 14 um up, so a pin channel holds 14.04 um of rows between two halos.
set halo 1.08

# places and orientations, as the layout configuration gives them
set arrangement [dict get $layout_config arrangement]
foreach entry [dict get $layout_config macros] {
  lassign $entry name orient x y
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "macros: the layout configuration names $name, which is no macro of the netlist"
  }
  foreach {value grid what} [list $x $site "x off the site grid" $y $pin_pitch "pins off the M4 tracks"] {
    set steps [expr {($value - ($what eq "x off the site grid" ? $core_left : $core_bottom)) / $grid}]
    if {abs($steps - round($steps)) > 1e-6} {
      error "macros: $name at $x $y has its $what"
    }
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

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
# channels: between the halves of each store pair, between the staging macros, and between pairs
proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $dbu}}]
}
set channels {}
foreach bank {0 1 2 3} {
  lappend channels [format %.2f [expr {[lindex [macro_box $store($bank,hi)] 0] - [lindex [macro_box $store($bank,lo)] 2]}]]
}
puts [format "macros: %s arrangement, pair channels %s um, staging channel %.2f um" $arrangement [join $channels {, }] \
  [expr {[lindex [macro_box $stage(odd)] 0] - [lindex [macro_box $stage(even)] 2]}]]

# halos
# The rows stop one halo short of each macro when the taps go in. The narrow gaps where two macro
# backs face each other, as the layout configuration lists them, also get soft blockages, so that
# no logic goes there. A blockage reaches one halo past the macros' ends inside the core.
foreach gap [dict get $layout_config back_gaps] {
  lassign [lmap name $gap {$block findInst $name}] west east
  if {$west eq "NULL" || $east eq "NULL"} { error "macros: back gap [join $gap { and }] names no macro" }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set left [expr {double([$west_box xMax]) / $dbu}]
  set right [expr {double([$east_box xMin]) / $dbu}]
  set low [expr {double(min([$west_box yMin], [$east_box yMin])) / $dbu}]
  set high [expr {double(max([$west_box yMax], [$east_box yMax])) / $dbu}]
  if {$right <= $left} { error "macros: back gap [join $gap { and }] has no width" }
  if {$low > $core_bottom + 1e-6} { set low [expr {$low - $halo}] }
  if {$high < $core_top - 1e-6} { set high [expr {$high + $halo}] }
  create_blockage -region [list $left $low $right $high] -soft
}
