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

# The tree moves register clock pins onto its nets, and a pin of an instance
# that may not be touched stops it, so the spare flops are released here and
# kept again once the tree stands.
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
  }
}

# ----------------------------------------------------------------------------
# Distribution to the regions
# ----------------------------------------------------------------------------
# Registers lie in the band between the SRAM rows and in the gaps between the
# macro columns. Every clock runs from its port to the die centre, and from
# there along the band to taps at each inner gap, for the band around it and
# for each of the two gap strips. A tap drives the region roots of its part,
# and the tree builder builds the tree below each root. The clock gates of a
# part get roots and a tap of their own, since as leaves of the register tree
# they put their registers two levels deeper than the free ones, and their
# roots on the register tap took its slew to the limit.
set columns [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    if {[$box yMax] < [$die yMax] / 2} {
      set band_low [expr {max([info exists band_low] ? $band_low : 0, [$box yMax])}]
    } else {
      set band_high [expr {min([info exists band_high] ? $band_high : [$die yMax], [$box yMin])}]
    }
  }
}
set columns [lsort -unique -integer -index 0 $columns]
set taps [list]
for {set i 1} {$i < [llength $columns]} {incr i} {
  lappend taps [expr {([lindex $columns $i-1 1] + [lindex $columns $i 0]) / 2}]
}
set band_y [expr {($band_low + $band_high) / 2}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set distribution_master [$db findMaster $trunk_buffer]
set distribution_cells [list]
set skip_nets [list]

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Wire and pin load of a clock net, estimated from its pins' box
proc clock_load {net} {
  set box [$net getTermBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set load [expr {([$box dx] + [$box dy]) / double($dbu) * $::wire_cap}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sequential [[[$iterm getInst] getMaster] isSequential]
      set load [expr {$load + ($sequential ? $::register_pin_cap : $::pin_cap)}]
    }
  }
  return $load
}

# Cells whose inputs a net drives
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
}

# A net takes over the loads of a buffer that it drives, and the buffer goes
proc take_over {net buffer} {
  set buffer_net [[$buffer findITerm X] getNet]
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
}

proc place_clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::distribution_master $name]
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {int($x - [$::distribution_master getWidth] / 2)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::distribution_cells $name
  return $net
}

proc nearest_tap {x} {
  set best 0
  for {set i 1} {$i < [llength $::taps]} {incr i} {
    if {abs($x - [lindex $::taps $i]) < abs($x - [lindex $::taps $best])} {
      set best $i
    }
  }
  return $best
}

# A region with more registers than the settings allow is halved across its
# longer side until every piece fits, so that no region tree is a level
# deeper than the rest. The clock gates of a region are halved the same way
# until their root can drive them unbuffered, since the builder otherwise
# puts up to three levels above them.
proc split_region {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || [llength $sinks] <= $size && ($dx + $dy) / $::dbu <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_region [lrange $sorted 0 $half-1] $size $span] \
            [split_region [lrange $sorted $half end] $size $span]]
}

