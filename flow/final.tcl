# ============================================================================
# final.tcl : fill, final netlists and DEF, final timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/eco.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set checks [open $results/final_checks.rpt w]
proc check_line {key value} {
  puts $::checks [format "%-48s %s" $key $value]
  puts [format "final %-48s %s" $key $value]
}

# ----------------------------------------------------------------------------
# Constraints, with every query that matches nothing noted
# ----------------------------------------------------------------------------
# The SDCs are read again here through wrapped queries, each noted under the
# mode that read_sdc names. A query with -quiet may come back empty on
# purpose and is left out.
set empty_queries [dict create func {} shift {}]
set query_mode ""
set wrapped {get_ports get_pins get_cells get_nets get_clocks get_lib_cells read_sdc}
foreach command $wrapped {
  rename $command query_$command
}
proc read_sdc {args} {
  set ::query_mode [lindex $args [expr {[lsearch $args -mode] + 1}]]
  uplevel 1 [list query_read_sdc {*}$args]
}
foreach command [lrange $wrapped 0 end-1] {
  proc $command {args} [string map [list @COMMAND@ $command] {
    set found [query_@COMMAND@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      dict lappend ::empty_queries $::query_mode "@COMMAND@ $args"
    }
    return $found
  }]
}
load_modes
reload_modes
foreach command $wrapped {
  rename $command ""
  rename query_$command $command
}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

foreach mode {func shift} {
  set empty [lsort -unique [dict get $empty_queries $mode]]
  check_line tonale_mss:sdc:unmatched/$mode [llength $empty]
  foreach query $empty {
    puts "final unmatched query in $mode: $query"
  }
}

# ----------------------------------------------------------------------------
# Fill and decap
# ----------------------------------------------------------------------------
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
# Macros lie in the core, on the manufacturing grid, fixed, and apart.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set fault ""
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set fault "outside the core"
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    set fault "off the manufacturing grid"
  } elseif {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    set fault "not fixed"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      set fault "overlapping [$other getName]"
    }
  }
  if {$fault ne ""} {
    puts "final illegal macro [$inst getName]: $fault"
    incr illegal
  }
}
check_line tonale_mss:macros:illegal $illegal

# Every supply pin of every instance sits on a supply net of its own kind.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 20} {
        puts "final unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check_line tonale_mss:grid:unconnected_supply $unconnected

# Every instance but the SRAMs comes from the restricted list, clock tree,
# hold, antenna and fill cells included.
set allowed [dict create]
set list_file [open $::env(PNR_ALLOWED)]
foreach cell [split [read $list_file] "\n"] {
  if {[string trim $cell] ne ""} {
    dict set allowed [string trim $cell] 1
  }
}
close $list_file
set excluded [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![dict exists $allowed [$master getName]]} {
    dict incr excluded [$master getName]
  }
}
dict for {master count} $excluded {
  puts "final excluded cell $master $count"
}
check_line tonale_mss:cells:excluded [tcl::mathop::+ 0 {*}[dict values $excluded]]

# A signal net with a driver and a load has wire.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "final unrouted net [$net getName]"
    }
  }
}
check_line tonale_mss:routing:unrouted $unrouted
check_line tonale_mss:routing:wiring_faults [wiring_faults]

# The scan enable reaches its flops through a tree of buffers and inverters,
# which repair may have rebuilt since stitching.
set frontier [list [[$block findBTerm scan_en] getNet]]
set depth 0
set tree_cells 0
set widest 0
while {[llength $frontier] > 0} {
  set next [list]
  foreach net $frontier {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set frontier $next
  incr depth
}
puts "final scan_en tree: $tree_cells buffers and inverters, $depth levels, fanout up to $widest"

# The router's checker runs again with the fill in place.
detailed_route -check_only -output_drc $results/final_drc.rpt
check_line tonale_mss:routing:router_violations [drt::detailed_route_num_drvs]
check_line tonale_mss:antenna:violations [check_antennas -report_file $results/final_antenna.rpt]

# ----------------------------------------------------------------------------
# Final database, DEF and netlists
# ----------------------------------------------------------------------------
save_stage final
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_power.v

# ----------------------------------------------------------------------------
# Final timing at both corners in both modes
# ----------------------------------------------------------------------------
# The slack rows come from OpenROAD, one scene a session (slack_open in the
# common procedures says why); the router's own figures go to the slack
# report beside them.
load_extracted final
report_scenes final
set open_slack [slack_open final $results/final.def]

set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
set report [open $results/final_slack.rpt a]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set corner_name [dict get $corner_names $corner]
    set setup [dict get $open_slack $mode $corner max]
    set hold [dict get $open_slack $mode $corner min]
    set line [format "%-14s %-11s OpenROAD setup %8.3f hold %8.3f; router's timer setup %8.3f hold %8.3f" \
      final ${mode}_$corner $setup $hold [scene_slack ${mode}_$corner max] [scene_slack ${mode}_$corner min]]
    puts $report $line
    puts $line
    check_line tonale_mss:slack:setup/$mode/$corner_name [format %.3f $setup]
    check_line tonale_mss:slack:hold/$mode/$corner_name [format %.3f $hold]
  }
}
close $report

foreach mode {func shift} {
  set_mode $mode
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks}
  set lines [list]
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  check_line tonale_mss:constrained:check_setup/$mode [llength $lines]
  foreach line [lrange $lines 0 19] {
    puts "final check_setup $mode: $line"
  }
}
set_mode func

set report_file $results/final_timing.rpt
set report [open $report_file w]
close $report
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach side {max min} {
    report_checks -scenes $scene -path_delay $side -group_path_count 5 \
      -fields {slew cap fanout} -digits 3 >> $report_file
  }
}
report_clock_figures final
# Leaves that carry spare flops are held to a tighter limit, so that a fix
# can move a sink onto one.
lassign [clock_pins_over final $clock_pin_slew_limit $spare_leaf_slew_limit] pins_over drivers_over \
  spare_leaves spare_worst
check_line tonale_mss:clocks:pin_slew_tt $pins_over
set report [open $results/final_clock_figures.rpt a]
puts $report [format "final    spare leaves %d, worst clock-pin transition %.4f ns at tt (limit %.3f ns)" \
  $spare_leaves $spare_worst $spare_leaf_slew_limit]
close $report
report_clock_skew -digits 3 > $results/final_clock.rpt
report_clock_latency -digits 3 >> $results/final_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical.rpt
foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  with_output_to_variable text [list report_check_types $option -violators]
  check_line tonale_mss:electrical:$kind [regexp -all {\(VIOLATED\)} $text]
}
report_design_area

close $checks
