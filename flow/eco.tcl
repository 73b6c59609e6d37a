# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/route.odb
load_tree_modes

# The design's slew limit, as the port constraints that the mode
# constraints source set it.
set sdc_file [open [file join [file dirname $::env(PNR_SDC)] tonale_mss_ports.sdc]]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> design_slew_limit]} {
  error "eco: the port constraints set no slew limit on the design"
}

set_placement_padding -masters $tie_master -left $place_padding -right $place_padding
set_layers

load_extracted eco_start
report_scenes eco_start

# ----------------------------------------------------------------------------
# Clock-pin transition at the typical corner
# ----------------------------------------------------------------------------
set clock_pin_target [expr {$clock_pin_slew_limit * $clock_pin_slew_share}]
set spare_pin_target [expr {$spare_leaf_slew_tt * $clock_pin_slew_share}]
lassign [clock_pins_over eco_start $clock_pin_target $spare_pin_target] - over

# A tree driver whose net reaches the slew limit at ss takes the next size of
# its kind; at its largest size it is reported and left. Copies of such
# drivers beside them (runs 26 and 27) took only a share of the loads, but
# their new nets were routed among the finished wires at four to five times
# the resistance of the original (2,016 against 429 ohm on run 27), and the
# tap inputs behind them read 0.66 ns at ss. The tree stage bounds its
# distribution nets instead (tap_span). The rounds go on until no driver is
# changed.
set clock_net_target [expr {$design_slew_limit * $clock_net_slew_share}]
set block [ord::get_db_block]
set db [ord::get_db]

proc size_clock_nets {stage} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changed 0
  dict for {driver entry} [clock_nets_over_ss $stage $::clock_net_target] {
    lassign $entry master slew
    set inst [$block findInst [string range $driver 0 [expr {[string last / $driver] - 1}]]]
    set output [$inst findITerm [string range $driver [expr {[string last / $driver] + 1}] end]]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set size [lsearch -exact $::clock_pin_sizes $master]
    if {$size < 0 || $size == [llength $::clock_pin_sizes] - 1} {
      puts [format "eco clock nets: %s %s left at %.3f ns at ss" $driver $master $slew]
      continue
    }
    set chosen [lindex $::clock_pin_sizes [expr {$size + 1}]]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $chosen]
    $inst setDoNotTouch 1
    puts [format "eco clock nets: %s %s to %s (%.3f ns at ss)" $driver $master $chosen $slew]
    incr changed
  }
  return $changed
}

set clock_stage eco_start
for {set round 1} {$round <= $clock_net_rounds} {incr round} {
  if {[size_clock_nets $clock_stage] == 0} {
    break
  }
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $results/eco_drc.rpt -verbose 1
  set clock_stage eco_clock_nets_$round
  load_extracted $clock_stage
}

