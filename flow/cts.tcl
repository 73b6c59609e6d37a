# ============================================================================
# cts.tcl : clock trees, timing and hold repair in both modes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/repair.odb
load_modes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a
# site free on both sides.
set_placement_padding -masters $tie_master -left $place_padding -right $place_padding

# ----------------------------------------------------------------------------
# Vector clock trunk from the west port to the die centre
# ----------------------------------------------------------------------------
# The port net keeps only the first trunk buffer. The last one, at the centre,
# feeds a two-level H whose four ends, at the quadrant centres, drive every
# former load in their quadrant, and the tree is built and balanced from
# there. Left to itself, the tree builder copied the centre buffer eleven
# times over the die, on one 2.8 mm net that broke the slew limit.
set port [$block findBTerm $trunk_clock]
set port_net [$port getNet]
set loads [$port_net getITerms]
set port_box [[lindex [$port getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set length [expr {hypot($centre_x - $start_x, $centre_y - $start_y) / $dbu}]
set stages [expr {max(1, int(ceil($length / $trunk_spacing)))}]

set trunk_master [$db findMaster $trunk_buffer]
set driven $port_net
set trunk_nets [list]
set trunk_cells [list]
for {set i 1} {$i <= $stages} {incr i} {
  set x [expr {$start_x + ($centre_x - $start_x) * $i / $stages - [$trunk_master getWidth] / 2}]
  set y [expr {$start_y + ($centre_y - $start_y) * $i / $stages}]
  set buffer [odb::dbInst_create $block $trunk_master ${trunk_clock}_trunk_$i]
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block ${trunk_clock}_trunk_net_$i]
  $driven setSigType CLOCK
  [$buffer findITerm X] connect $driven
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend trunk_nets $driven
  lappend trunk_cells [$buffer getName]
}
set skip_nets [lmap net $trunk_nets {$net getName}]
set quadrant_nets [dict create]
foreach side_x {-1 1} {
  set x [expr {int($centre_x + $side_x * [$die dx] / 4)}]
  set half [odb::dbInst_create $block $trunk_master ${trunk_clock}_half_$side_x]
  [$half findITerm A] connect $driven
  set half_net [odb::dbNet_create $block ${trunk_clock}_half_net_$side_x]
  $half_net setSigType CLOCK
  [$half findITerm X] connect $half_net
  $half setLocation $x [expr {int($centre_y)}]
  $half setPlacementStatus PLACED
  lappend skip_nets [$half_net getName]
  lappend trunk_cells [$half getName]

  foreach side_y {-1 1} {
    set quadrant [odb::dbInst_create $block $trunk_master ${trunk_clock}_quadrant_${side_x}_$side_y]
    [$quadrant findITerm A] connect $half_net
    set quadrant_net [odb::dbNet_create $block ${trunk_clock}_quadrant_net_${side_x}_$side_y]
    $quadrant_net setSigType CLOCK
    [$quadrant findITerm X] connect $quadrant_net
    $quadrant setLocation $x [expr {int($centre_y + $side_y * [$die dy] / 4)}]
    $quadrant setPlacementStatus PLACED
    dict set quadrant_nets [list $side_x $side_y] $quadrant_net
    lappend trunk_cells [$quadrant getName]
  }
}
foreach iterm $loads {
  set box [[$iterm getInst] getBBox]
  set side_x [expr {[$box xMin] + [$box xMax] < 2 * $centre_x ? -1 : 1}]
  set side_y [expr {[$box yMin] + [$box yMax] < 2 * $centre_y ? -1 : 1}]
  $iterm disconnect
  $iterm connect [dict get $quadrant_nets [list $side_x $side_y]]
}
global_connect
detailed_placement
set_cts_config -skip_nets $skip_nets
puts [format "cts trunk %s: %d buffers over %.0f um, then 6 in the H" $trunk_clock $stages $length]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Clock buffers come from the restricted list, and the skew bound covers the
# routing reserve as well as the tree. Tree nets are cut every 300 um, since
# the routed upper levels of run 15 carried 0.4 pF each and their detours
# took the clk_vec skew from 0.33 to 1.69 ns. Without that cut the skew at
# global route doubled. The sample and fabric trees are not padded by the
# builder, which overshot clk_vec by 0.4 ns; their root delay below does it.
build_clock_trees $clock_root $clock_buffers $clock_max_skew $clock_max_slew $tree_spacing

foreach name $trunk_cells {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL" || [[$buffer findITerm X] getNet] eq "NULL"} {
    error "cts: the tree builder took out $name"
  }
}
puts "cts trunk and H of $trunk_clock kept: [llength $trunk_cells] buffers"

# ----------------------------------------------------------------------------
# Root delay of the sample and fabric trees
# ----------------------------------------------------------------------------
# In shift mode one tester clock drives all three clock ports, so every path
# between domains is timed for hold there. Buffers at the roots of clk_smp and
# clk_ahb bring their mean insertion up to that of clk_vec, whose trunk makes
# it the longest, in place of hold buffers on thousands of those paths.
# Functional timing between domains ignores clock latency, and port budgets
# follow each tree's own mean arrival, so the functional mode is unchanged.
reload_modes
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

set balance_master [$db findMaster $balance_buffer]
set times [clock_arrivals $clock_gate_pattern func_*]
set target [mean_arrival $times $trunk_clock func_slow]
foreach clock $balanced_clocks {
  set port_net [[$block findBTerm $clock] getNet]
  set root [lindex [$port_net getITerms] 0]
  set root_box [[$root getInst] getBBox]
  set mean [mean_arrival $times $clock func_slow]
  set start $mean
  set step 0.0
  set stages 0
  while {$stages < $balance_limit && $mean + $step / 2 < $target} {
    incr stages
    set buffer [odb::dbInst_create $block $balance_master ${clock}_balance_$stages]
    set driven [odb::dbNet_create $block ${clock}_balance_net_$stages]
    $driven setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $driven
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $driven
    $buffer setLocation [$root_box xMin] [$root_box yMin]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set times [clock_arrivals $clock_gate_pattern func_*]
    set previous $mean
    set mean [mean_arrival $times $clock func_slow]
    set step [expr {$mean - $previous}]
  }
  puts [format "cts balance %s: %d buffers, mean insertion %.3f to %.3f ns against %.3f ns of %s" \
    $clock $stages $start $mean $target $trunk_clock]
}
global_connect
detailed_placement

# The tree stays as built from here on. Setup repair otherwise clones and
# resizes clock buffers near missed paths, which loaded the trunk and took
# the routed skew of clk_vec from 0.15 to 0.92 ns in run 12.
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts tree kept as built: $kept drivers of clock nets"

# ----------------------------------------------------------------------------
# Timing and hold repair behind the tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_scenes cts_tree

repair_limits $slew_margin $cap_margin
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_scenes cts
report_clock_figures cts
set report_file $results/cts_clock.rpt
report_clock_skew -digits 3 > $report_file
report_clock_skew -hold -digits 3 >> $report_file
report_clock_latency -digits 3 >> $report_file
exec cat $report_file >@ stdout

set report_file $results/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report_file
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts
