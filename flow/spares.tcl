# ============================================================================
# spares.tcl : spare groups and buffer lattice, fixed before placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/scan_swap.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# ----------------------------------------------------------------------------
# Rows and the cells already on them
# ----------------------------------------------------------------------------
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

set taken [dict create]
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    take $y [$box xMin] [$box xMax]
  }
}

# ----------------------------------------------------------------------------
# Rigid lines of cells
# ----------------------------------------------------------------------------
# A line is a list of {role master} pairs and free sites ("-"), abutting.
proc parse_line {spec} {
  set line [list]
  for {set i 0} {$i < [llength $spec]} {incr i} {
    set role [lindex $spec $i]
    if {$role eq "-"} {
      lappend line [list - "" $::site_width]
      continue
    }
    set master [$::db findMaster sky130_fd_sc_hd__[lindex $spec [incr i]]]
    if {$master eq "NULL"} {
      error "spares: no master for $role"
    }
    if {[dict exists $::dont_use [$master getName]]} {
      error "spares: [$master getName] is not on the restricted cell list"
    }
    lappend line [list $role $master [$master getWidth]]
  }
  return $line
}

proc line_width {line} {
  return [tcl::mathop::+ {*}[lmap cell $line {lindex $cell 2}]]
}

# Left edge of the free run nearest to x in row y that holds width, or ""
proc free_position {y x width} {
  if {![dict exists $::segments $y]} {
    return ""
  }
  set best ""
  set best_distance ""
  set busy [expr {[dict exists $::taken $y] ? [lsort -integer -index 0 [dict get $::taken $y]] : {}}]
  foreach segment [dict get $::segments $y] {
    lassign $segment row_x0 row_x1
    set start $row_x0
    foreach interval [concat $busy [list [list $row_x1 $row_x1]]] {
      lassign $interval busy_x0 busy_x1
      if {$busy_x1 <= $start || $busy_x0 < $row_x0} {
        continue
      }
      set end [expr {min($busy_x0, $row_x1)}]
      if {$end - $start >= $width} {
        set wanted [expr {$x - $width / 2}]
        set left [expr {min(max($wanted, $start), $end - $width)}]
        set left [expr {$row_x0 + (($left - $row_x0) / $::site_width) * $::site_width}]
        if {$left < $start} {
          incr left $::site_width
        }
        if {$left + $width <= $end} {
          set distance [expr {abs($left + $width / 2 - $x)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $left
            set best_distance $distance
          }
        }
      }
      set start [expr {max($start, $busy_x1)}]
      if {$start >= $row_x1} {
        break
      }
    }
  }
  if {$best eq "" || $best_distance > $::spare_search * $::dbu} {
    return ""
  }
  return $best
}

proc row_orient {y x} {
  foreach segment [dict get $::segments $y] {
    lassign $segment x0 x1 orient
    if {$x >= $x0 && $x < $x1} {
      return $orient
    }
  }
  error "spares: no row at $x $y"
}

# Tie nets of a spare unit
proc tie_nets {prefix tie} {
  set low [odb::dbNet_create $::block ${prefix}lo]
  set high [odb::dbNet_create $::block ${prefix}hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  return [list $low $high]
}

# Cells of a line at x in row y; inputs go to the unit's tie nets, outputs
# stay open, and flop clocks are joined once the registers around are placed.
proc place_line {prefix line y x} {
  set cells [list]
  set orient [row_orient $y $x]
  foreach cell $line {
    lassign $cell role master width
    if {$role ne "-"} {
      set inst [odb::dbInst_create $::block $master $prefix$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
    }
    incr x $width
  }
  return $cells
}

# Inputs of a unit go to its own tie cell, or to the low net of a nearby
# lattice tie where the unit has none. Diodes stay open.
proc tie_inputs {cells prefix {shared_low ""}} {
  set tie [$::block findInst ${prefix}tie]
  if {$tie ne "NULL"} {
    lassign [tie_nets $prefix $tie] low high
  } else {
    set low $shared_low
    set high ""
  }
  foreach inst $cells {
    if {$inst eq $tie || [[$inst getMaster] getName] eq $::diode_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin eq "CLK"} {
        continue
      }
      set kind [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
      set tied_high [expr {[lsearch -exact $::spare_tied_high $pin] >= 0
                           || [lsearch -exact $::spare_tied_high $kind/$pin] >= 0}]
      set net [expr {$tied_high ? $high : $low}]
      if {$net eq ""} {
        error "spares: $prefix has no tie for $pin"
      }
      $iterm connect $net
    }
  }
  if {$tie ne "NULL"} {
    foreach net [list $low $high] {
      if {[llength [$net getITerms]] == 1} {
        [lindex [$net getITerms] 0] disconnect
        odb::dbNet_destroy $net
      }
    }
  }
  return $low
}

# Rows by distance from y, as indexes into row_ys
proc rows_near {y} {
  set order [list]
  for {set i 0} {$i < [llength $::row_ys]} {incr i} {
    lappend order [list [expr {abs([lindex $::row_ys $i] + $::row_height / 2 - $y)}] $i]
  }
  return [lmap entry [lrange [lsort -integer -index 0 $order] 0 8] {lindex $entry 1}]
}

# Offset of a role's centre from its line's centre, or 0 without it
proc anchor_offset {line anchor} {
  set x 0
  foreach cell $line {
    lassign $cell role master width
    if {$role eq $anchor} {
      return [expr {$x + $width / 2 - [line_width $line] / 2}]
    }
    incr x $width
  }
  return 0
}

# A unit of stacked lines near x y, where the anchor role (or the line's
# centre) moves least from the point. Returns the cells, or an empty list.
proc place_unit {prefix lines x y {anchor ""}} {
  set count [llength $lines]
  set best ""
  foreach middle [rows_near $y] {
    set first [expr {$middle - $count / 2}]
    if {$first < 0 || $first + $count > [llength $::row_ys]} {
      continue
    }
    set positions [list]
    set shift 0
    for {set k 0} {$k < $count} {incr k} {
      set row_y [lindex $::row_ys [expr {$first + $k}]]
      if {$k > 0 && $row_y != [lindex $positions end 0] + $::row_height} {
        break
      }
      set line [lindex $lines $k]
      set offset [anchor_offset $line $anchor]
      set width [line_width $line]
      set left [free_position $row_y [expr {$x - $offset}] $width]
      if {$left eq ""} {
        break
      }
      set shift [expr {max($shift, abs($left + $width / 2 + $offset - $x))}]
      lappend positions [list $row_y $left]
    }
    if {[llength $positions] != $count} {
      continue
    }
    set move [expr {$shift + abs([lindex $::row_ys $middle] + $::row_height / 2 - $y)}]
    if {$best eq "" || $move < [lindex $best 0]} {
      set best [list $move $positions]
    }
  }
  if {$best eq ""} {
    return {}
  }
  set cells [list]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $best 1 $k] row_y left
    set line [lindex $lines $k]
    lappend cells {*}[place_line $prefix $line $row_y $left]
    take $row_y $left [expr {$left + [line_width $line]}]
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Regions: runs of rows with the same extent
# ----------------------------------------------------------------------------
set runs [dict create]
foreach y $row_ys {
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1
    dict lappend runs [list $x0 $x1] $y
  }
}
set regions [list]
dict for {extent ys} $runs {
  lassign $extent x0 x1
  set ys [lsort -integer $ys]
  set start [lindex $ys 0]
  set last $start
  foreach y [concat [lrange $ys 1 end] [list ""]] {
    if {$y ne "" && $y == $last + $row_height} {
      set last $y
      continue
    }
    lappend regions [list $x0 $start $x1 [expr {$last + $row_height}]]
    set start $y
    set last $y
  }
}
set regions [lsort -integer -index 1 [lsort -integer -index 0 $regions]]

# Grid of nx by ny equal cells, centres as points: the farthest point of the
# region from one is w / 2nx + h / 2ny.
proc grid_points {region reach} {
  lassign $region x0 y0 x1 y1
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set best ""
  for {set ny 1} {$ny <= 64} {incr ny} {
    set left [expr {$reach - $height / (2.0 * $ny)}]
    if {$left <= 0} {
      continue
    }
    set nx [expr {max(1, int(ceil($width / (2.0 * $left))))}]
    if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
      set best [list $nx $ny]
    }
  }
  lassign $best nx ny
  set points [list]
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      lappend points [list [expr {int($x0 + ($i + 0.5) * $width / $nx)}] [expr {int($y0 + ($j + 0.5) * $height / $ny)}]]
    }
  }
  return $points
}

