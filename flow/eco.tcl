# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/route.odb
load_tree_modes

set_placement_padding -masters $tie_master -left $place_padding -right $place_padding
set_layers

load_extracted eco_start
report_scenes eco_start

# ----------------------------------------------------------------------------
# Timing, slew and load repair
# ----------------------------------------------------------------------------
# Each round repairs on the slow extraction, routes the nets it touched and
# extracts again. A round that loses is taken back.
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $rc_max_rules $slew_margin $cap_margin

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Rerouted nets can break antenna rules again, so diodes go in wherever a net
# comes within the margin of its limit.
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::diode_master} {
      incr count
    }
  }
  return $count
}
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  set before [diode_count]
  repair_antennas $diode_master -ratio_margin $eco_antenna_margin
  set added [expr {[diode_count] - $before}]
  puts "eco antenna round $round: $added diodes"
  if {$added == 0} {
    break
  }
  check_placement -verbose
  detailed_route -output_drc $results/eco_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $results/eco_drc.rpt
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $results/eco_antenna.rpt]
set wiring_faults [wiring_faults]
load_extracted eco
report_scenes eco
report_clock_figures eco

set report [open $results/eco.rpt w]
foreach {name value} [list \
    router_violations $violations \
    antenna_violations $antennas \
    wiring_faults $wiring_faults] {
  puts $report [format "%-20s %s" $name $value]
  puts [format "eco %-20s %s" $name $value]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage eco
