# pair 1's write-pin band (run r20)
# Only M6 crosses a store macro, and the write data of banks 0 and 1 crosses b1_hi there at the
# height of its write pins. Transpose logic that global placement spilled into pair 1's channel at
# that height ran the band over capacity, so the band is kept out of global placement. Spares and
# repair buffers may still go there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_lo [$block findInst u_store.u_store_b1_lo.u_macro]
set band_hi [$block findInst u_store.u_store_b1_hi.u_macro]
if {$band_lo eq "NULL" || $band_hi eq "NULL"} { error "write band: the macros of store pair 1 are missing" }

# The pin heights are read from the master, which holds only while the macro stands upright.
if {[$band_hi getOrient] ni {R0 MY}} { error "write band: b1_hi is placed [$band_hi getOrient], not upright" }
set write_pin_low {}
foreach mterm [[$band_hi getMaster] getMTerms] {
  if {![string match wd_in* [$mterm getName]]} continue
  set low [[$mterm getBBox] yMin]
  if {$write_pin_low eq {} || $low < $write_pin_low} { set write_pin_low $low }
}
if {$write_pin_low eq {}} { error "write band: the store macro has no write-data pins" }

set lo_box [$band_lo getBBox]
set hi_box [$band_hi getBBox]
if {[$lo_box xMax] >= [$hi_box xMin]} { error "write band: b1_lo does not stand west of b1_hi" }
set band_bottom [expr {[$hi_box yMin] + $write_pin_low}]
set band_top [expr {max([$lo_box yMax], [$hi_box yMax])}]
set blockage [odb::dbBlockage_create $block [$lo_box xMax] $band_bottom [$hi_box xMin] $band_top]
$blockage setSoft
puts [format "write band: pair 1's channel kept out of global placement, x %.2f to %.2f um, y %.2f to %.2f um" \
  [expr {double([$lo_box xMax]) / $dbu}] [expr {double([$hi_box xMin]) / $dbu}] \
  [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}]]
