# ============================================================================
# pins.tcl : ports placed by edge, clear of the macros
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Ports by edge
# ----------------------------------------------------------------------------
set unplaced [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  dict set unplaced [$bterm getName] 1
}
foreach {edge patterns} $pin_edges {
  set names [list]
  foreach name [dict keys $unplaced] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        dict unset unplaced $name
        break
      }
    }
  }
  if {[llength $names] > 0} {
    set_io_pin_constraint -pin_names $names -region $edge:*
    puts "pins $edge [llength $names]"
  }
}
if {[dict size $unplaced] > 0} {
  error "ports with no edge: [dict keys $unplaced]"
}

# ----------------------------------------------------------------------------
# Edge stretches behind macros
# ----------------------------------------------------------------------------
# A pin in front of a macro would have to run round it, so the stretch of
# edge that a nearby macro covers is closed to pins.
set reach [expr {round($pin_macro_reach * $dbu)}]
set halo $macro_halo
set excludes [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - $halo}]
  set x1 [expr {double([$box xMax]) / $dbu + $halo}]
  set y0 [expr {double([$box yMin]) / $dbu - $halo}]
  set y1 [expr {double([$box yMax]) / $dbu + $halo}]
  if {[$box xMin] - [$die xMin] < $reach} { lappend excludes -exclude left:$y0-$y1 }
  if {[$die xMax] - [$box xMax] < $reach} { lappend excludes -exclude right:$y0-$y1 }
  if {[$box yMin] - [$die yMin] < $reach} { lappend excludes -exclude bottom:$x0-$x1 }
  if {[$die yMax] - [$box yMax] < $reach} { lappend excludes -exclude top:$x0-$x1 }
}
puts "pins closed stretches [expr {[llength $excludes] / 2}]"

place_pins -hor_layers $pin_layer_we -ver_layers $pin_layer_ns \
  -corner_avoidance $pin_corner_keep -min_distance $pin_spacing -min_distance_in_tracks \
  {*}$excludes

save_stage pins
