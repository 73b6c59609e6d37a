# ============================================================================
# macros.tcl : SRAM placement, halos and channel blockages
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set report [open $results/floorplan.rpt]
set arrangement [lindex [regexp -inline -line {^arrangement\s+(\S+)} [read $report]] 1]
close $report

# ----------------------------------------------------------------------------
# Buffers by channel, found by master and instance name
# ----------------------------------------------------------------------------
set buffers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {channel\D*(\d+)} $name -> channel]} {
    error "no channel number in macro instance $name"
  }
  if {[regexp -nocase {capture} $name]} {
    set kind capture
  } elseif {[regexp -nocase {wave|source} $name]} {
    set kind waveform
  } else {
    error "macro instance $name is neither capture nor waveform buffer"
  }
  if {[dict exists $buffers $channel $kind]} {
    error "channel $channel has two $kind buffers"
  }
  dict set buffers $channel $kind $inst
}
set channels [lsort -integer [dict keys $buffers]]
foreach channel $channels {
  foreach kind {capture waveform} {
    if {![dict exists $buffers $channel $kind]} {
      error "channel $channel has no $kind buffer"
    }
  }
}
set pair_count [llength $channels]

set sram [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Pin sides in a trial orientation
# ----------------------------------------------------------------------------
proc pin_side {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  set outline [$inst getBBox]
  set distances [list \
    north [expr {[$outline yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$outline yMin]}] \
    east  [expr {[$outline xMax] - [$box xMax]}] \
    west  [expr {[$box xMin] - [$outline xMin]}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set side $name
    }
  }
  return $side
}

# First orientation that puts each listed pin on its side
proc orient_for {inst wanted} {
  foreach orient {R0 MY MX R180 R90 MXR90 MYR90 R270} {
    $inst setOrient $orient
    set fits 1
    foreach {pin side} $wanted {
      if {[pin_side $inst $pin] ne $side} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return $orient
    }
  }
  error "no orientation of [$inst getName] puts $wanted"
}

# Top edge on the routing grid: next position at or below the wanted one
proc grid_bottom {top height} {
  set steps [expr {floor(($top - $::macro_top_offset) / $::macro_top_pitch)}]
  return [expr {$steps * $::macro_top_pitch + $::macro_top_offset - $height}]
}

proc site_snap {x} {
  return [expr {floor($x / 0.46 + 1e-6) * 0.46}]
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
set places [list]
if {$arrangement eq "rows_of_four"} {
  # Each channel pair faces over the shared gap of both port-1 control
  # groups: the capture buffer unrotated, the waveform buffer mirrored.
  set rows [expr {($pair_count + 1) / 2}]
  set spare [expr {$core_x1 - $core_x0 - 4 * $sram_width - 2 * $outer_gap - 2 * $pair_gap - $centre_gap}]
  set outer [expr {$outer_gap + $spare / 3.0}]
  set centre [expr {$centre_gap + $spare / 3.0}]
  set band [expr {($core_y1 - $core_y0 - $rows * $sram_height) / ($rows + 1)}]
  set lefts [list \
    [expr {$core_x0 + $outer}] \
    [expr {$core_x0 + $outer + $sram_width + $pair_gap}] \
    [expr {$core_x1 - $outer - 2 * $sram_width - $pair_gap}] \
    [expr {$core_x1 - $outer - $sram_width}]]
  set wanted_capture  {dout0[0] south dout1[0] north csb1 east}
  set wanted_waveform {dout0[0] south dout1[0] north csb1 west}
  foreach channel $channels {
    set row [expr {$channel / 2}]
    set half [expr {$channel % 2}]
    set top [expr {$core_y1 - ($row + 1) * $band - $row * $sram_height}]
    set bottom [grid_bottom $top $sram_height]
    set capture [dict get $buffers $channel capture]
    set waveform [dict get $buffers $channel waveform]
    lappend places $capture  [lindex $lefts [expr {2 * $half}]]     $bottom [orient_for $capture $wanted_capture]
    lappend places $waveform [lindex $lefts [expr {2 * $half + 1}]] $bottom [orient_for $waveform $wanted_waveform]
  }
} else {
  # Turned macros along the north and south edges, one column a channel:
  # capture buffers in the north row, waveform buffers in the south row, and
  # the channel's logic in the band between them. The edge with the fewest
  # pins (port-1 controls) faces the core edge, and the data pins of
  # neighbours face each other across the gaps. Port-0 data never faces the
  # west or east core edge: with an odd count the last column turns it west.
  # The outer columns keep a channel to the core edge for the port-1 read
  # data that faces it, with room for the buffers that its pins need.
  set gap [expr {($core_x1 - $core_x0 - 2 * $turned_outer_gap - $pair_count * $sram_height) / ($pair_count - 1)}]
  set last [lindex $channels end]
  foreach channel $channels {
    set left [expr {$core_x0 + $turned_outer_gap + $channel * ($sram_height + $gap)}]
    set data_side [expr {$channel % 2 == 0 && $channel != $last ? "east" : "west"}]

    set inst [dict get $buffers $channel capture]
    set bottom [grid_bottom $core_y1 $sram_width]
    set orient [orient_for $inst [list csb1 north dout0\[0\] $data_side]]
    lappend places $inst $left $bottom $orient

    set inst [dict get $buffers $channel waveform]
    set bottom [grid_bottom [expr {$core_y0 + $sram_width + $macro_top_pitch - 1e-6}] $sram_width]
    set orient [orient_for $inst [list csb1 south dout0\[0\] $data_side]]
    lappend places $inst $left $bottom $orient
  }
}

foreach {inst x y orient} $places {
  set x [site_snap $x]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-55s %-6s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# ----------------------------------------------------------------------------
# Halos, flush edges and channel blockages
# ----------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set flush [expr {round($flush_limit * $dbu)}]
set outlines [list]
foreach {inst x y orient} $places {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  if {[$box xMin] - [$core xMin] < $flush} { set x0 [$core xMin] }
  if {[$box yMin] - [$core yMin] < $flush} { set y0 [$core yMin] }
  if {[$core xMax] - [$box xMax] < $flush} { set x1 [$core xMax] }
  if {[$core yMax] - [$box yMax] < $flush} { set y1 [$core yMax] }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  lappend outlines [list $x0 $y0 $x1 $y1]
}

# Soft blockages keep logic out of narrow channels between neighbouring
# macros, whose mouths otherwise overflow in global routing. Wider channels
# hold logic like the rest of the core.
set channel_count 0
foreach first $outlines {
  lassign $first ax0 ay0 ax1 ay1
  set nearest ""
  foreach second $outlines {
    lassign $second bx0 by0 bx1 by1
    if {$bx0 < $ax1 || $by0 >= $ay1 || $by1 <= $ay0} {
      continue
    }
    if {$nearest eq "" || $bx0 < [lindex $nearest 0]} {
      set nearest $second
    }
  }
  if {$nearest eq ""} {
    continue
  }
  lassign $nearest bx0 by0 bx1 by1
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$bx0 > $ax1 && $bx0 - $ax1 < $narrow_channel * $dbu} {
    set channel [odb::dbBlockage_create $block $ax1 $y0 $bx0 $y1]
    $channel setSoft
    incr channel_count
  }
}
# Channels between the outer columns and the core edge take the same
# blockage, so that they keep room for the read-data buffers of the pins that
# face them.
foreach outline $outlines {
  lassign $outline x0 y0 x1 y1
  if {$x0 > [$core xMin] && $x0 - [$core xMin] < $narrow_channel * $dbu} {
    [odb::dbBlockage_create $block [$core xMin] $y0 $x0 $y1] setSoft
    incr channel_count
  }
  if {$x1 < [$core xMax] && [$core xMax] - $x1 < $narrow_channel * $dbu} {
    [odb::dbBlockage_create $block $x1 $y0 [$core xMax] $y1] setSoft
    incr channel_count
  }
}
puts "macros placed [llength $outlines], channel blockages $channel_count"

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $flush_limit -row_min_height $flush_limit

save_stage macros