# Lattice of a region: rows on both edges, with sites on both side edges and
# m - 1 between in one row and m sites offset by half a spacing in the next.
# With a the half spacing and q the row spacing, no point lies further than
# (a + q) / 2 from a site. A region narrower than twice the reach may take
# one column on its centre line instead, which leaves w / 2 + q / 2.
proc lattice_points {region reach} {
  lassign $region x0 y0 x1 y1
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set best ""
  if {$width < 2 * $reach} {
    set rows [expr {max(1, int(ceil($height / (2.0 * $reach - $width))))}]
    set points [list]
    for {set j 0} {$j < $rows} {incr j} {
      lappend points [list [expr {int($x0 + $width / 2)}] [expr {int($y0 + ($j + 0.5) * $height / $rows)}]]
    }
    set best $points
  }
  for {set m 1} {$m <= 400} {incr m} {
    set half [expr {$width / (2.0 * $m)}]
    if {$half >= 2 * $reach} {
      continue
    }
    set rows [expr {int(ceil($height / (2.0 * $reach - $half)))}]
    set count [expr {(($rows + 2) / 2) * ($m + 1) + (($rows + 1) / 2) * $m}]
    if {$best ne "" && $count >= [llength $best]} {
      continue
    }
    set points [list]
    for {set j 0} {$j <= $rows} {incr j} {
      set y [expr {int($y0 + $j * $height / $rows)}]
      for {set k [expr {$j % 2}]} {$k <= 2 * $m} {incr k 2} {
        lappend points [list [expr {int($x0 + $k * $half)}] $y]
      }
    }
    set best $points
  }
  return $best
}

