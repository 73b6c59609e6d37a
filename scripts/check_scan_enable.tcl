# ============================================================================
# check_scan_enable.tcl : scan_en arrival at scan-enable pins in shift
# ============================================================================

set check_name check-scan-enable
source [file join [file dirname [info script]] check_inputs.tcl]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set layout         [input CHECK_DEF]
set sdc_file       [input CHECK_SDC]
set sram_lib       [input CHECK_SRAM_LIB]
set spef_file      [input CHECK_SPEF none]
set fast_spef_file $spef_file

source [file join [file dirname [info script]] timing_view.tcl]

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  finish FAIL "no scan_en port"
}
set bpins [$port getBPins]
if {[llength $bpins] > 0} {
  set box [[lindex $bpins 0] getBBox]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set sides [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                  [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  set side [lindex [lsort -real -stride 2 -index 0 $sides] 1]
  puts [format "pin scan_en on the %s edge at %.2f %.2f um" $side [expr {$x / $dbu}] [expr {$y / $dbu}]]
} else {
  puts "pin scan_en unplaced"
}

# ----------------------------------------------------------------------------
# Shift period and clocks
# ----------------------------------------------------------------------------
set period ""
foreach clock [all_clocks] {
  set clock_period [get_property $clock period]
  if {$period eq "" || $clock_period < $period} {
    set period $clock_period
  }
}
if {$period eq "" || $period <= 0.0} {
  finish FAIL "the constraints define no clock"
}

set largest_fanout 0
foreach clock [list $trunk_clock clk_smp clk_ahb] {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    finish FAIL "no clock port $clock"
  }
  set largest_fanout [expr {max($largest_fanout, [llength [[$bterm getNet] getITerms]])}]
}
source [file join [file dirname [info script]] clock_arrivals.tcl]
if {$largest_fanout > 64} {
  set reference 0.0
  puts "clocks ideal (a clock port drives $largest_fanout pins)"
} else {
  set_propagated_clock [all_clocks]
  set reference [mean_arrival [clock_arrivals $clock_gate_pattern slow] $trunk_clock slow]
  puts [format "clocks propagated, mean %s arrival %.3f ns at ss" $trunk_clock $reference]
}

# ----------------------------------------------------------------------------
# Scan-enable pins and their depth
# ----------------------------------------------------------------------------
# Buffers and inverters are counted from the port to each SCE pin, and the
# antenna diodes on the way are passed over. Any other load ends the walk and
# fails the check, as the repair stage allows none.
set depths [dict create]
set frontier [list [$port getNet]]
set level 0
while {[llength $frontier] > 0} {
  set next [list]
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        dict set depths [$inst getName]/SCE $level
        continue
      }
      set inputs 0
      set outputs [list]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          lappend outputs $pin
        }
      }
      if {$inputs == 1 && [llength $outputs] == 0 && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        continue
      }
      if {$inputs != 1 || [llength $outputs] != 1} {
        finish FAIL "scan_en reaches [$inst getName] ([[$inst getMaster] getName]) other than through buffers"
      }
      if {[[lindex $outputs 0] getNet] ne "NULL"} {
        lappend next [[lindex $outputs 0] getNet]
      }
    }
  }
  set frontier $next
  incr level
}

proc layout_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The spare flops' SCE pins are tied low and stay off scan_en.
set flop_pins [list]
set gate_pins [list]
set unreached 0
set spares 0
foreach pin [get_pins -hierarchical */SCE] {
  if {[string match $spare_prefix* [layout_name $pin]]} {
    incr spares
  } elseif {![dict exists $depths [layout_name $pin]]} {
    incr unreached
  } elseif {[string match $clock_gate_pattern [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
    lappend gate_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
puts "endpoints [llength $flop_pins] scan-flop and [llength $gate_pins] clock-gate SCE pins, $unreached not reached,\
  $spares of spare flops left out"
if {[llength $flop_pins] == 0} {
  finish FAIL "scan_en reaches no scan flop"
}
if {$unreached > 0 || [llength $flop_pins] + [llength $gate_pins] != [dict size $depths]} {
  finish FAIL "the SCE pins in timing and those under scan_en differ"
}

# ----------------------------------------------------------------------------
# Arrival against the capture edge
# ----------------------------------------------------------------------------
# The tester drives scan_en like its other inputs, up to a quarter of the
# shift period after a shift edge at the registers' mean clock arrival, and
# each SCE pin must have settled, setup and uncertainty included, by the
# capture edge one period later. The bound at a pin is its required time less
# that launch, and the arrival is counted from the pin.
set launch [expr {$reference + $period / 4.0}]
unset_case_analysis [get_ports scan_en]
set_input_delay $launch -clock [get_clocks $trunk_clock] [get_ports scan_en]
puts [format "period %.3f ns, scan_en changes %.3f ns after the shift edge at the port" $period $launch]

set failures 0
set least_margin ""
foreach {kind pins} [list scan_flops $flop_pins clock_gates $gate_pins] {
  if {[llength $pins] == 0} {
    continue
  }
  set ends [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay max -scenes slow \
              -group_path_count [llength $pins] -endpoint_path_count 1]
  if {[llength $ends] != [llength $pins]} {
    finish FAIL "$kind: [llength $ends] timed paths for [llength $pins] SCE pins"
  }
  set worst_arrival ""
  set worst_margin ""
  set worst_slew ""
  set deepest 0
  set shallowest ""
  set late 0
  foreach end $ends {
    set name [layout_name [get_property $end endpoint]]
    set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}]
    set bound [expr {[sta::time_sta_ui [$end data_required_time]] - $launch}]
    set vertex [$end vertex]
    set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    set depth [dict get $depths $name]
    set deepest [expr {max($deepest, $depth)}]
    set shallowest [expr {$shallowest eq "" ? $depth : min($shallowest, $depth)}]
    if {$worst_arrival eq "" || $arrival > [lindex $worst_arrival 0]} {
      set worst_arrival [list $arrival $name $depth]
    }
    if {$worst_margin eq "" || $bound - $arrival < [lindex $worst_margin 0]} {
      set worst_margin [list [expr {$bound - $arrival}] $bound $name]
    }
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew $name]
    }
    if {$arrival > $bound} {
      incr late
    }
  }
  lassign $worst_arrival arrival name depth
  puts [format "%s arrival worst %.3f ns (%.1f%% of the period) at %s, %d levels (%d to %d over all pins)" \
          $kind $arrival [expr {100.0 * $arrival / $period}] $name $depth $shallowest $deepest]
  puts [format "%s slew worst %.3f ns at %s" $kind {*}$worst_slew]
  lassign $worst_margin margin bound name
  puts [format "%s bound %.3f ns at %s, margin %.3f ns" $kind $bound $name $margin]
  set least_margin [expr {$least_margin eq "" ? $margin : min($least_margin, $margin)}]
  if {$late > 0} {
    puts "$kind: $late SCE pin(s) settle after the capture edge"
    incr failures $late
  }
}

if {$failures > 0} {
  finish FAIL "$failures SCE pin(s) beyond the bound"
}
finish PASS [format "scan_en settles at every SCE pin, %.3f ns inside the bound at the closest" $least_margin]