foreach clock $distributed_clocks {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

  # Sinks by tap and part
  set regions [dict create]
  foreach iterm [$port_net getITerms] {
    set box [$iterm getBBox]
    set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$sink_y > $band_high} {
      set part north
    } elseif {$sink_y < $band_low} {
      set part south
    } else {
      set part band
    }
    set group [expr {[string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
    dict lappend regions [list [nearest_tap $sink_x] $part $group] [list $iterm $sink_x $sink_y]
  }

  # Trunk to the centre, straight along the band or down a gap first
  set length [expr {(abs($centre_x - $x) + abs($band_y - $y)) / $dbu}]
  set stages [expr {max(1, int(ceil($length / $trunk_spacing)))}]
  set driven $port_net
  lappend skip_nets [$port_net getName]
  for {set i 1} {$i <= $stages} {incr i} {
    set share [expr {double($i - 1) / $stages}]
    if {abs($band_y - $y) > abs($centre_x - $x)} {
      set buffer_x $x
      set buffer_y [expr {$y + ($band_y - $y) * $share}]
    } else {
      set buffer_x [expr {$x + ($centre_x - $x) * $share}]
      set buffer_y $y
    }
    set driven [place_clock_buffer ${clock}_trunk_$i $driven $buffer_x $buffer_y]
    lappend skip_nets [$driven getName]
  }

  # Centre, taps and region roots
  set sides [dict create]
  dict for {key sinks} $regions {
    lassign $key tap part group
    set side [expr {[lindex $taps $tap] < $centre_x ? "west" : "east"}]
    if {![dict exists $sides $side]} {
      set side_net [place_clock_buffer ${clock}_centre_$side $driven $centre_x $band_y]
      dict set sides $side $side_net
      lappend skip_nets [$side_net getName]
    }
    set tap_name ${clock}_tap_${tap}_$part[expr {$group eq "gates" ? "_gates" : ""}]
    if {[set tap_buffer [$block findInst $tap_name]] eq "NULL"} {
      set tap_net [place_clock_buffer $tap_name [dict get $sides $side] [lindex $taps $tap] $band_y]
      lappend skip_nets [$tap_net getName]
    } else {
      set tap_net [[$tap_buffer findITerm X] getNet]
    }
    set root_name ${clock}_root_${tap}_$part[expr {$group eq "gates" ? "_gates" : ""}]
    if {$group eq "gates"} {
      set pieces [split_region $sinks $region_gates $gate_span]
    } else {
      set pieces [split_region $sinks $region_sinks inf]
    }
    set number 0
    foreach piece $pieces {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $piece {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set count [llength $piece]
      if {[llength $pieces] > 1} {
        set name ${root_name}_$number
      } else {
        set name $root_name
      }
      set root_net [place_clock_buffer $name $tap_net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      foreach sink $piece {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $root_net
      }
      if {$group eq "gates"} {
        lappend skip_nets [$root_net getName]
      }
      puts [format "cts %s region %d %-5s %-9s: %5d sinks, root %s at %.0f %.0f um" $clock $tap $part $group \
        $count $name [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
      incr number
    }
  }
  puts [format "cts %s trunk: %d buffers over %.0f um" $clock $stages $length]
}
global_connect
detailed_placement
set_cts_config -skip_nets $skip_nets
set trunk_cells $distribution_cells

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
build_clock_trees $clock_root $clock_buffers $clock_max_skew $clock_max_slew $tree_spacing

foreach name $trunk_cells {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL" || [[$buffer findITerm X] getNet] eq "NULL"} {
    error "cts: the tree builder took out $name"
  }
}
puts "cts distribution kept: [llength $trunk_cells] buffers"

# The builder starts each tree with a buffer of its own beside the region
# root, so a root drives that one buffer 20 to 150 um away, a stage that
# buys nothing. The root takes over its loads and the buffer goes.
set collapsed 0
foreach name $trunk_cells {
  if {![string match *_root_* $name]} {
    continue
  }
  set root_net [[[$block findInst $name] findITerm X] getNet]
  set first [net_loads $root_net]
  if {[llength $first] != 1 || [lsearch -exact $clock_buffers [[[lindex $first 0] getMaster] getName]] < 0} {
    continue
  }
  take_over $root_net [lindex $first 0]
  incr collapsed
}
puts "cts region roots that took over the builder's first buffer: $collapsed"

# Below a clock gate the builder puts two levels of buffers, even for the
# ten or so registers that most gates have, and the gated registers end half
# a nanosecond after the free ones. Where the load is small, the gate takes
# the strongest size of its kind, drives its registers itself, and those
# buffers go.
set direct_gates 0
set buffered_gates 0
set shortened_gates 0
set far_gates [list]
set gates [lmap inst [$block getInsts] {expr {[string match $clock_gate_pattern [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach inst $gates {
  set gate_net [[$inst findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} {
    continue
  }
  set buffers [list]
  set registers [list]
  set nets [list $gate_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[lsearch -exact $clock_buffers [[$load getMaster] getName]] >= 0} {
        lappend buffers $load
        lappend nets [[$load findITerm X] getNet]
      } else {
        lappend registers $iterm
      }
    }
  }
  set strongest [regsub {_[0-9]+$} [[$inst getMaster] getName] _4]
  if {[llength $buffers] == 0 || [llength $registers] > $gate_direct_registers
      || [$db findMaster $strongest] eq "NULL" || [dict exists $dont_use $strongest]} {
    continue
  }
  set blocks [lmap iterm $registers {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {[llength $blocks] > 0} {
    continue
  }
  set x_low [[$inst getBBox] xMin]
  set x_high [[$inst getBBox] xMax]
  set y_low [[$inst getBBox] yMin]
  set y_high [[$inst getBBox] yMax]
  foreach iterm $registers {
    set register_box [[$iterm getInst] getBBox]
    set x_low [expr {min($x_low, [$register_box xMin])}]
    set x_high [expr {max($x_high, [$register_box xMax])}]
    set y_low [expr {min($y_low, [$register_box yMin])}]
    set y_high [expr {max($y_high, [$register_box yMax])}]
  }
  set load [expr {($x_high - $x_low + $y_high - $y_low) / double($dbu) * $wire_cap
                  + [llength $registers] * $register_pin_cap}]
  # Over the gate's own load limit, the first buffer below it stays and
  # drives them all, where one clkbuf_16 can.
  set kept ""
  if {$load > $gate_direct_load} {
    set first [net_loads $gate_net]
    if {$load > $gate_buffer_load || [llength $first] != 1 || [lsearch -exact $buffers [lindex $first 0]] < 0} {
      lappend far_gates $inst
      continue
    }
    set kept [lindex $first 0]
    $kept swapMaster [$db findMaster $clock_root]
  }
  $inst swapMaster [$db findMaster $strongest]
  set driven [expr {$kept eq "" ? $gate_net : [[$kept findITerm X] getNet]}]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $driven
  }
  foreach buffer $buffers {
    if {$buffer eq $kept} {
      continue
    }
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  incr [expr {$kept eq "" ? "direct_gates" : "buffered_gates"}]
}

# A gate whose registers lie too far apart for one buffer takes over its
# first buffer where that only feeds further buffers.
foreach inst $far_gates {
  set gate_net [[$inst findITerm GCLK] getNet]
  set first [net_loads $gate_net]
  if {[llength $first] != 1 || [lsearch -exact $clock_buffers [[[lindex $first 0] getMaster] getName]] < 0} {
    continue
  }
  set first_net [[[lindex $first 0] findITerm X] getNet]
  set below [net_loads $first_net]
  set below_buffers [lmap load $below {expr {[lsearch -exact $clock_buffers [[$load getMaster] getName]] >= 0 ? $load : [continue]}}]
  if {[llength $below_buffers] != [llength $below] || [clock_load $first_net] > $gate_direct_load} {
    continue
  }
  $inst swapMaster [$db findMaster [regsub {_[0-9]+$} [[$inst getMaster] getName] _4]]
  take_over $gate_net [lindex $first 0]
  incr shortened_gates
}
puts "cts clock gates that drive their registers directly: $direct_gates, through one buffer: $buffered_gates,\
  a level nearer: $shortened_gates"

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The builder balances each region's tree on its own, and the regions differ
# in size. Delay cells ahead of the early branches bring their mean arrival
# to a common target over all three clocks, since in shift mode one tester
# clock drives all three ports and every path between domains is timed for
# hold there.
reload_modes
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

proc branch_pins {head} {
  set pins [list]
  set nets [list [clock_output $head]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [clock_output $inst]
      if {$output ne "" && (![$master isSequential] || [string match $::clock_gate_pattern [$master getName]])} {
        lappend nets $output
      } elseif {![$master isBlock]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# A branch starts at each load of a region root: a buffer or a clock gate
# heads the tree below it, and the registers that the root drives directly
# form one branch of their own. A branch with more registers than the
# settings allow is split the same way at its head, since delay ahead of it
# would move registers that lie early and late alike. A delay cell goes
# ahead of the clock inputs that a branch names.
set branches [dict create]
set branch_inputs [dict create]
proc add_branches {driver} {
  set direct [list]
  foreach iterm [[clock_output $driver] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[clock_output $inst] ne "" && (![$master isSequential] || [string match $::clock_gate_pattern [$master getName]])} {
      set pins [branch_pins $inst]
      if {[llength $pins] > $::branch_registers && ![string match $::clock_gate_pattern [$master getName]]} {
        add_branches $inst
      } else {
        dict set ::branches [$inst getName] $pins
        dict set ::branch_inputs [$inst getName] [list $iterm]
      }
    } elseif {![$master isBlock]} {
      lappend direct $iterm
    }
  }
  if {[llength $direct] > 0} {
    set name [$driver getName]/direct
    dict set ::branches $name [lmap iterm $direct {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set ::branch_inputs $name $direct
  }
}
foreach name $distribution_cells {
  if {[string match *_root_* $name]} {
    add_branches [$block findInst $name]
  }
}
set delay_masters [lmap name $branch_delay_cells {$db findMaster $name}]
set delay_count 0

for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [pin_arrivals func_slow]
  set means [dict create]
  set weighted [list]
  dict for {name pins} $branches {
    set values [lmap pin $pins {expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]}}]
    if {[llength $values] > 0} {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set means $name $mean
      lappend weighted [list $mean [llength $values]]
    }
  }

  # The target stays where the first round puts it, the latest branch's
  # mean less the tolerance, since no branch can be made earlier.
  if {$round == 1} {
    set target [expr {[tcl::mathfunc::max {*}[lmap item $weighted {lindex $item 0}]] - $balance_tolerance}]
  }

  set added 0
  dict for {name mean} $means {
    set missing [expr {$target - $mean}]

    set chosen ""
    set error $balance_tolerance
    foreach master $delay_masters step $branch_delay_steps {
      if {abs($missing - $step) < $error || $missing > $step && $step == [lindex $branch_delay_steps 0]} {
        set chosen $master
        set error [expr {abs($missing - $step)}]
      }
    }
    set head [$block findInst $name]
    if {$chosen eq ""} {
      # A weaker head buffer gives the finer steps, where its load keeps the
      # slew.
      if {$head eq "NULL" || [clock_output $head] eq ""} {
        continue
      }
      set current [[$head getMaster] getName]
      set smaller [expr {[dict exists $weaker $current] ? [dict get $weaker $current] : ""}]
      if {$missing > $balance_tolerance / 3 && $smaller ne "" && [clock_load [clock_output $head]] < $weaker_load} {
        $head swapMaster [$db findMaster $smaller]
        incr added
      }
      continue
    }
    set inputs [dict get $branch_inputs $name]
    set feed [[lindex $inputs 0] getNet]
    incr delay_count
    set cell [odb::dbInst_create $block $chosen clock_delay_$delay_count]
    set net [odb::dbNet_create $block clock_delay_net_$delay_count]
    $net setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $net
    foreach input $inputs {
      $input disconnect
      $input connect $net
    }
    set box [[[lindex $inputs 0] getInst] getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    lappend distribution_cells [$cell getName]
    incr added
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  puts [format "cts balance round %d: %d branches, target %.3f ns, means spread over %.3f ns, %d delay cells added" \
    $round [dict size $means] $target $spread $added]
  if {$added == 0} {
    break
  }
  detailed_placement
}
foreach name [lsort -dictionary [dict keys $means]] {
  puts [format "cts branch %-40s registers %5d mean %.3f ns" $name [llength [dict get $branches $name]] [dict get $means $name]]
}

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------
# Inside a branch the builder leaves its leaf buffers apart by up to 0.2 ns.
# Each leaf buffer takes the size of the clock buffer list whose delay, by a
# linear fit of the slow Liberty to its estimated load, brings the mean
# arrival of its registers closest to the target, where its slew stays within
# the tree's limit.
proc leaf_buffers {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::clock_buffers [$master getName]] < 0 || [lsearch -exact $::distribution_cells [$inst getName]] >= 0} {
      continue
    }
    set net [clock_output $inst]
    if {$net eq ""} {
      continue
    }
    set pins [list]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [[$load getMaster] isSequential]
          && ![string match $::clock_gate_pattern [[$load getMaster] getName]]} {
        lappend pins [$load getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $pins] > 0} {
      dict set leaves [$inst getName] $pins
    }
  }
  return $leaves
}

set leaves [leaf_buffers]
for {set round 1} {$round <= $leaf_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [pin_arrivals func_slow]
  set resized 0
  set worst 0.0
  dict for {name pins} $leaves {
    set values [lmap pin $pins {expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]}}]
    if {[llength $values] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst [expr {max($worst, abs($mean - $target))}]
    if {abs($mean - $target) < $leaf_tolerance} {
      continue
    }
    set inst [$block findInst $name]
    set load [clock_load [clock_output $inst]]
    lassign [dict get $leaf_models [[$inst getMaster] getName]] d0 kd
    set now [expr {$d0 + $kd * $load}]
    set best [[$inst getMaster] getName]
    set error [expr {abs($mean - $target)}]
    dict for {master model} $leaf_models {
      lassign $model d0 kd s0 ks
      set estimate [expr {$mean - $now + $d0 + $kd * $load}]
      if {$s0 + $ks * $load <= $leaf_max_slew && abs($estimate - $target) < $error - 0.01} {
        set best $master
        set error [expr {abs($estimate - $target)}]
      }
    }
    if {$best ne [[$inst getMaster] getName]} {
      $inst swapMaster [$db findMaster $best]
      incr resized
    }
  }
  puts [format "cts leaf round %d: %d leaf buffers, farthest leaf mean %.3f ns from the target, %d resized" \
    $round [dict size $leaves] $worst $resized]
  if {$resized == 0} {
    break
  }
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

# Spare flops keep their size from here on, like the other spares.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts spare flops kept: $spare_flops"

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
