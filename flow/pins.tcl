set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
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
# Each edge's pins stand within the span that the layout configuration gives: the L2 pins above
# the staging channel, the vertex pins in the gap beside the vertex queue, and the west and east
# pins clear of the store macros, whose backs and M4 blockages fill those edges beside them.
foreach {edge side} {north top south bottom west left east right} {
  lassign [dict get $layout_config pins $edge] low high
  set_io_pin_constraint -pin_names [set $edge] -region $side:$low-$high
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

puts "pins: north [llength $north], south [llength $south], west [llength $west], east [llength $east]"
