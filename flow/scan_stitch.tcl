# ============================================================================
# scan_stitch.tcl : scan chains stitched by location, scan enable tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/place_initial.odb

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Position along a Hilbert curve over the die
# ----------------------------------------------------------------------------
proc curve_index {x y} {
  set order 1024
  set cx [expr {int(double($x - [$::die xMin]) / [$::die dx] * ($order - 1))}]
  set cy [expr {int(double($y - [$::die yMin]) / [$::die dy] * ($order - 1))}]
  set index 0
  for {set step [expr {$order / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($cx & $step) > 0}]
    set ry [expr {($cy & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set cx [expr {$order - 1 - $cx}]
        set cy [expr {$order - 1 - $cy}]
      }
      lassign [list $cy $cx] cx cy
    }
  }
  return $index
}

proc inst_index {inst} {
  set box [$inst getBBox]
  return [curve_index [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Clock domain of a flop: its clock traced back to a port
# ----------------------------------------------------------------------------
# Buffers, inverters and clock gates are passed through, from their clock or
# data input.
proc clock_source {net} {
  if {[dict exists $::net_sources $net]} {
    return [dict get $::net_sources $net]
  }
  set source unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set source unknown:[$driver getName]
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {[regexp {__(clkbuf|buf|clkinv|inv|dlclkp|sdlclkp|clkdlybuf4s\d+|dlygate4sd\d)_} $master]
          && $input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
        break
      }
    }
  }
  dict set ::net_sources $net $source
  return $source
}
set net_sources [dict create]

# ----------------------------------------------------------------------------
# Scan flops by domain, in curve order
# ----------------------------------------------------------------------------
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend domains $domain [list [inst_index $inst] $inst]
  incr flop_count
}
# ----------------------------------------------------------------------------
# Spare flops clocked by the domain of the registers around their group
# ----------------------------------------------------------------------------
# A spare flop with a constant clock fails the constraint check, and a later
# move to another domain is no metal-only change, so each group takes the
# clock that most of its nearest registers have.
set registers [list]
dict for {domain flops} $domains {
  if {![string match unknown* $domain]} {
    foreach entry $flops {
      set box [[lindex $entry 1] getBBox]
      lappend registers [list [$box xMin] [$box yMin] $domain]
    }
  }
}
set spare_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
    regexp "^(${spare_prefix}g\\d+)_" [$inst getName] -> group
    dict lappend spare_flops $group $inst
  }
}
set domain_file [open $results/spare_domains.txt w]
puts $domain_file "# group domain x_um y_um, from the $spare_neighbours registers nearest to each group after the first placement"
dict for {group flops} $spare_flops {
  set box [[lindex $flops 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set nearest [lrange [lsort -integer -index 0 [lmap register $registers {
    list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
  }]] 0 [expr {$spare_neighbours - 1}]]
  set votes [dict create]
  foreach entry $nearest {
    dict incr votes [lindex $entry 1]
  }
  set domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set clock_net [[$block findBTerm $domain] getNet]
  foreach flop $flops {
    $flop setDoNotTouch 0
    [$flop findITerm CLK] connect $clock_net
    $flop setDoNotTouch 1
  }
  puts $domain_file [format "%s %s %.1f %.1f" $group $domain [expr {double($x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  dict incr spare_domain_counts $domain
}
close $domain_file
puts "scan_stitch spare groups by domain: [expr {[info exists spare_domain_counts] ? $spare_domain_counts : {none}}]"

dict for {domain flops} $domains {
  set ordered [list]
  foreach entry [lsort -integer -index 0 $flops] {
    lappend ordered [lindex $entry 1]
  }
  dict set domains $domain $ordered
  puts [format "scan_stitch domain %-12s %6d flops" $domain [llength $ordered]]
}

# ----------------------------------------------------------------------------
# Chains: one domain each where the balance allows
# ----------------------------------------------------------------------------
# Chains are shared out to domains by size. Where that leaves chains of
# unequal length beyond the limit, the domains are laid end to end and cut
# into equal chains, and the few crossings get a lockup flop.
set names [lsort [dict keys $domains]]
set shares [dict create]
set given 0
foreach domain $names {
  set share [expr {max(1, int(round(double($scan_chains) * [llength [dict get $domains $domain]] / $flop_count)))}]
  dict set shares $domain $share
  incr given $share
}
while {$given != $scan_chains} {
  set pick ""
  set pick_length ""
  foreach domain $names {
    set share [dict get $shares $domain]
    set length [expr {double([llength [dict get $domains $domain]]) / $share}]
    if {$given < $scan_chains && ($pick eq "" || $length > $pick_length)} {
      set pick $domain
      set pick_length $length
    } elseif {$given > $scan_chains && $share > 1 && ($pick eq "" || $length < $pick_length)} {
      set pick $domain
      set pick_length $length
    }
  }
  dict incr shares $pick [expr {$given < $scan_chains ? 1 : -1}]
  incr given [expr {$given < $scan_chains ? 1 : -1}]
}

proc split_even {flops count} {
  set parts [list]
  set total [llength $flops]
  set start 0
  for {set k 1} {$k <= $count} {incr k} {
    set end [expr {($total * $k) / $count}]
    lappend parts [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }
  return $parts
}

set chains [list]
foreach domain $names {
  lappend chains {*}[split_even [dict get $domains $domain] [dict get $shares $domain]]
}
set lengths [lmap chain $chains {llength $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > (1.0 + $scan_balance) * $shortest - 2} {
  puts "scan_stitch domain chains $shortest to $longest flops: mixing domains"
  # Each domain runs along the curve from one end of the die to the other,
  # so a domain laid in curve order behind another would start a die's width
  # from where that one ended (run 36: a 1.6 mm hop into a lockup flop, whose
  # half-cycle path then bounded every repair of the nets round it). A domain
  # is laid in reverse where its last flop lies nearer the end so far than its
  # first one does.
  set all [list]
  foreach domain $names {
    set flops [dict get $domains $domain]
    if {[llength $all] > 0} {
      set end [[lindex $all end] getBBox]
      set head [[lindex $flops 0] getBBox]
      set tail [[lindex $flops end] getBBox]
      set to_head [expr {abs([$head xMin] - [$end xMin]) + abs([$head yMin] - [$end yMin])}]
      set to_tail [expr {abs([$tail xMin] - [$end xMin]) + abs([$tail yMin] - [$end yMin])}]
      if {$to_tail < $to_head} {
        set flops [lreverse $flops]
      }
      puts [format "scan_stitch domain %s joined %s, %.1f um from the end before it" $domain \
        [expr {$to_tail < $to_head ? "in reverse" : "in curve order"}] \
        [expr {double(min($to_head, $to_tail)) / [$block getDbUnitsPerMicron]}]]
    }
    lappend all {*}$flops
  }
  set chains [split_even $all $scan_chains]
}

# ----------------------------------------------------------------------------
# Chain ends clear of synchronizer first stages
# ----------------------------------------------------------------------------
set fixed [list]
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match *sync_first* [[lindex $chain $i] getName]]} {
      break
    }
  }
  if {$i == 0} {
    error "chain of synchronizer first stages only"
  }
  if {$i != $last} {
    set chain [concat [lrange $chain 0 [expr {$i - 1}]] [lrange $chain [expr {$i + 1}] end] [list [lindex $chain $i]]]
  }
  lappend fixed $chain
}
set chains $fixed

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_lockup_tie]
set tie_high [odb::dbNet_create $block scan_lockup_tie_high]
[$tie findITerm HI] connect $tie_high
set lockup_master_object [$db findMaster $lockup_master]

set chain_file [open $results/scan_chains.txt w]
puts $chain_file "# chain position instance kind domain, from scan_in\[chain\] to scan_out\[chain\]"
set lockups 0
set chain_lengths [list]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_$k"]
    $scan_in connect $previous_net
  }
  set previous ""
  set position 0

  # The tester launches scan_in on clk_vec. A chain that starts in another
  # domain begins with a falling-edge flop on clk_vec, which gives the first
  # flop half a period of hold margin against skew between the clock ports.
  set head_domain [clock_source [[[lindex $chain 0] findITerm CLK] getNet]]
  if {$head_domain ne $scan_launch_clock} {
    set lockup [odb::dbInst_create $block $lockup_master_object "scan_lockup_$lockups"]
    [$lockup findITerm D] connect $previous_net
    [$lockup findITerm CLK_N] connect [[$block findBTerm $scan_launch_clock] getNet]
    [$lockup findITerm RESET_B] connect $tie_high
    set box [[lindex $chain 0] getBBox]
    $lockup setLocation [$box xMin] [$box yMin]
    $lockup setPlacementStatus PLACED
    set previous_net [output_net $lockup]
    puts $chain_file "$k $position [string map {\\ {}} [$lockup getName]] lockup $scan_launch_clock"
    incr position
    incr lockups
  }

  foreach flop $chain {
    set domain [clock_source [[$flop findITerm CLK] getNet]]
    if {$previous ne "" && $domain ne $previous_domain} {
      # Falling-edge flop on the sending clock: the receiving domain then
      # has half a period of hold margin against skew between the clock ports.
      set lockup [odb::dbInst_create $block $lockup_master_object "scan_lockup_$lockups"]
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm CLK_N] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm RESET_B] connect $tie_high
      set box [$previous getBBox]
      $lockup setLocation [$box xMin] [$box yMin]
      $lockup setPlacementStatus PLACED
      set previous_net [output_net $lockup]
      puts $chain_file "$k $position [string map {\\ {}} [$lockup getName]] lockup $previous_domain"
      incr position
      incr lockups
    }
    [$flop findITerm SCD] connect $previous_net
    puts $chain_file "$k $position [string map {\\ {}} [$flop getName]] scan $domain"
    incr position
    set previous $flop
    set previous_domain $domain
    set previous_net [output_net $flop]
  }
  lappend chain_lengths $position

  # The port was tied low in the netlist: it now takes the last flop's output.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set next_net "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set next_net [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
}
close $chain_file
if {$lockups == 0} {
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_high
} else {
  set box [[lindex [lindex $chains 0] 0] getBBox]
  $tie setLocation [$box xMin] [$box yMin]
  $tie setPlacementStatus PLACED
}
puts "scan_stitch chains [llength $chains], lengths [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths], lockup flops $lockups"

# ----------------------------------------------------------------------------
# Scan enable tree, built by location
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [list]
foreach iterm [$scan_enable getITerms] {
  lappend loads [list [inst_index [$iterm getInst]] $iterm]
}
set level 0
set buffer_count 0
set leaf_master [$db findMaster $scan_leaf_buffer]
set root_master [$db findMaster $scan_level_buffer]
while {[llength $loads] > $scan_root_loads} {
  set group_size [expr {$level == 0 ? $scan_leaf_loads : $scan_root_loads}]
  set master [expr {$level == 0 ? $leaf_master : $root_master}]
  set loads [lsort -integer -index 0 $loads]
  set next [list]
  for {set start 0} {$start < [llength $loads]} {incr start $group_size} {
    set group [lrange $loads $start [expr {$start + $group_size - 1}]]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$buffer_count"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$buffer_count"]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input connect $scan_enable
    lappend next [list [inst_index $buffer] $input]
    incr buffer_count
  }
  set loads $next
  incr level
}
puts "scan_stitch scan enable tree: $buffer_count buffers in $level levels"

global_connect

save_stage scan_stitch
