# ============================================================================
# floorplan.tcl : die and core from the measured cell area
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $::env(PNR_NETLIST)
link_design $top_module
load_timing

# ----------------------------------------------------------------------------
# Measured area, with the growth of the scan flop swap
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set scan_growth [expr {$scan_growth + [$twin_master getWidth] * [$twin_master getHeight] / $um2 - $area}]
    incr flop_count
  }
}
set scan_cell_area [expr {$cell_area + $scan_growth}]

# ----------------------------------------------------------------------------
# Core and die, 3:2 wide
# ----------------------------------------------------------------------------
# Utilization counts standard cells against the core less the macros.
set core_target [expr {$macro_area + $scan_cell_area / $utilization}]

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

# (W - 2m) (W / r - 2m) = core area, solved for the die width W
set m $core_margin
set r $die_aspect
set b [expr {2.0 * $m * (1.0 + 1.0 / $r)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_width_goal [expr {($b + sqrt($b * $b - 4.0 / $r * $c)) / (2.0 / $r)}]
set die_height_goal [expr {$die_width_goal / $r}]

set core_x0 [expr {ceil($m / $site_width) * $site_width}]
set core_y0 [expr {ceil($m / $row_height) * $row_height}]
set core_width  [expr {ceil(($die_width_goal - 2.0 * $m) / $site_width) * $site_width}]
set core_height [expr {ceil(($die_height_goal - 2.0 * $m) / $row_height) * $row_height}]
set derived_core [format "%.2f x %.2f" $core_width $core_height]

# Since the RTL freeze the core keeps the outline that the frozen netlist gave.
lassign $frozen_core core_width core_height
set die_width   [expr {$core_x0 + $core_width + $core_x0}]
set die_height  [expr {$core_y0 + $core_height + $core_y0}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
make_tracks

# ----------------------------------------------------------------------------
# Macro arrangement chosen by the core width
# ----------------------------------------------------------------------------
set sram [$db findMaster $sram_master]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
# Turned rows hold one macro of every channel: capture buffers north,
# waveform buffers south.
set per_turned_row [expr {($macro_count + 1) / 2}]
set four_row_width [expr {4 * $sram_width + 2 * $outer_gap + 2 * $pair_gap + $centre_gap}]
set turned_row_width [expr {$per_turned_row * $sram_height + ($per_turned_row - 1) * $rotated_gap + 2 * $turned_outer_gap}]
if {$core_width >= $four_row_width} {
  set arrangement rows_of_four
} elseif {$core_width >= $turned_row_width && $core_height > 2 * $sram_width} {
  set arrangement turned_rows
} else {
  error "core [format %.1f $core_width] um wide fits neither macro arrangement"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set die_area [expr {$die_width * $die_height}]
set core_area [expr {$core_width * $core_height}]
set report [open $results/floorplan.rpt w]
foreach {name value} [list \
    cell_area_um2        [format %.1f $cell_area] \
    scan_growth_um2      [format %.1f $scan_growth] \
    scan_cell_area_um2   [format %.1f $scan_cell_area] \
    flops_to_swap        $flop_count \
    macros               $macro_count \
    macro_area_um2       [format %.1f $macro_area] \
    derived_core_um      $derived_core \
    core_width_um        [format %.2f $core_width] \
    core_height_um       [format %.2f $core_height] \
    core_area_um2        [format %.1f $core_area] \
    die_width_um         [format %.2f $die_width] \
    die_height_um        [format %.2f $die_height] \
    die_area_um2         [format %.1f $die_area] \
    die_aspect           [format %.4f [expr {$die_width / $die_height}]] \
    utilization          [format %.4f [expr {$scan_cell_area / ($core_area - $macro_area)}]] \
    four_row_width_um    [format %.1f $four_row_width] \
    arrangement          $arrangement] {
  puts $report [format "%-20s %s" $name $value]
  puts [format "floorplan %-20s %s" $name $value]
}
close $report

# ----------------------------------------------------------------------------
# Capture pipelines kept together
# ----------------------------------------------------------------------------
# Each channel's capture unit is placed as one group: a net whose pins all lie
# in one channel's capture FIFO, word register, correction, averager and
# capture buffer, its SRAM included, weighs capture_net_weight in global
# placement. The word register otherwise floats between the FIFO's read mux
# and the correction, which the SRAM's write port pulls the other way, and on
# release 1.1 channel 0's pair stood 1.1 mm apart across the band (the worst
# setup path). With the SRAM's nets left out they lost to the weighted ones,
# and on a trial layout the write data of channel 1 reached the SRAM at
# 1.6 ns. The sample input follows the converter pins and is left out. The
# weights stay on the nets through both placements.
set weighted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set channels [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^g_channel\\?\[(\d+)\\?\]\.u_channel\.u_capture\.(.*)$} [$inst getName] -> channel rest]
        || [string match u_input.* $rest]} {
      set channels {}
      break
    }
    dict set channels $channel 1
  }
  if {[dict size $channels] == 1 && [llength [$net getITerms]] > 1} {
    $net setWeight $capture_net_weight
    incr weighted
  }
}
if {$weighted == 0} {
  error "floorplan: no capture unit nets to weight"
}
puts "floorplan capture nets weighted $capture_net_weight: $weighted"

if {$die_area > $die_area_limit} {
  puts "Warning: die area [format %.0f $die_area] um2 is over the allotment of $die_area_limit um2"
}

save_stage floorplan
