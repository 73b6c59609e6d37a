# ============================================================================
# check_clocks.tcl : clock skew, insertion delay and utilization figures
# ============================================================================

set unread 0
proc figure {name value} {
  if {$value eq "" || ![string is double -strict $value]} {
    puts [format "figure %-28s unread" $name]
    incr ::unread
  } else {
    puts [format "figure %-28s %s" $name $value]
  }
}

set check_name check-clocks
source [file join [file dirname [info script]] check_inputs.tcl]

# Targets of the design plan, section on clock trees
set skew_target      {slow 0.30 fast 0.15}
set balance_target   {slow 0.15 fast 0.15}
set insertion_target {slow 4.0}
set insertion_figures [dict create]

# A figure over its target fails the check unless the pending list names it.
set misses 0
set pending_misses 0
proc judge {name value target} {
  set key check-clocks/$name
  if {$value <= $target} {
    puts [format "target %-28s %s ns, at most %s: met" $name $value $target]
  } elseif {[pending_row $key] ne ""} {
    puts [format "target %-28s %s ns, at most %s: missed, pending" $name $value $target]
    incr ::pending_misses
  } else {
    puts [format "target %-28s %s ns, at most %s: missed" $name $value $target]
    incr ::misses
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set layout         [input CHECK_DEF]
set sdc_file       [input CHECK_SDC]
set sram_lib       [input CHECK_SRAM_LIB]
set spef_file      [input CHECK_SPEF none]
set fast_spef_file [input CHECK_SPEF_FAST $spef_file]
set clocks         [list $trunk_clock clk_smp clk_ahb]

source [file join [file dirname [info script]] timing_view.tcl]

# Before the clock tree a port drives its registers directly. The latency
# report would still trace that one net, so ideal clocks are given as zero,
# which holds while the constraints set no ideal latency.
set largest_fanout 0
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set largest_fanout [expr {max($largest_fanout, [llength [[$bterm getNet] getITerms]])}]
  }
}
set ideal [expr {$largest_fanout > 64}]
if {$ideal} {
  puts "clocks ideal (a clock port drives $largest_fanout pins)"
} else {
  set_propagated_clock [all_clocks]
  puts "clocks propagated"
}

# ----------------------------------------------------------------------------
# Skew and insertion delay per clock and corner
# ----------------------------------------------------------------------------
# Skew is the spread of rising-edge arrivals at the flip-flops of a clock.
# Insertion is their mean, which must match that of the vector clock, since
# one tester clock drives all three ports in shift mode.
source [file join [file dirname [info script]] clock_arrivals.tcl]
set times [dict create]
if {!$ideal} {
  set times [clock_arrivals $clock_gate_pattern *]
}
foreach corner {slow fast} {
  foreach clock $clocks {
    set insertion ""
    set latest ""
    set skew ""
    if {$ideal} {
      set insertion 0.000
      set latest 0.000
      set skew 0.000
    } elseif {[dict exists $times [list $clock $corner]]} {
      set values [dict get $times [list $clock $corner]]
      set insertion [format %.3f [mean_arrival $times $clock $corner]]
      set latest [format %.3f [tcl::mathfunc::max {*}$values]]
      set skew [format %.3f [expr {$latest - [tcl::mathfunc::min {*}$values]}]]
    }
    figure ${clock}_insertion_${corner}_ns $insertion
    figure ${clock}_latest_${corner}_ns $latest
    figure ${clock}_skew_${corner}_ns $skew
    if {$skew ne ""} {
      judge skew/$clock/$corner $skew [dict get $skew_target $corner]
    }
    if {$insertion ne "" && [dict exists $insertion_target $corner]} {
      judge insertion/$clock/$corner $insertion [dict get $insertion_target $corner]
    }
    dict set insertion_figures [list $clock $corner] $insertion
    set reference [dict get $insertion_figures [list $trunk_clock $corner]]
    if {$clock ne $trunk_clock && $insertion ne "" && $reference ne ""} {
      judge balance/$clock/$corner [format %.3f [expr {abs($insertion - $reference)}]] \
        [dict get $balance_target $corner]
    }
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells, scan flops included, over the core less the SRAMs
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
set utilization ""
if {$free_area > 0.0 && $cell_area > 0.0} {
  set utilization [format "%.4f" [expr {$cell_area / $free_area}]]
}
figure utilization $utilization
figure standard_cell_area_um2 [format "%.1f" $cell_area]
figure core_less_sram_area_um2 [expr {$free_area > 0.0 ? [format "%.1f" $free_area] : ""}]

if {$unread > 0 || $misses > 0} {
  finish FAIL "$unread figure(s) could not be read, $misses target(s) missed and not pending"
}
finish PASS "every figure read, $pending_misses pending miss(es)"
