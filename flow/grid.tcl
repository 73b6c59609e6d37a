# ============================================================================
# grid.tcl : power grid and block supply pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/taps.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Met5 straps along the sides of turned macros
# ----------------------------------------------------------------------------
# A turned macro has its met4 ring sides along the met5 direction, so each
# side gets a met5 strap of its own on top of it, taken from the pins.
set core [$block getCoreArea]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [$sram getWidth]
set side_straps [list]
set row_bottoms [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] in {R90 MXR90 MYR90 R270}} {
    dict set row_bottoms [[$inst getBBox] yMin] 1
  }
}
foreach mterm [$sram getMTerms] {
  switch [$mterm getSigType] {
    POWER   { set net_name $power_net }
    GROUND  { set net_name $ground_net }
    default { continue }
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "met4" || [$box getDY] < [$box getDX]} {
        continue
      }
      foreach bottom [dict keys $row_bottoms] {
        foreach centre [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                             [expr {$sram_width - ([$box xMin] + [$box xMax]) / 2}]] {
          set strap [list $net_name [expr {$bottom + $centre}] [$box getDX]]
          if {$strap ni $side_straps} {
            lappend side_straps $strap
          }
        }
      }
    }
  }
}

# The regular met5 straps are shifted clear of the side straps, keeping the
# spacing rule between them.
set met5_layer [[ord::get_db_tech] findLayer met5]
set spacing [$met5_layer getSpacing]
set width [expr {round($met5_width * $dbu)}]
set half_pitch [expr {round($met5_pitch * $dbu / 2)}]
set best_offset ""
set best_clearance -1
for {set offset 0} {$offset < $half_pitch} {incr offset 50} {
  set clearance $half_pitch
  foreach strap $side_straps {
    lassign $strap net_name centre strap_width
    set distance [expr {($centre - [$core yMin] - $offset) % $half_pitch}]
    set distance [expr {min($distance, $half_pitch - $distance)}]
    set gap [expr {$distance - ($width + $strap_width) / 2 - $spacing}]
    set clearance [expr {min($clearance, $gap)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
if {$best_clearance < 0} {
  error "no offset keeps the met5 straps clear of the macro side straps"
}
if {[llength $side_straps] > 0} {
  set met5_offset [expr {double($best_offset) / $dbu}]
}
puts "grid met5 offset [format %.2f $met5_offset] um, side straps [llength $side_straps]"

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
  -extend_to_boundary
# Each macro side holds a ground and a power bar next to each other, so the
# side straps go in as pairs, each pair one set of the grid's two nets.
set side_straps [lsort -integer -index 1 $side_straps]
for {set i 0} {$i < [llength $side_straps]} {incr i 2} {
  lassign [lindex $side_straps $i] first_net first_centre strap_width
  lassign [lindex $side_straps [expr {$i + 1}]] second_net second_centre
  if {$second_net eq "" || $second_net eq $first_net} {
    error "macro side straps at [expr {$first_centre / $dbu}] um do not pair up"
  }
  add_pdn_stripe -grid core -layer met5 -number_of_straps 1 \
    -starts_with [expr {$first_net eq $power_net ? "POWER" : "GROUND"}] \
    -width [expr {double($strap_width) / $dbu}] \
    -spacing [expr {double($second_centre - $first_centre - $strap_width) / $dbu}] \
    -offset [expr {double($first_centre - [$core yMin]) / $dbu}] \
    -pitch [expr {double([$core dy]) / $dbu}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM rings, joined where met5 meets their met4 sides
# ----------------------------------------------------------------------------
set orients [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    dict set orients [$inst getOrient] 1
  }
}
define_pdn_grid -name sram -macro -cells $sram_master -orient [dict keys $orients] \
  -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Supply pins at the west and east ends of the met5 straps
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set size [expr {round($supply_pin_size * $dbu)}]
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      foreach {edge x0 x1} [list \
          west [$die xMin] [expr {[$die xMin] + $size}] \
          east [expr {[$die xMax] - $size}] [$die xMax]] {
        if {[$wire xMin] > $x0 || [$wire xMax] < $x1} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x0 [$wire yMin] $x1 [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "grid $net_name supply pins $count"
}

save_stage grid
