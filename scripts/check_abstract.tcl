# ============================================================================
# check_abstract.tcl : abstract LEF against the die and the pin order
# ============================================================================

set check_name check-views-abstract
source [file join [file dirname [info script]] check_inputs.tcl]
source [file join [file dirname [info script]] read_pin_order.tcl]

set failures 0
proc fault {text} {
  puts "abstract $text"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set lef_file   [input CHECK_LEF]
set def_file   [input CHECK_DEF]
set pin_file   [input CHECK_PIN_ORDER]
set obstructed [input CHECK_OBSTRUCTED_LAYERS $signal_layers]
foreach file [list $tech_lef $lef_file $def_file $pin_file] {
  if {![file readable $file]} {
    finish FAIL "cannot read $file"
  }
}
if {[catch {read_pin_order $pin_file} pin_order]} {
  finish FAIL "pin order: $pin_order"
}

# Die of the layout, from the DEF header
set units ""
set die ""
set file [open $def_file]
while {[gets $file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
  if {[regexp {^(COMPONENTS|PINS) } $line]} {
    break
  }
}
close $file
if {$units eq "" || $die eq ""} {
  finish FAIL "$def_file has no units or rectangular die area before its components"
}
lassign $die x0 y0 x1 y1
set die_width  [expr {double($x1 - $x0) / $units}]
set die_height [expr {double($y1 - $y0) / $units}]

if {[catch {
  read_lef $tech_lef
  read_lef $lef_file
} message]} {
  finish FAIL "inputs: $message"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $top_module]
if {$master eq "NULL"} {
  finish FAIL "$lef_file has no macro $top_module"
}
puts "inputs $lef_file, $def_file, $pin_file"

# Every pin, port shape and obstruction of the file must have been read
set file [open $lef_file]
set text [read $file]
close $file
set section ""
set counted [dict create pins 0 shapes 0 obstructions 0]
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN (\S+)} $line]} {
    dict incr counted pins
  }
  if {[regexp {^\s*(PORT|OBS)\s*$} $line -> section]} {
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} {
    set section ""
  }
  if {[regexp {^\s*RECT\M} $line]} {
    dict incr counted [expr {$section eq "OBS" ? "obstructions" : "shapes"}]
  }
}
set read_shapes 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    incr read_shapes [llength [$mpin getGeometry]]
  }
}
set read_figures [dict create pins [llength [$master getMTerms]] shapes $read_shapes \
                    obstructions [llength [$master getObstructions]]]
dict for {kind count} $counted {
  if {$count != [dict get $read_figures $kind]} {
    finish FAIL "$lef_file: $count $kind written, [dict get $read_figures $kind] read"
  }
}
puts "figures [dict get $counted pins] pins, [dict get $counted shapes] pin shapes,\
  [dict get $counted obstructions] obstructions"

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fault [format "size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
} else {
  puts [format "size %.3f x %.3f um, as the die" $width $height]
}
set die_box [list 0 0 [$master getWidth] [$master getHeight]]

# ----------------------------------------------------------------------------
# Pins on the edge, layer and position of the pin order
# ----------------------------------------------------------------------------
# A pin touches its edge, and its centre along the edge is the position that
# the pin order gives.
proc touches {box edge} {
  lassign $box bx0 by0 bx1 by1
  lassign $::die_box dx0 dy0 dx1 dy1
  switch $edge {
    west  { return [expr {$bx0 == $dx0}] }
    east  { return [expr {$bx1 == $dx1}] }
    south { return [expr {$by0 == $dy0}] }
    north { return [expr {$by1 == $dy1}] }
  }
  return 0
}

set pin_boxes [dict create]
set listed [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict lappend pin_boxes [$layer getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$mterm getName]]
      }
    }
  }
}

