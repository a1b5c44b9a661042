# spare cells: a cluster on each point of a grid over the rows, as flow/spares.txt plans it

proc read_spare_plan {path} {
  set plan [dict create cells {}]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      pitch - search - edge { dict set plan [lindex $words 0] [expr {double([lindex $words 1])}] }
      tie_low - clock { dict set plan [lindex $words 0] [lindex $words 1] }
      cell { dict lappend plan cells [lindex $words 1] [lindex $words 2] }
      default { error "spare plan: unknown line '$line'" }
    }
  }
  close $file
  foreach key {pitch search edge tie_low clock} {
    if {![dict exists $plan $key]} { error "spare plan: no $key" }
  }
  return $plan
}

# short name of a master for instance names, such as nand2 for NAND2x1_ASAP7_75t_L
proc spare_kind {master} {
  regsub {x[0-9p]+_ASAP7_75t_.*$} $master "" kind
  regsub {^DFFHQN$} $kind "dff" kind
  return [string tolower $kind]
}

# Each cluster takes the free row segment nearest its grid point, within the search distance in x
# and y. Taps, macros, placement blockages and the core's edge margin are kept clear.
proc plan_spare_clusters {plan} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round([dict get $plan pitch] * $dbu)}]
  set search [expr {round([dict get $plan search] * $dbu)}]
  set edge [expr {round([dict get $plan edge] * $dbu)}]

  set width 0
  foreach {master count} [dict get $plan cells] {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "spare plan: no master $master" }
    incr width [expr {$count * [$lib_master getWidth]}]
  }

  # obstacles by row: taps, macros and anything else fixed, and placement blockages
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_base [[[lindex [$block getRows] 0] getBBox] yMin]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set blocked [dict create]
  foreach box $boxes {
    set first [expr {$row_base + (([$box yMin] - $row_base) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
      if {$y + $row_height <= [$box yMin]} continue
      dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
  }

  set left [expr {[$core xMin] + $edge}]
  set right [expr {[$core xMax] - $edge}]
  set bottom [expr {[$core yMin] + $edge}]
  set top [expr {[$core yMax] - $edge}]
  set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
  set lines [expr {([$core yMax] - [$core yMin]) / $pitch}]
  set x0 [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($lines - 1) * $pitch) / 2}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] [$row getOrient]]
  }

  set clusters {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set gx [expr {$x0 + $i * $pitch}]
      set gy [expr {$y0 + $j * $pitch}]
      set best {}
      set best_distance [expr {2 * $search + 1}]
      foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1 site orient
        set dy [expr {abs(($ry0 + $ry1) / 2 - $gy)}]
        if {$dy > $search || $ry0 < $bottom || $ry1 > $top} continue
        set spans {}
        if {[dict exists $blocked $ry0]} { set spans [dict get $blocked $ry0] }
        set first [expr {max($rx0, $left)}]
        set first [expr {$rx0 + (($first - $rx0 + $site - 1) / $site) * $site}]
        set last [expr {min($rx1, $right) - $width}]
        set centre [expr {$gx - $width / 2}]
        set start [expr {$rx0 + round(double($centre - $rx0) / $site) * $site}]
        for {set step 0} {$step * $site <= $search} {incr step} {
          foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
            if {$x < $first || $x > $last} continue
            set distance [expr {$dy + abs($x + $width / 2 - $gx)}]
            if {$distance >= $best_distance} continue
            set free 1
            foreach span $spans {
              if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} { set free 0; break }
            }
            if {$free} {
              set best [list $x $ry0 $orient]
              set best_distance $distance
            }
          }
        }
      }
      if {$best ne {}} { lappend clusters $best }
    }
  }
  return $clusters
}

# The list holds each spare's instance, master, lower-left corner in um, orientation and cluster.
proc write_spare_list {plan clusters path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $path w]
  puts $file "# spare cells, generated by flow/spares.tcl: instance master x_um y_um orient cluster"
  set index 0
  foreach cluster $clusters {
    lassign $cluster x y orient
    foreach {master count} [dict get $plan cells] {
      set lib_master [[ord::get_db] findMaster $master]
      for {set k 0} {$k < $count} {incr k} {
        puts $file [format "spare_%d_%s%d %s %.3f %.3f %s %d" $index [spare_kind $master] $k $master \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient $index]
        incr x [$lib_master getWidth]
      }
    }
    incr index
  }
  close $file
}

# Each spare is placed FIRM, as the list gives it. Gates and ties are dont_touch, so that repair
# neither sizes, buffers nor removes them. The flops stay free until the clock tree is built, since
# the tree builder stops on a dont_touch sink.
proc place_spares {plan path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock [$block findNet [dict get $plan clock]]
  if {$clock eq "NULL"} { error "spares: no clock net [dict get $plan clock]" }
  set tie_master [dict get $plan tie_low]

  set clusters [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(spare_\S+) (\S+) ([0-9.]+) ([0-9.]+) (\S+) ([0-9]+)$} $line -> name master x y orient cluster]} {
      error "spares: unreadable line '$line' in $path"
    }
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "spares: no master $master" }
    set inst [odb::dbInst_create $block $lib_master $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    dict lappend clusters $cluster $inst
  }
  close $file

  dict for {cluster insts} $clusters {
    set tie_net [odb::dbNet_create $block "spare_${cluster}_tie_low"]
    $tie_net setSigType SIGNAL
    set tie {}
    foreach inst $insts {
      if {[[$inst getMaster] getName] eq $tie_master} { set tie $inst; break }
    }
    if {$tie eq {}} { error "spares: cluster $cluster has no $tie_master" }
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$inst eq $tie && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
  }
  return [dict size $clusters]
}
