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
# Clock gates split by the groups of their registers
# ----------------------------------------------------------------------------
# Registers behind one gate can end on both sides of an SRAM, and the branch
# to the far side then arrives up to 0.7 ns after the mean (the capture
# buffer's read-data gate of channel 2 on the first layout with spare cells),
# which no balance ahead of the gate can mend. Where a gate's registers lie
# further apart than gate_split_span, they are split in two along their
# longer side, and the far half gets a copy of the gate beside it with the
# same clock, enable and test enable.
set split_gates 0
set split_span [expr {$gate_split_span * $dbu}]
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} {
    continue
  }
  set sinks [list]
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [$box xMin] [$box yMin]]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $split_span} {
    continue
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set largest_gap 0
  set cut 1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $largest_gap} {
      set largest_gap $gap
      set cut $i
    }
  }
  set gate_box [$inst getBBox]
  set gate_position [expr {$axis == 1 ? [$gate_box xMin] : [$gate_box yMin]}]
  set low [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]
  set near_low [expr {abs($gate_position - [lindex $low end $axis]) <= abs($gate_position - [lindex $high 0 $axis])}]
  set far [expr {$near_low ? $high : $low}]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set copy_net [odb::dbNet_create $block [$gate_net getName]_split]
  $copy_net setSigType [$gate_net getSigType]
  foreach pin {CLK GATE SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$copy findITerm $pin] connect $net
      $net setDoNotTouch $kept
    }
  }
  [$copy findITerm GCLK] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  incr split_gates
}
if {$split_gates > 0} {
  detailed_placement
}
puts "cts clock gates split by the groups of their registers: $split_gates"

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
set columns_low [lindex $columns 0 0]
set columns_high [lindex $columns end 1]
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

