set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# edges of the macro channels
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {u_stage_even} $name]} {
    set stage_channel_left [microns [$box xMax]]
  } elseif {[regexp {u_stage_odd} $name]} {
    set stage_channel_right [microns [$box xMin]]
  } elseif {[regexp {u_store_b1_hi} $name]} {
    set vertex_gap_left [microns [$box xMax]]
    set store_top [microns [$box yMax]]
  } elseif {[regexp {u_store_b2_lo} $name]} {
    set vertex_gap_right [microns [$box xMin]]
  }
}

# ports by interface
set north {}
set south {}
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  if {[string match l2_* $name]} {
    lappend north $name
  } elseif {[string match vx_* $name]} {
    lappend south $name
  } elseif {[string match ahb_* $name] || $name in {hclk hresetn scan_in[35] scan_out[35]}} {
    lappend east $name
  } elseif {[string match tl_* $name] || [string match scan_* $name] || $name in {clk rst_n}} {
    lappend west $name
  } else {
    error "pins: no edge for port $name"
  }
}

# buses in bit order
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set_io_pin_constraint -group -order -pin_names [bus l2_rsp_data 256]
set_io_pin_constraint -group -order -pin_names [bus l2_req_addr 27]
set_io_pin_constraint -group -order -pin_names [bus vx_data 256]
set_io_pin_constraint -group -order -pin_names [bus tl_dec_addr 27]
set_io_pin_constraint -group -order -pin_names [bus tl_fet_addr 27]
set_io_pin_constraint -group -order -pin_names [bus ahb_wdata 32]
set_io_pin_constraint -group -order -pin_names [bus ahb_rdata 32]

# core scan chains
# Chain i is stitched through the i-th band of flops from the south, so its two pins stand
# together and climb the west edge in chain order.
set core_scan {}
for {set i 0} {$i < 35} {incr i} {
  lappend core_scan "scan_in\[$i\]" "scan_out\[$i\]"
}
set_io_pin_constraint -group -order -pin_names $core_scan

# edges
# The L2 pins stand above the staging channel and the vertex pins in the gap between store
# pairs 1 and 2. Nothing goes on the west or east edge beside the store pairs, whose backs
# and M4 blockages fill those edges.
set side_bottom [expr {$store_top + $halo}]
set_io_pin_constraint -pin_names $north -region top:$stage_channel_left-$stage_channel_right
# The vertex pins keep 10 um from the store macros, whose corners already carry the bank 0 and
# bank 1 read data east along the south edge.
set vertex_pin_inset 10.0
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr {$vertex_gap_left + $vertex_pin_inset}]-[expr {$vertex_gap_right - $vertex_pin_inset}]
set_io_pin_constraint -pin_names $west -region left:$side_bottom-$core_top
set_io_pin_constraint -pin_names $east -region right:$side_bottom-$core_top

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

puts "pins: north [llength $north], south [llength $south], west [llength $west], east [llength $east]"
