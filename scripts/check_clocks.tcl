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

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set layout    [input CHECK_DEF]
set sdc_file  [input CHECK_SDC]
set sram_lib  [input CHECK_SRAM_LIB]
set spef_file [input CHECK_SPEF none]
set clocks    [list clk_vec clk_smp clk_ahb]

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
# Rising edges at the register clock pins: insertion is the latest arrival
# and skew the spread between the earliest and the latest.
foreach clock $clocks {
  foreach corner {slow fast} {
    set insertion ""
    set skew ""
    if {[llength [get_clocks -quiet $clock]] != 1} {
    } elseif {$ideal} {
      set insertion 0.0000
      set skew 0.0000
    } else {
      sta::redirect_string_begin
      catch {report_clock_latency -clocks [get_clocks $clock] -scenes $corner -digits 4}
      set report [sta::redirect_string_end]
      set rising [lindex [regexp -inline {rise -> rise\n(.*?)(\n\n|\nfall|$)} $report] 1]
      regexp -line {^\s*\S+\s+(\S+)\s+latency$} $rising -> insertion
      regexp -line {^\s*(\S+)\s+skew$} $rising -> skew
    }
    figure ${clock}_insertion_${corner}_ns $insertion
    figure ${clock}_skew_${corner}_ns $skew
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

if {$unread > 0} {
  finish FAIL "$unread figure(s) could not be read"
}
finish PASS "every figure read"
