set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# flops to swap
# The scan flop of each drive strength and Vt is SDFHx<n>, with the same D, CLK and QN.
set to_swap {}
set no_twin {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    lappend to_swap [list $inst "SDFHx${drive}_ASAP7_75t_$vt"]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match SDFH* $master]} {
    lappend no_twin "[$inst getName] ($master)"
  }
}
if {[llength $no_twin] > 0} {
  error "scan swap: [llength $no_twin] registers have no scan twin, such as [lrange $no_twin 0 4]"
}

# swap in place
# The database cannot change a master whose pins differ, so each flop is made again under its
# own name. SI takes the flop's own QN until the chains are stitched after global placement,
# which ties it without a net that would pull every flop towards one place.
set swapped 0
foreach flop $to_swap {
  lassign $flop inst scan_master_name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master_name] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  set output [[$scan_inst findITerm QN] getNet]
  if {$output == "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flops now scan flops"
