# ============================================================================
# repair.tcl : port buffers, scan enable, design and setup repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/place_timing.odb
load_timing
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# Scan enable distribution, built by region from the south port
# ----------------------------------------------------------------------------
# The buffers that the stitch stage and timing-driven placement put on the
# net are taken out, and its loads are split by halves of their bounding box
# until each group fits one leaf buffer. Each level above is split the same
# way, and a root buffer beside the port drives the top level.
set port_net [[$block findBTerm scan_en] getNet]
set loads [list]
set old_cells [list]
set pending_nets [list $port_net 0]
while {[llength $pending_nets] > 0} {
  lassign $pending_nets net inverted
  set pending_nets [lrange $pending_nets 2 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      if {$inverted} {
        error "repair: [$inst getName] takes scan_en inverted"
      }
      lappend loads $iterm
    } elseif {[regexp {__(clk)?(buf|inv)_} $master -> clock kind]} {
      lappend old_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending_nets [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]
        }
      }
    } else {
      error "repair: scan_en reaches [$inst getName] ($master) other than at a scan enable"
    }
  }
}
foreach inst $old_cells {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set net [$output getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $port_net
}
puts "repair scan enable: [llength $old_cells] placement buffers taken out"

proc place_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

proc split_by_region {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_by_region [lrange $items 0 [expr {$half - 1}]] $size] \
                 [split_by_region [lrange $items $half end] $size]]
}

set items [lmap iterm $loads {place_of $iterm}]
set level 0
set buffer_count 0
while {[llength $items] > $scan_root_loads} {
  set size   [expr {$level == 0 ? $scan_leaf_loads : $scan_root_loads}]
  set master [$db findMaster [expr {$level == 0 ? $scan_leaf_buffer : $scan_level_buffer}]]
  set next [list]
  foreach group [split_by_region $items $size] {
    set name scan_en_${level}_[llength $next]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input connect $port_net
    lappend next [place_of $input]
    incr buffer_count
  }
  set items $next
  incr level
}

set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [$db findMaster $scan_root_buffer] scan_en_root_buffer]
set root_net [odb::dbNet_create $block scan_en_root_net]
[$root findITerm X] connect $root_net
foreach item $items {
  set iterm [lindex $item 2]
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
set root_x [expr {max([$core xMin], min([$core xMax] - [[$root getMaster] getWidth], [$port_box xMin]))}]
$root setLocation $root_x [$core yMin]
$root setPlacementStatus PLACED
puts "repair scan enable: [llength $loads] loads, $buffer_count buffers in $level levels under the root"

# ----------------------------------------------------------------------------
# Buffers at ports that the buffering command leaves out
# ----------------------------------------------------------------------------
# Clock ports lead into their trees. Ports held by case analysis in the
# functional mode (scan_mode, scan_en, scan_in) switch in test, and scan_en
# has its root buffer by now, so the rest get one here.
set clock_ports [list]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match *buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set name port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${name}_buffer -net_name ${name}_net
  incr added
}
puts "repair port buffers added by query: $added"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair with the restricted cell list
# ----------------------------------------------------------------------------
# Both modes hold scan_en constant, and repair leaves constant nets alone, so
# the design rules are repaired once with scan_en free. The distribution is
# then kept as it stands, since later repairs see it as constant again.
unset_case_analysis [get_ports scan_en]
repair_limits $slew_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]

keep_scan_enable 1
puts "repair scan enable kept as built: [llength [scan_enable_nets]] nets"

repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a
# site free on both sides.
set_placement_padding -masters $tie_master -left $place_padding -right $place_padding
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_file $results/repair_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_file
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

unset_case_analysis [get_ports scan_en]
puts "repair scan enable with scan_en free:"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]

save_stage repair
