# ============================================================================
# route.tcl : global route, antenna repair and detailed route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/cts.odb
load_tree_modes

set_placement_padding -masters $tie_master -left $place_padding -right $place_padding

# ----------------------------------------------------------------------------
# Global route on met1 to met4
# ----------------------------------------------------------------------------
set_layers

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
report_clock_figures route_global

# The gate to detailed routing reads timing here, ahead of the antenna
# repair. Its repeaters leave some nets over the slew limit until the repair
# on the routed layout: in run 17 one such net, 0.47 pF behind an inv_8, read
# -0.565 ns of setup where the routes before gave +0.047 ns.
#
# The router's timer reads output ports 0.10 to 0.36 ns worse than OpenROAD
# and the sign-off (tools/README.rst), so a setup miss at an output port is
# held to a floor lower by that much, and the rest to the floor itself.
proc worst_apart {scene side} {
  set internal ""
  set outputs ""
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max 0.0] {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet $endpoint]] > 0} {
      set outputs [expr {$outputs eq "" ? $slack : min($outputs, $slack)}]
    } else {
      set internal [expr {$internal eq "" ? $slack : min($internal, $slack)}]
    }
  }
  return [list $internal $outputs]
}

set gate_slack [dict create]
set gate_apart [dict create]
foreach {scene side} {func_slow max shift_slow max func_fast min shift_fast min} {
  dict set gate_slack $scene [scene_slack $scene $side]
  if {$side eq "max" && [dict get $gate_slack $scene] < $route_setup_floor} {
    dict set gate_apart $scene [worst_apart $scene $side]
  }
}
set report_file $results/route_global_paths.rpt
report_checks -scenes func_slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -scenes func_fast -path_delay min -group_path_count 5 -digits 3 >> $report_file

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes and repeaters go in ahead of the timing repair, which then sees them.
# The margin keeps the ratios clear of the limit, since detailed routing
# changes the layers that each net ends on.
repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The routes that a round changes are made at its end, and can read slower
# than the repair took them to be, so a round that leaves setup short is
# followed by another. A round that loses setup slack is taken back.
proc setup_standing {} {
  return [list [expr {min([scene_slack func_slow max], [scene_slack shift_slow max])}] \
               [expr {[scene_tns func_slow max] + [scene_tns shift_slow max]}]]
}
estimate_parasitics -global_routing
lassign [setup_standing] worst total
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  trial_begin
  global_route -start_incremental
  repair_limits $slew_margin $cap_margin
  repair_timing -setup -setup_margin $tree_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  if {[catch {global_route -end_incremental} message]} {
    trial_end 0
    puts "route: round $round left the routes too crowded and is taken back: $message"
    break
  }
  check_placement -verbose
  estimate_parasitics -global_routing

  lassign [setup_standing] round_worst round_total
  if {$round_worst < $worst || $round_total < $total} {
    trial_end 0
    puts [format "route: round %d took setup to %.3f ns (%.1f), back to %.3f ns (%.1f)" \
      $round $round_worst $round_total $worst $total]
    break
  }
  trial_end 1
  set worst $round_worst
  set total $round_total
  report_scenes route_repaired_$round
  if {$worst >= 0.0} {
    break
  }
}
estimate_parasitics -global_routing
report_scenes route_repaired
puts "route antenna violations on global routes: [check_antennas]"

# ----------------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------------
# A miss beyond the floor stops the stage unless the pending list names its
# slack item, as the check after the final stage reads it.
source [file join [file dirname [info script]] .. scripts pending.tcl]
set pending [read_pending [expr {[info exists ::env(PNR_PENDING)] ? $::env(PNR_PENDING) : ""}]]

set misses [list]
foreach {scene side check floor} [list \
    func_slow  max setup/func/ss_100C_1v60  $route_setup_floor \
    shift_slow max setup/shift/ss_100C_1v60 $route_setup_floor \
    func_fast  min hold/func/ff_n40C_1v95   $route_hold_floor \
    shift_fast min hold/shift/ff_n40C_1v95  $route_hold_floor] {
  set worst [dict get $gate_slack $scene]
  if {$worst >= $floor} {
    continue
  }
  if {$side eq "max"} {
    lassign [dict get $gate_apart $scene] internal outputs
    puts [format "route: %s on global routes, registers and macros %s ns, output ports %s ns" $check \
      [expr {$internal eq "" ? "met" : [format %.3f $internal]}] [expr {$outputs eq "" ? "met" : [format %.3f $outputs]}]]
    if {($internal eq "" || $internal >= $floor) && ($outputs eq "" || $outputs >= $floor - $route_output_pessimism)} {
      continue
    }
  }
  if {[pending_match $pending tonale_mss:slack:$check] ne ""} {
    puts "route: $check [format %.3f $worst] ns is beyond the floor but pending"
  } else {
    lappend misses "$check [format %.3f $worst] ns"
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
set wiring_faults [wiring_faults]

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