set resized 0
set buffered 0
dict for {driver entry} $over {
  lassign $entry master slew
  set inst_name [string range $driver 0 [expr {[string last / $driver] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco clock pins: no instance $inst_name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts [format "eco clock pins: %s already sized to %s for the tree nets at ss" $inst_name [[$inst getMaster] getName]]
    continue
  }
  set size [lsearch -exact $clock_pin_sizes $master]
  set steps [expr {int(ceil(log($slew / $clock_pin_target) / log(2.0)))}]
  if {$size >= 0 && $size < [llength $clock_pin_sizes] - 1} {
    set chosen [lindex $clock_pin_sizes [expr {min($size + max($steps, 1), [llength $clock_pin_sizes] - 1)}]]
    # The tree's drivers and nets are kept from the tree stage on, and stay so.
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $chosen]
    $inst setDoNotTouch 1
    puts [format "eco clock pins: %s %s to %s (%.3f ns)" $inst_name $master $chosen $slew]
    incr resized
  } elseif {$slew <= $clock_pin_target} {
    # Over only the tighter limit of a spare flop's leaf: a buffer here would
    # add a stage ahead of its registers, so the final check reports it.
    puts [format "eco clock pins: %s %s left at %.3f ns, over the spare leaves' limit only" $inst_name $master $slew]
  } else {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $driver]]]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $clock_pin_buffer -net [$net getName] \
      -buffer_name clock_pin_buffer_$buffered -net_name clock_pin_net_$buffered]
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    if {[catch {get_full_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    set buffer [$block findInst $buffer_name]
    set new_net [[$buffer findITerm X] getNet]
    $new_net setSigType CLOCK
    $new_net setDoNotTouch 1
    $buffer setDoNotTouch 1
    puts [format "eco clock pins: %s behind %s %s (%.3f ns)" $clock_pin_buffer $inst_name $master $slew]
    incr buffered
  }
}
if {$resized + $buffered > 0} {
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $results/eco_drc.rpt -verbose 1
  load_extracted eco_clock
  lassign [clock_pins_over eco_clock $clock_pin_target $spare_pin_target] left_pins left
  puts "eco clock pins: $resized drivers resized, $buffered buffered, $left_pins pins of [dict size $left] drivers still over"
}

# ----------------------------------------------------------------------------
# Scan-enable distribution on its routes
# ----------------------------------------------------------------------------
# The distribution is kept as built from placement on, but some leaf groups
# lie on both sides of a macro, and their routes round it took run 17's slew
# at scan-enable pins to 2 ns. Two rounds repair them with scan_en free in
# the functional mode, where it then only adds scan-in paths that shift mode
# already times, and the distribution is kept again. Every other signal net
# is held meanwhile: on the first layout of the 1.1 trees these rounds
# also buffered long data nets over the limit, whose new routes took the
# converter outputs to -2.9 ns, and both rounds were undone.
proc hold_others {} {
  set distribution [dict create]
  foreach net [scan_enable_nets] {
    dict set distribution [$net getName] 1
  }
  set held [list]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $distribution [$net getName]]} {
      $net setDoNotTouch 1
      lappend held [$net getName]
    }
  }
  return $held
}
# The rounds extract with the router's own extractor, not with the one that
# the reports use, so they work to a share of the design's slew limit
# (eco_slew_share in the settings gives the figures), as the timing rounds
# below do. Working to the whole limit, these rounds left two scan-enable pins
# at 0.53 and 0.52 ns at ss in the sign-off (run 30), whose distribution no
# later round touches.
proc set_slew_limit {limit} {
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $limit [current_design]
  }
  set_mode func
}
set held [hold_others]
keep_scan_enable 0
set_mode func
unset_case_analysis [get_ports scan_en]
set_slew_limit [expr {$design_slew_limit * $eco_slew_share}]
repair_routed_limits $eco_limit_rounds $eco_setup_margin $rc_max_rules $eco_design_slew_margin $cap_margin
set_slew_limit $design_slew_limit
set_mode func
set_case_analysis 0 [get_ports scan_en]
keep_scan_enable 1
# The repair may take out a held net with the buffer that drove it, so
# each one is found again by name.
foreach name $held {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
puts "eco scan enable: [llength [scan_enable_nets]] nets kept, [llength $held] other nets held meanwhile"

# ----------------------------------------------------------------------------
# Slew misses: drivers one size up
# ----------------------------------------------------------------------------
# The timing rounds judge limits on the router's own extraction, and the
# diodes come after them: on a trial of this stage (run 31) a buf_2 that the
# rounds had left at 0.44 ns drove a register and a new diode at 0.52 ns in
# the final reports. Pins over a share of the limit, on the extraction that
# the reports use and with scan_en free, get their drivers one size up in
# their own kind, which mends a driver-bound slew without new wires: once
# before the timing rounds, which then buffer fewer nets, and once after
# them. Tree drivers, spares and macros are left to the report.
proc next_size {master_name} {
  if {![regexp {^(.*_)(\d+)$} $master_name -> stem size]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string first $stem $name] == 0 && [regexp {^\d+$} [string range $name [string length $stem] end]]} {
        set other [string range $name [string length $stem] end]
        if {$other > $size && ![dict exists $::dont_use $name] && ($best eq "" || $other < [lindex $best 1])} {
          set best [list $name $other]
        }
      }
    }
  }
  return [lindex $best 0]
}