# ----------------------------------------------------------------------------
# Groups, region by region, then the lattice
# ----------------------------------------------------------------------------
set group_lines [lmap spec $spare_group_rows {parse_line $spec}]
set lattice_lines [list [parse_line $spare_lattice_row]]
set lean_lines [list [parse_line $spare_lattice_lean]]
set diode_master [[lindex $lean_lines 0 [lsearch -index 0 [lindex $lean_lines 0] diode] 1] getName]
set lattice_ties [list]
set group_reach [expr {($spare_group_reach - $spare_reach_margin) * $dbu}]
set lattice_reach [expr {($spare_lattice_reach - $spare_reach_margin) * $dbu}]

set groups 0
set sites 0
set missed 0
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set region_groups 0
  foreach point [grid_points $region $group_reach] {
    lassign $point x y
    set prefix [format "%sg%03d_" $spare_prefix $groups]
    set cells [place_unit $prefix $group_lines $x $y]
    if {[llength $cells] > 0} {
      tie_inputs $cells $prefix
      incr groups
      incr region_groups
    } else {
      puts [format "spares: no room for a group near %.1f %.1f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr missed
    }
  }
  puts [format "spares region %7.1f %7.1f to %7.1f %7.1f um: %3d groups" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $region_groups]
}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set region_sites 0
  foreach point [lattice_points $region $lattice_reach] {
    lassign $point x y
    set prefix [format "%sl%03d_" $spare_prefix $sites]

    # A buffer near a lattice tie with room takes its low net and needs no
    # tie of its own. The buffer goes on the end of its line nearer the
    # region's side edge, so that a point on the edge keeps its buffer.
    set shared ""
    foreach entry $lattice_ties {
      lassign $entry tie_x tie_y net
      set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
      if {[llength [$net getITerms]] < $spare_tie_loads + 1 && $distance <= $spare_tie_share * $dbu
          && ($shared eq "" || $distance < [lindex $shared 0])} {
        set shared [list $distance $net]
      }
    }
    set line [lindex [expr {$shared eq "" ? $lattice_lines : $lean_lines}] 0]
    if {$x - $x0 < $x1 - $x} {
      set line [lreverse $line]
    }
    set cells [place_unit $prefix [list $line] $x $y buf]
    if {[llength $cells] > 0} {
      set low [tie_inputs $cells $prefix [lindex $shared 1]]
      if {$shared eq ""} {
        lappend lattice_ties [list $x $y $low]
      }
      incr sites
      incr region_sites
    } else {
      puts [format "spares: no room for a lattice buffer near %.1f %.1f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr missed
    }
  }
  puts [format "spares region %7.1f %7.1f to %7.1f %7.1f um: %3d lattice buffers" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $region_sites]
}
if {$missed > 0} {
  error "spares: $missed units found no room"
}

# ----------------------------------------------------------------------------
# Fixed, and kept from every later repair
# ----------------------------------------------------------------------------
set area 0
set count 0
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} {
    continue
  }
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count
}
foreach net [$block getNets] {
  if {[string match $spare_prefix* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "spares: %d groups, %d lattice buffers, %d cells, %.0f um2" $groups $sites $count $area]

global_connect

save_stage spares
