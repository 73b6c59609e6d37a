# ============================================================================
# final.tcl : fill, final netlists and DEF, final timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/route.odb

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
# The SDCs are read again here through wrapped queries. A query with -quiet
# may come back empty on purpose and is left out.
set empty_queries [dict create]
set query_mode ""
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command query_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set found [query_@COMMAND@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      dict lappend ::empty_queries $::query_mode "@COMMAND@ $args"
    }
    return $found
  }]
}
set query_mode func
load_modes
set query_mode tree_func
reload_modes
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ""
  rename query_$command $command
}
foreach mode {func shift} {
  set empty [list]
  foreach {key queries} $empty_queries {
    if {[string match *$mode $key]} {
      lappend empty {*}$queries
    }
  }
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
    if {$other ne $inst && [$box overlaps [$other getBBox]]} {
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
check_line tonale_mss:routing:wiring_faults [check_wiring]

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
load_extracted final
report_scenes final

set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    set corner_name [dict get $corner_names $corner]
    set setup [scene_slack $scene max]
    set hold [scene_slack $scene min]
    check_line tonale_mss:slack:setup/$mode/$corner_name [format %.3f $setup]
    check_line tonale_mss:slack:hold/$mode/$corner_name [format %.3f $hold]
  }
}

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
report_clock_skew -digits 3 > $results/final_clock.rpt
report_clock_latency -digits 3 >> $results/final_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical.rpt
report_design_area

close $checks
