# write-pin bands of store pairs (run r20)
# Only M6 crosses a store macro, and in pbd's floorplan the write data of banks 0 and 1 crosses
# b1_hi there at the height of its write pins. Transpose logic that global placement spilled into
# pair 1's channel at that height ran the band over capacity, so the band is kept out of global
# placement. Spares and repair buffers may still go there. The layout configuration lists the
# pairs whose channel gets such a band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach band [dict get $layout_config write_bands] {
  lassign $band low_name high_name
  set band_lo [$block findInst $low_name]
  set band_hi [$block findInst $high_name]
  if {$band_lo eq "NULL" || $band_hi eq "NULL"} { error "write band: no macros $low_name and $high_name" }

  # The pin heights are read from the master, which holds only while the macro stands upright.
  if {[$band_hi getOrient] ni {R0 MY}} { error "write band: $high_name is placed [$band_hi getOrient], not upright" }
  set write_pin_low {}
  foreach mterm [[$band_hi getMaster] getMTerms] {
    if {![string match wd_in* [$mterm getName]]} continue
    set low [[$mterm getBBox] yMin]
    if {$write_pin_low eq {} || $low < $write_pin_low} { set write_pin_low $low }
  }
  if {$write_pin_low eq {}} { error "write band: the store macro has no write-data pins" }

  set lo_box [$band_lo getBBox]
  set hi_box [$band_hi getBBox]
  if {[$lo_box xMax] >= [$hi_box xMin]} { error "write band: $low_name does not stand west of $high_name" }
  set band_bottom [expr {[$hi_box yMin] + $write_pin_low}]
  set band_top [expr {max([$lo_box yMax], [$hi_box yMax])}]
  set blockage [odb::dbBlockage_create $block [$lo_box xMax] $band_bottom [$hi_box xMin] $band_top]
  $blockage setSoft
  puts [format "write band: the channel of %s kept out of global placement, x %.2f to %.2f um, y %.2f to %.2f um" \
    $high_name [expr {double([$lo_box xMax]) / $dbu}] [expr {double([$hi_box xMin]) / $dbu}] \
    [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}]]
}