proc size_slew_drivers {name limit} {
  set db [ord::get_db]
  set_slew_limit $limit
  set_mode func
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_case_analysis 0 [get_ports scan_en]
  set_mode shift
  with_output_to_variable shift_text {report_check_types -max_slew -violators}
  set_mode func
  set_slew_limit $::design_slew_limit
  set drivers [dict create]
  set pins [dict create]
  foreach line [split "$text\n$shift_text" "\n"] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {[string match {*(VIOLATED)*} $line]} {
        error "eco $name slew drivers: unparsed report line: $line"
      }
      continue
    }
    dict set pins $pin 1
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] \
                      -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  set sized 0
  dict for {inst_name inst} $drivers {
    set master [[$inst getMaster] getName]
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_net [$iterm getNet]
      }
    }
    set chosen [next_size $master]
    if {[string match $::spare_prefix* $inst_name] || [[$inst getMaster] getType] eq "BLOCK"
        || $output_net eq "" || [$output_net getSigType] eq "CLOCK" || $chosen eq ""} {
      puts "eco $name slew drivers: $inst_name $master left"
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $chosen]
    $inst setDoNotTouch $kept
    puts "eco $name slew drivers: $inst_name $master to $chosen"
    incr sized
  }
  puts "eco $name slew drivers: [dict size $pins] pins over [format %.3f $limit] ns, [dict size $drivers] drivers, $sized sized"
  return $sized
}

# ----------------------------------------------------------------------------
# Timing, slew and load repair
# ----------------------------------------------------------------------------
# Each round repairs on the slow extraction, routes the nets it touched and
# extracts again. A round that loses is taken back. The rounds work to the
# same share of the slew limit as the scan-enable rounds above.
# Drivers go one size up first where that mends a pin over the rounds'
# share of the limit, since a size needs no new wires and costs little setup,
# and the rounds then buffer fewer nets (each of their limits rounds cost
# about 0.3 ns of setup on runs 29 to 31).
# The scan-enable rounds above leave the router's own extraction loaded, so
# the reports' extraction is loaded first.
load_extracted eco_first_slew_0
for {set round 1} {$round <= $eco_final_slew_rounds} {incr round} {
  if {[size_slew_drivers first_$round [expr {$design_slew_limit * $eco_slew_share}]] == 0} {
    break
  }
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $results/eco_drc.rpt -verbose 1
  load_extracted eco_first_slew_$round
}
set_slew_limit [expr {$design_slew_limit * $eco_slew_share}]
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $rc_max_rules $eco_design_slew_margin $cap_margin
set_slew_limit $design_slew_limit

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
proc antenna_rounds {name} {
  for {set round 1} {$round <= $::eco_antenna_rounds} {incr round} {
    set before [diode_count]
    repair_antennas $::diode_master -ratio_margin $::eco_antenna_margin
    set added [expr {[diode_count] - $before}]
    puts "eco $name antenna round $round: $added diodes"
    if {$added == 0} {
      break
    }
    check_placement -verbose
    detailed_route -output_drc $::results/eco_drc.rpt -verbose 1
  }
}
antenna_rounds timing

# After the rounds and the diodes, the same sizing once more, to the final
# share of the limit, on the reports' extraction of the wires as the diodes
# left them: the timing rounds leave the router's own extraction loaded, on
# which the layout of commit 40f5498 with the tree stage's parted gate roots
# read no pin over 0.475 ns here, while the final stage read a buf_4 at 0.52.
load_extracted eco_last_slew_0
set final_slew_limit [expr {$design_slew_limit * $eco_final_slew_share}]
for {set round 1} {$round <= $eco_final_slew_rounds} {incr round} {
  if {[size_slew_drivers round_$round $final_slew_limit] == 0} {
    break
  }
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $results/eco_drc.rpt -verbose 1
  antenna_rounds last_slew_$round
  load_extracted eco_last_slew_$round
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

# The scan-enable distribution is constant in both modes, so its limits are
# reported with scan_en free as well.
set_mode func
unset_case_analysis [get_ports scan_en]
puts "eco design rules with scan_en free:"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]

save_stage eco
