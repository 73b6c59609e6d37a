# ============================================================================
# pins.tcl : ports placed as the pin order file gives them
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts read_pin_order.tcl]
read_db $results/macros.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set order [read_pin_order $pin_order_file]
set faults [list]

# ----------------------------------------------------------------------------
# Ports against the file
# ----------------------------------------------------------------------------
set listed [dict create]
foreach record $order {
  dict set listed [lindex $record 0] 1
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    lappend faults "port [$bterm getName] is not in the pin order file"
  }
}
foreach port [dict keys $listed] {
  if {[$block findBTerm $port] eq "NULL"} {
    lappend faults "port $port of the pin order file is not in the design"
  }
}

# ----------------------------------------------------------------------------
# Edge stretches in front of macros
# ----------------------------------------------------------------------------
# A pin in front of a macro would have to run round it, so the stretch of
# edge that a nearby macro covers is closed to pins.
set reach [expr {round($pin_macro_reach * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set closed [dict create west {} east {} north {} south {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set across_x [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  set across_y [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
  if {[$box xMin] - [$die xMin] < $reach} { dict lappend closed west $across_y }
  if {[$die xMax] - [$box xMax] < $reach} { dict lappend closed east $across_y }
  if {[$box yMin] - [$die yMin] < $reach} { dict lappend closed south $across_x }
  if {[$die yMax] - [$box yMax] < $reach} { dict lappend closed north $across_x }
}

# ----------------------------------------------------------------------------
# Positions on the edge and the track grid
# ----------------------------------------------------------------------------
set keep [expr {round($pin_corner_keep * $dbu)}]
set previous [dict create]
set placements [list]
foreach record $order {
  lassign $record port edge layer position
  set along [expr {round($position * $dbu)}]
  set across [expr {$edge in {west east}}]
  set layer_object [$tech findLayer $layer]
  if {$layer_object eq "NULL" || ![dict exists $pin_sizes $layer]
      || [$layer_object getDirection] ne [expr {$across ? "HORIZONTAL" : "VERTICAL"}]} {
    lappend faults "$port: layer $layer does not run across the $edge edge or has no pin size"
    continue
  }

  set grid [$block findTrackGrid $layer_object]
  set tracks [expr {$across ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  if {[lsearch -exact -integer -sorted $tracks $along] < 0} {
    lappend faults "$port: $position um is off the $layer track grid"
  }
  set low  [expr {$across ? [$die yMin] : [$die xMin]}]
  set high [expr {$across ? [$die yMax] : [$die xMax]}]
  if {$along - $low < $keep || $high - $along < $keep} {
    lappend faults "$port: $position um is off the $edge edge or within $pin_corner_keep um of a corner"
  }
  foreach stretch [dict get $closed $edge] {
    lassign $stretch from to
    if {$along > $from && $along < $to} {
      lappend faults "$port: $position um is in front of a macro on the $edge edge"
    }
  }
  if {[dict exists $previous $edge] && $along - [dict get $previous $edge] < $pin_spacing * $pitch} {
    lappend faults "$port: $position um is closer than $pin_spacing tracks to the pin before"
  }
  dict set previous $edge $along

  lassign [dict get $pin_sizes $layer] width height
  switch -- $edge {
    west  { set location [list [expr {double([$die xMin]) / $dbu + $width / 2.0}] $position] }
    east  { set location [list [expr {double([$die xMax]) / $dbu - $width / 2.0}] $position] }
    south { set location [list $position [expr {double([$die yMin]) / $dbu + $height / 2.0}]] }
    north { set location [list $position [expr {double([$die yMax]) / $dbu - $height / 2.0}]] }
  }
  lappend placements $port $layer $location [list $width $height]
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "pins: $fault"
  }
  error "pins: [llength $faults] faults in $pin_order_file"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
foreach {port layer location size} $placements {
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
}
dict for {edge along} $previous {
  puts "pins $edge [llength [lsearch -all -index 1 $order $edge]]"
}

save_stage pins