# Mean position of sinks given as {iterm x y}
proc sinks_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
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
    # The strips between the outer macro columns and the core edge have no
    # tap of their own, and the nearest tap lies across an SRAM. Their sinks
    # get a part of their own, whose root stands among them and whose tap
    # net reaches them along the band.
    if {$part ne "band" && ($sink_x < $columns_low || $sink_x > $columns_high)} {
      set part ${part}_outer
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

  # Centre, taps and region roots. The centre has a buffer for each tap
  # position, so that no centre net carries the taps of two positions: on
  # run 27 one centre buffer a side drove up to 15 taps over 850 um. A part's
  # roots are shared among tap buffers at the tap position so that no tap
  # net's box, tap included, spans more than tap_span; on run 27 single gate
  # taps of gap 3 reached roots at both ends of the die (about 1,400 um) and
  # read 0.515 and 0.564 ns at ss. Every root is then two buffers below the
  # centre, as before.
  set centres [dict create]
  dict for {key sinks} $regions {
    lassign $key tap part group
    if {![dict exists $centres $tap]} {
      set centre_net [place_clock_buffer ${clock}_centre_$tap $driven $centre_x $band_y]
      dict set centres $tap $centre_net
      lappend skip_nets [$centre_net getName]
    }
    set suffix [expr {$group eq "gates" ? "_gates" : ""}]
    if {$group eq "gates"} {
      set pieces [split_region $sinks $region_gates $gate_span]
    } else {
      set pieces [split_region $sinks $region_sinks inf]
    }
    set tap_x [lindex $taps $tap]
    set roots [list]
    foreach piece $pieces {
      lassign [sinks_centre $piece] root_x root_y
      lappend roots [list [expr {abs($root_x - $tap_x) + abs($root_y - $band_y)}] $root_x $root_y $piece]
    }
    # Nearest roots first, each to the first tap whose box stays within the
    # span, or to a new tap
    set boxes [list]
    set root_taps [list]
    foreach root [lsort -real -index 0 $roots] {
      lassign $root - root_x root_y
      set chosen -1
      for {set i 0} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes $i] x0 y0 x1 y1
        set x0 [expr {min($x0, $root_x)}]
        set x1 [expr {max($x1, $root_x)}]
        set y0 [expr {min($y0, $root_y)}]
        set y1 [expr {max($y1, $root_y)}]
        if {($x1 - $x0 + $y1 - $y0) / $dbu <= $tap_span} {
          lset boxes $i [list $x0 $y0 $x1 $y1]
          set chosen $i
          break
        }
      }
      if {$chosen < 0} {
        set chosen [llength $boxes]
        lappend boxes [list [expr {min($tap_x, $root_x)}] [expr {min($band_y, $root_y)}] \
                         [expr {max($tap_x, $root_x)}] [expr {max($band_y, $root_y)}]]
      }
      lappend root_taps [list $chosen $root]
    }
    set tap_nets [list]
    for {set i 0} {$i < [llength $boxes]} {incr i} {
      set tap_name ${clock}_tap_${tap}_$part$suffix[expr {$i > 0 ? "_$i" : ""}]
      set tap_net [place_clock_buffer $tap_name [dict get $centres $tap] $tap_x $band_y]
      lappend skip_nets [$tap_net getName]
      lappend tap_nets $tap_net
      lassign [lindex $boxes $i] x0 y0 x1 y1
      puts [format "cts %s tap %s: box of %.0f um" $clock $tap_name [expr {($x1 - $x0 + $y1 - $y0) / $dbu}]]
    }
    set root_name ${clock}_root_${tap}_$part$suffix
    set number 0
    foreach entry $root_taps {
      lassign $entry chosen root
      lassign $root - root_x root_y piece
      if {[llength $pieces] > 1} {
        set name ${root_name}_$number
      } else {
        set name $root_name
      }
      set root_net [place_clock_buffer $name [lindex $tap_nets $chosen] $root_x $root_y]
      foreach sink $piece {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $root_net
      }
      if {$group eq "gates"} {
        lappend skip_nets [$root_net getName]
      }
      puts [format "cts %s region %d %-5s %-9s: %5d sinks, root %s at %.0f %.0f um" $clock $tap $part $group \
        [llength $piece] $name [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]]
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

# The builder moves clock gates towards what they drive, so a gate that the
# regions above found in a gap can end up across an SRAM from its root: on
# the layout of commit 40f5498 the port-1 gate of channel 4's waveform buffer
# went from the gap west of that buffer to the core edge east of it, and its
# root net, about 1,800 um of wire round the SRAM with nine other gates,
# read 0.65 ns at ss in the final stage. A gate root's loads that an SRAM
# now parts from the root, along the row that they lie in, move to a root of
# their own beside them, on a tap of its own at the old root's tap, as the
# regions above give a piece beyond the tap span.
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
proc macro_between {x0 x1 y} {
  foreach box $::macro_boxes {
    if {[$box yMin] <= $y && $y <= [$box yMax] && [$box xMin] >= min($x0, $x1) && [$box xMax] <= max($x0, $x1)} {
      return 1
    }
  }
  return 0
}
proc sink_column {x y} {
  set column 0
  foreach box $::macro_boxes {
    if {[$box yMin] <= $y && $y <= [$box yMax] && [$box xMax] <= $x} {
      incr column
    }
  }
  return $column
}
set parted_roots 0
foreach name $trunk_cells {
  if {![string match *_root_*_gates* $name]} {
    continue
  }
  set root [$block findInst $name]
  set root_net [clock_output $root]
  set root_box [$root getBBox]
  set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
  set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
  set parted [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[macro_between $root_x $x $y]} {
      dict lappend parted [sink_column $x $y] [list $iterm $x $y]
    }
  }
  if {[dict size $parted] == 0} {
    continue
  }
  set tap_buffer ""
  foreach iterm [[[$root findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_buffer [$iterm getInst]
    }
  }
  if {$tap_buffer eq ""} {
    error "cts: gate root $name has no driver"
  }
  set tap_box [$tap_buffer getBBox]
  set centre_net [[$tap_buffer findITerm A] getNet]
  set number 0
  dict for {column sinks} $parted {
    lassign [sinks_centre $sinks] piece_x piece_y
    set tap_net [place_clock_buffer [$tap_buffer getName]_parted_$number $centre_net \
                   [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}] [$tap_box yMin]]
    set new_net [place_clock_buffer ${name}_parted_$number $tap_net $piece_x $piece_y]
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    puts [format "cts gate root %s: %d loads beyond an SRAM to %s_parted_%d at %.0f %.0f um" $name \
      [llength $sinks] $name $number [expr {$piece_x / $dbu}] [expr {$piece_y / $dbu}]]
    incr number
    incr parted_roots
  }
}
if {$parted_roots > 0} {
  detailed_placement
}
puts "cts gate roots parted from loads beyond an SRAM: $parted_roots"

