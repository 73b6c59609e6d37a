# ============================================================================
# route.tcl : global route, antenna repair and detailed route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/cts.odb
load_modes
reload_modes
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

set_placement_padding -masters $tie_master -left $place_padding -right $place_padding

# ----------------------------------------------------------------------------
# Global route on met1 to met4
# ----------------------------------------------------------------------------
# met5 carries the grid alone. Lower layers lose more capacity, since pin
# access and the rails crowd them first.
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

proc global_route_or_stop {args} {
  if {[catch {global_route -congestion_report_file $::results/route_congestion.rpt {*}$args} message]} {
    puts "route: global route left overflow, so detailed routing is not started"
    puts "route: $message"
    puts "route: crowded places in $::results/route_congestion.rpt"
    exit 1
  }
}
global_route_or_stop -guide_file $results/route.guide

estimate_parasitics -global_routing
report_scenes route_global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The margin keeps the ratios clear of the limit, since detailed routing
# changes the layers that each net ends on.
repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement -verbose

estimate_parasitics -global_routing
report_scenes route_repaired

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------
set misses [list]
foreach scene {func_slow shift_slow} {
  set worst [scene_slack $scene max]
  if {$worst < $route_setup_floor} {
    lappend misses "setup $scene [format %.3f $worst] ns"
  }
}
foreach scene {func_fast shift_fast} {
  set worst [scene_slack $scene min]
  if {$worst < $route_hold_floor} {
    lappend misses "hold $scene [format %.3f $worst] ns"
  }
}
if {[llength $misses] > 0} {
  puts "route: timing on global routes is too far off for detailed routing: [join $misses {, }]"
  save_stage route_global
  exit 1
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $results/route_antenna.rpt]
set wiring_faults [check_wiring]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
load_extracted route
report_scenes route

set block [ord::get_db_block]
set length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr length [$wire getLength]
  }
}
set report [open $results/route.rpt w]
foreach {name value} [list \
    router_violations $violations \
    antenna_violations $antennas \
    wiring_faults $wiring_faults \
    wire_length_um [expr {$length / [$block getDbUnitsPerMicron]}]] {
  puts $report [format "%-20s %s" $name $value]
  puts [format "route %-20s %s" $name $value]
}
close $report

save_stage route