set placed 0
foreach record $pin_order {
  lassign $record port edge layer position
  dict set listed $port 1
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    fault "pin $port of the pin order is missing"
    continue
  }
  set found ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer || ![touches $shape $edge]} {
        continue
      }
      lassign $shape bx0 by0 bx1 by1
      set centre [expr {$edge in {west east} ? ($by0 + $by1) / 2.0 / $dbu : ($bx0 + $bx1) / 2.0 / $dbu}]
      lappend found $centre
    }
  }
  if {[llength $found] == 0} {
    fault "pin $port has no shape on $layer at the $edge edge"
  } elseif {[lsearch -exact [lmap centre $found {expr {abs($centre - $position) <= 0.0005}}] 1] < 0} {
    fault [format "pin %s at %.3f um on the %s edge, the pin order gives %s" $port [lindex $found 0] $edge $position]
  } else {
    incr placed
  }
}

foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach edge {west east} {
      set ends 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_layer &&
              [touches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $edge]} {
            incr ends
          }
        }
      }
      if {$ends == 0} {
        fault "supply pin $name has no $supply_layer shape at the $edge edge"
      }
    }
  } elseif {![dict exists $listed $name]} {
    fault "pin $name is not in the pin order"
  }
}
puts "pins $placed of [llength $pin_order] on the edge, layer and position of the pin order"

# ----------------------------------------------------------------------------
# Obstructions over the block except at the pins
# ----------------------------------------------------------------------------
# Each signal layer is closed over the whole die but within one track pitch
# of a pin on that layer, and no obstruction covers a pin.
proc union_area {boxes} {
  set ys [list]
  foreach box $boxes {
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set low [lindex $ys $i]
    set high [lindex $ys [expr {$i + 1}]]
    set spans [list]
    foreach box $boxes {
      if {[lindex $box 1] <= $low && [lindex $box 3] >= $high} {
        lappend spans [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set covered 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$reach eq "" || $from > $reach} {
        incr covered [expr {$to - $from}]
        set reach $to
      } elseif {$to > $reach} {
        incr covered [expr {$to - $reach}]
        set reach $to
      }
    }
    set area [expr {$area + double($covered) * ($high - $low)}]
  }
  return $area
}

proc clip {box} {
  lassign $box bx0 by0 bx1 by1
  lassign $::die_box dx0 dy0 dx1 dy1
  return [list [expr {max($bx0, $dx0)}] [expr {max($by0, $dy0)}] [expr {min($bx1, $dx1)}] [expr {min($by1, $dy1)}]]
}

set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set die_area [expr {double([$master getWidth]) * [$master getHeight]}]
foreach layer_name $obstructed {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    finish FAIL "no layer $layer_name in $tech_lef"
  }
  set closed [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : [list]}]
  set pitch [expr {max([$layer getPitchX], [$layer getPitchY])}]
  set openings [list]
  set covered_pins 0
  if {[dict exists $pin_boxes $layer_name]} {
    foreach pin [dict get $pin_boxes $layer_name] {
      lassign $pin px0 py0 px1 py1 name
      lappend openings [clip [list [expr {$px0 - $pitch}] [expr {$py0 - $pitch}] \
                                   [expr {$px1 + $pitch}] [expr {$py1 + $pitch}]]]
      foreach box $closed {
        lassign $box ox0 oy0 ox1 oy1
        if {$ox0 < $px1 && $px0 < $ox1 && $oy0 < $py1 && $py0 < $oy1} {
          incr covered_pins
          if {$covered_pins <= 5} {
            puts "abstract obstruction on $layer_name covers pin $name"
          }
          break
        }
      }
    }
  }
  set closed_area [union_area [lmap box $closed {clip $box}]]
  set open_area [expr {($die_area - [union_area [concat [lmap box $closed {clip $box}] $openings]]) / $dbu / $dbu}]
  puts [format "obstruction %-5s %5.1f%% of the die closed, %d pins, %.3f um2 open away from them" \
          $layer_name [expr {100.0 * $closed_area / $die_area}] \
          [expr {[dict exists $pin_boxes $layer_name] ? [llength [dict get $pin_boxes $layer_name]] : 0}] $open_area]
  if {$open_area > 0.000001} {
    fault "obstruction on $layer_name leaves $open_area um2 open away from the pins"
  }
  if {$covered_pins > 0} {
    fault "obstruction on $layer_name covers $covered_pins pins"
  }
}

if {$failures > 0} {
  finish FAIL "$failures fault(s) in $lef_file"
}
finish PASS "size, [llength $pin_order] pins and the obstruction of [join $obstructed {, }] as required"