# Each group's spare flops get a leaf buffer of their own beside them, fed
# from the net that feeds the leaf the builder gave them, so that they arrive
# with that leaf's registers and a fix can move a sink with its branch onto
# the light leaf within the limit at tt. Flops that the builder already gave
# a net of their own keep it.
set spare_leaves 0
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
    regexp "^(${spare_prefix}g\\d+)_" [$inst getName] -> group
    dict lappend spare_groups $group $inst
  }
}
# A leaf here drives registers only. Where the builder hung the spare flops
# higher up, the feed is that of the nearest leaf below their driver.
proc is_leaf {inst} {
  set net [clock_output $inst]
  if {$net eq "" || [lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}

dict for {group flops} $spare_groups {
  set box [[lindex $flops 0] getBBox]
  set net [[[lindex $flops 0] findITerm CLK] getNet]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$driver eq "" || [lsearch -exact $clock_buffers [[$driver getMaster] getName]] < 0} {
    error "cts: the spare flops of $group hang on no clock buffer"
  }
  set others [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![string match $spare_prefix* [[$iterm getInst] getName]] ? $iterm : [continue]}
  }]
  # Spare flops that a region root drives itself, as in the outer strips,
  # get leaves too: a delay cell that the balance puts ahead of the root's
  # direct registers would drive them all over the strip.
  set on_root [expr {[lsearch -exact $distribution_cells [$driver getName]] >= 0}]
  if {[llength $others] == 0 && !$on_root} {
    continue
  }
  set leaf ""
  if {$on_root} {
    set leaf $driver
  } elseif {[is_leaf $driver]} {
    set leaf $driver
  } else {
    set nearest ""
    set nets [list $net]
    while {[llength $nets] > 0} {
      set next [list]
      foreach below $nets {
        foreach iterm [$below getITerms] {
          set load [$iterm getInst]
          if {![$iterm isInputSignal] || [lsearch -exact $clock_buffers [[$load getMaster] getName]] < 0} {
            continue
          }
          if {[is_leaf $load]} {
            set distance [expr {abs([[$load getBBox] xMin] - [$box xMin]) + abs([[$load getBBox] yMin] - [$box yMin])}]
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
              set leaf $load
            }
          } else {
            lappend next [clock_output $load]
          }
        }
      }
      set nets $next
    }
  }
  if {$leaf eq ""} {
    error "cts: no leaf below the driver of the spare flops of $group"
  }
  set feed [expr {$on_root ? $net : [[$leaf findITerm A] getNet]}]
  set name clock_leaf_[string range $group [string length $spare_prefix] end]
  set buffer [odb::dbInst_create $block [$db findMaster $spare_leaf_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  foreach flop $flops {
    $flop setDoNotTouch 0
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
  }
  $buffer setLocation [$box xMin] [expr {[$box yMin] + 2 * [$box dy]}]
  $buffer setPlacementStatus PLACED
  incr spare_leaves
}
if {$spare_leaves > 0} {
  detailed_placement
}
puts "cts leaf buffers of their own for spare flops: $spare_leaves"

# Transition at tt of a master into a load, by its fit to the typical Liberty
proc typical_slew {master load} {
  if {![dict exists $::leaf_models_tt $master]} {
    error "cts: no model of the transition at tt for $master"
  }
  lassign [dict get $::leaf_models_tt $master] s0 ks
  return [expr {$s0 + $ks * $load}]
}

# Load of a clock net on the estimated wires
proc estimated_load {net} {
  return [get_property [get_nets [$net getName]] capacitance]
}

# The limit at tt for a driver of these registers, tighter where one is a
# spare flop
proc typical_limit {registers} {
  set limit $::clock_pin_slew_limit
  if {[lsearch -glob $registers ${::spare_prefix}*] >= 0} {
    set limit $::spare_leaf_slew_tt
  }
  return [expr {$limit * $::clock_pin_slew_share}]
}

# Below a clock gate the builder puts two levels of buffers, even for the
# ten or so registers that most gates have, and the gated registers end half
# a nanosecond after the free ones. Where the load is small, the gate takes
# the strongest size of its kind, drives its registers itself, and those
# buffers go. A gate that cannot keep its registers' transition at tt keeps
# its first buffer instead. That is decided here, ahead of the branch
# balance, so that the delay cell ahead of the gate is chosen with the
# buffer's delay already in its branch.
set direct_gates 0
set buffered_gates 0
set typical_gates 0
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
  set limit [typical_limit [lmap iterm $registers {[$iterm getInst] getName}]]
  if {$load > $gate_direct_load || [typical_slew $strongest $load] > $limit} {
    set first [net_loads $gate_net]
    if {$load > $gate_buffer_load || [typical_slew $clock_root $load] > $limit
        || [llength $first] != 1 || [lsearch -exact $buffers [lindex $first 0]] < 0} {
      lappend far_gates $inst
      continue
    }
    set kept [lindex $first 0]
    $kept swapMaster [$db findMaster $clock_root]
    if {$load <= $gate_direct_load} {
      incr typical_gates
    }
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
puts "cts clock gates that drive their registers directly: $direct_gates, through one buffer: $buffered_gates\
  ($typical_gates for the transition at tt), a level nearer: $shortened_gates"

# The box of a gate's registers leaves out the detours of their wire, which
# added up to 45% to the load on the release 1.1 placement, so every gate
# that drives registers is timed again on the estimated wires. A gate over
# the limit at tt takes its strongest size, or where that is not enough, a
# clkbuf_16 at the centre of its registers, still ahead of the balance.
estimate_parasitics -placement
set gate_buffers 0
set gate_resized 0
foreach inst $gates {
  set gate_net [[$inst findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} {
    continue
  }
  set inputs [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set others [lmap iterm $inputs {expr {[[[$iterm getInst] getMaster] isSequential]
                                        && ![[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
  if {[llength $inputs] == 0 || [llength $others] > 0} {
    continue
  }
  set load [estimated_load $gate_net]
  set limit [typical_limit [lmap iterm $inputs {[$iterm getInst] getName}]]
  set current [[$inst getMaster] getName]
  if {[dict exists $leaf_models_tt $current] && [typical_slew $current $load] <= $limit} {
    continue
  }
  set strongest [regsub {_[0-9]+$} $current _4]
  $inst swapMaster [$db findMaster $strongest]
  if {[typical_slew $strongest $load] <= $limit} {
    incr gate_resized
    continue
  }
  set name clock_gate_buffer_[incr gate_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_root] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $inputs {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {int($sum_x / [llength $inputs])}] [expr {int($sum_y / [llength $inputs])}]
  $buffer setPlacementStatus PLACED
}
if {$gate_buffers > 0} {
  detailed_placement
}
puts "cts clock gates over the transition at tt on estimated wires: $gate_resized resized, $gate_buffers buffered"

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
# the tree's limit at ss and its registers' limit at tt. A leaf over the limit
# at tt is resized even when its mean lies within the tolerance, and takes the
# strongest size where none keeps it.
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
  set typical_resized 0
  set typical_over 0
  set worst 0.0
  dict for {name pins} $leaves {
    set values [lmap pin $pins {expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]}}]
    if {[llength $values] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst [expr {max($worst, abs($mean - $target))}]
    set inst [$block findInst $name]
    set current [[$inst getMaster] getName]
    set load [clock_load [clock_output $inst]]
    set typical_load [expr {max($load, [estimated_load [clock_output $inst]])}]
    set limit [typical_limit $pins]
    set fits [expr {[typical_slew $current $typical_load] <= $limit}]
    if {abs($mean - $target) < $leaf_tolerance && $fits} {
      continue
    }
    lassign [dict get $leaf_models $current] d0 kd
    set now [expr {$d0 + $kd * $load}]
    set best $current
    set error [expr {$fits ? abs($mean - $target) : inf}]
    set strongest $current
    dict for {master model} $leaf_models {
      lassign $model d0 kd s0 ks
      set estimate [expr {$mean - $now + $d0 + $kd * $load}]
      if {$s0 + $ks * $load <= $leaf_max_slew && [typical_slew $master $typical_load] <= $limit
          && abs($estimate - $target) < $error - 0.01} {
        set best $master
        set error [expr {abs($estimate - $target)}]
      }
      if {[typical_slew $master $typical_load] < [typical_slew $strongest $typical_load]} {
        set strongest $master
      }
    }
    if {!$fits && $best eq $current} {
      set best $strongest
      incr typical_over
    }
    if {$best ne $current} {
      $inst swapMaster [$db findMaster $best]
      incr resized
      if {!$fits} {
        incr typical_resized
      }
    }
  }
  puts [format "cts leaf round %d: %d leaf buffers, farthest leaf mean %.3f ns from the target, %d resized,\
    %d of them for the transition at tt, %d over it at every size" \
    $round [dict size $leaves] $worst $resized $typical_resized $typical_over]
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
