# The write-pin band of pair 1's channel (run r20)
# Over a store macro only M6 runs across. The write data of all four banks reaches the pins that the
# store macros turn to their pair channels, so the write data of banks 0 and 1 crosses b1_hi on M6
# at the height of its write pins, from the lowest write pin to the macro's top. Global placement
# also spills part of the transpose buffer from the middle gap into pair 1's channel at that height,
# and its wires back to the middle cross b1_hi beside the write data: in release 1.5 that band ran
# at capacity and 12 gcell edges ended one track over at the macro's east edge. A soft blockage
# keeps that band of pair 1's channel out of global placement. Spare cells, placed after it, stay
# where the spare plan puts them, and the repairs may still put buffers there. Pair 2's macro b2_lo,
# which the write data of banks 2 and 3 crosses the same way, has no such spill and runs well under
# capacity, so the other channels stay open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_lo [$block findInst u_store.u_store_b1_lo.u_macro]
set band_hi [$block findInst u_store.u_store_b1_hi.u_macro]
if {$band_lo eq "NULL" || $band_hi eq "NULL"} { error "write band: the macros of store pair 1 are missing" }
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
