# ============================================================================
# check_floorplan.tcl : placed layout held to the floorplan and scan plan
# ============================================================================

source [file join [file dirname [info script]] pending.tcl]
load_pending
source [file join [file dirname [info script]] read_pin_order.tcl]

# A miss fails the check unless the pending list names its key.
set failures 0
set pending_misses 0
proc item {ok name detail} {
  if {$ok} {
    puts [format "%-4s %-26s %s" ok $name $detail]
  } elseif {[pending_row check-floorplan/$name] ne ""} {
    puts [format "%-4s %-26s %s (pending)" MISS $name $detail]
    incr ::pending_misses
  } else {
    puts [format "%-4s %-26s %s" MISS $name $detail]
    incr ::failures
  }
}

proc finish {} {
  puts "check_floorplan: $::failures miss(es), $::pending_misses pending"
  exit [expr {$::failures > 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set flow_dir [file join [file dirname [info script]] .. flow]
if {[catch {source [file join $flow_dir settings.tcl]} message]} {
  item 0 settings $message
  finish
}
# CHECK_ONLY=pins holds a layout from the pins stage on, which has no scan
# chains yet, to the pin order alone.
set pins_only [expr {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY) eq "pins"}]
set inputs [list $::env(CHECK_DEF)]
if {!$pins_only} {
  lappend inputs $::env(CHECK_CHAINS)
}
foreach file $inputs {
  if {![file readable $file]} {
    item 0 inputs "cannot read $file"
    finish
  }
}
if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $::env(CHECK_DEF)
} message]} {
  item 0 inputs $message
  finish
}
item 1 inputs "$::env(CHECK_DEF)"

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# The placed pins are written out as a pin order file and compared with the
# project's, port by port and then as text.
set order_path [expr {[info exists ::env(CHECK_PIN_ORDER)] ? $::env(CHECK_PIN_ORDER) : $pin_order_file}]
set listed [list]
set placed [list]
if {[catch {read_pin_order $order_path} result]} {
  item 0 pin_order_file $result
} else {
  set listed $result
  item [expr {[llength $listed] > 0}] pin_order_file "[llength $listed] ports in $order_path"
}
set file_pins [dict create]
foreach record $listed {
  dict set file_pins [lindex $record 0] [lrange $record 1 3]
}

set writer [file join [file dirname [info script]] write_pin_order.py]
if {[catch {exec -keepnewline python3 $writer $::env(CHECK_DEF) -} placed_text]} {
  item 0 pin_order_layout [lindex [split $placed_text "\n"] 0]
} elseif {[catch {parse_pin_order $placed_text "pins of $::env(CHECK_DEF)"} result]} {
  item 0 pin_order_layout $result
} else {
  set placed $result
  item 1 pin_order_layout "[llength $placed] signal pins written out"
}

if {[llength $listed] == 0 || [llength $placed] == 0} {
  item 0 pin_order "not compared, since the file or the layout was not read"
} else {
  set layout_pins [dict create]
  foreach record $placed {
    dict set layout_pins [lindex $record 0] [lrange $record 1 3]
  }
  set missing [lmap port [dict keys $file_pins] {expr {[dict exists $layout_pins $port] ? [continue] : $port}}]
  set unlisted [lmap port [dict keys $layout_pins] {expr {[dict exists $file_pins $port] ? [continue] : $port}}]
  item [expr {[llength $missing] + [llength $unlisted] == 0}] pin_ports \
    "[llength $missing] listed and not placed [lrange $missing 0 4], [llength $unlisted] placed and not listed [lrange $unlisted 0 4]"

  set other_edge [list]
  set other_layer [list]
  set moved [list]
  dict for {port fields} $file_pins {
    if {![dict exists $layout_pins $port]} {
      continue
    }
    lassign $fields edge layer position
    lassign [dict get $layout_pins $port] placed_edge placed_layer placed_position
    if {$placed_edge ne $edge} {
      lappend other_edge "$port ($placed_edge, wants $edge)"
    } elseif {$placed_position != $position} {
      lappend moved "$port ($placed_position, wants $position)"
    }
    if {$placed_layer ne $layer} {
      lappend other_layer "$port ($placed_layer, wants $layer)"
    }
  }
  item [expr {[llength $other_edge] == 0}] pin_edges "[llength $other_edge] on another edge [lrange $other_edge 0 4]"
  item [expr {[llength $other_layer] == 0}] pin_order_layers "[llength $other_layer] on another layer [lrange $other_layer 0 4]"
  item [expr {[llength $moved] == 0}] pin_positions "[llength $moved] away from their position [lrange $moved 0 4]"

  set out_of_order [list]
  foreach edge {west east north south} {
    set wanted [lmap record $listed {expr {[lindex $record 1] eq $edge ? [lindex $record 0] : [continue]}}]
    set found [lmap record $placed {expr {[lindex $record 1] eq $edge ? [lindex $record 0] : [continue]}}]
    for {set index 0} {$index < max([llength $wanted], [llength $found])} {incr index} {
      set wanted_port [lindex $wanted $index]
      set found_port [lindex $found $index]
      if {$wanted_port ne $found_port} {
        lappend out_of_order [format "%s pin %d is %s, wants %s" $edge [expr {$index + 1}] \
          [expr {$found_port eq "" ? "none" : $found_port}] [expr {$wanted_port eq "" ? "none" : $wanted_port}]]
        break
      }
    }
  }
  item [expr {[llength $out_of_order] == 0}] pin_order "[llength $out_of_order] edges out of order [join $out_of_order {; }]"

  set order_file [open $order_path]
  set order_text [read $order_file]
  close $order_file
  item [expr {$placed_text eq $order_text}] pin_order_text \
    "placed pins written out [expr {$placed_text eq $order_text ? {equal} : {differ from}}] $order_path"
}

if {$pins_only} {
  finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set aspect [expr {double([$die dx]) / [$die dy]}]
item [expr {abs($aspect - $die_aspect) <= 0.01}] die_aspect [format "%.4f (%.2f to %.2f)" $aspect [expr {$die_aspect - 0.01}] [expr {$die_aspect + 0.01}]]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
item [expr {$die_area <= $die_area_limit}] die_area [format "%.0f um2 (at most %.0f)" $die_area $die_area_limit]

set cell_area 0.0
set macro_area 0.0
set macros [list]
set cells [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set placed_util [expr {$free_area > 0 ? $cell_area / $free_area : 1.0}]
item [expr {$placed_util >= $utilization - 0.005 && $placed_util <= $placed_util_max}] utilization \
  [format "%.3f of the core less the macros (%.3f to %.3f)" $placed_util [expr {$utilization - 0.005}] $placed_util_max]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set srams [lmap inst $macros {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
item [expr {[llength $srams] >= 8 && [llength $srams] % 2 == 0}] macro_count "[llength $srams] $sram_master"

set sram [[ord::get_db] findMaster $sram_master]
set four_row_width [expr {4 * [um [$sram getWidth]] + 2 * $outer_gap + 2 * $pair_gap + $centre_gap}]
if {[um [$core dx]] >= $four_row_width} {
  set allowed {R0 MY}
} else {
  set allowed {R90 MXR90 MYR90 R270}
}
set halo [expr {round($macro_halo * $dbu)}]
set flush [expr {round($flush_limit * $dbu)}]
set grid_step [expr {round($macro_top_pitch * $dbu)}]
set grid_offset [expr {round($macro_top_offset * $dbu)}]
set hard [list]
set soft [list]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} {
    lappend soft $entry
  } else {
    lappend hard $entry
  }
}
proc covers {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
      return 1
    }
  }
  return 0
}

set outlines [list]
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  lappend outlines [list $x0 $y0 $x1 $y1 $name]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER PLACED}
                   && $x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]
                   && $x0 % 5 == 0 && $y0 % 5 == 0}]
  item $legal macro_legal "$name at [um $x0] [um $y0], [$inst getPlacementStatus]"
  item [expr {$orient in $allowed}] macro_orientation "$name $orient (allowed $allowed)"
  set top_error [expr {($y1 - $grid_offset) % $grid_step}]
  set top_error [expr {min($top_error, $grid_step - $top_error)}]
  item [expr {$top_error <= 10}] macro_top_grid "$name top [um $y1] um, [um $top_error] um off the grid"

  set kx0 [expr {max($x0 - $halo, [$core xMin])}]
  set ky0 [expr {max($y0 - $halo, [$core yMin])}]
  set kx1 [expr {min($x1 + $halo, [$core xMax])}]
  set ky1 [expr {min($y1 + $halo, [$core yMax])}]
  item [covers $hard $kx0 $ky0 $kx1 $ky1] macro_keepout "$name halo of $macro_halo um"
}

# Pairwise: no overlap, and a soft blockage in each narrow channel between neighbours
foreach first $outlines {
  lassign $first ax0 ay0 ax1 ay1 aname
  foreach second $outlines {
    lassign $second bx0 by0 bx1 by1 bname
    if {$aname eq $bname} {
      continue
    }
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      item 0 macro_overlap "$aname and $bname"
    }
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$bx0 > $ax1 && $y1 > $y0 && $bx0 - $ax1 > 2 * $halo && $bx0 - $ax1 < $narrow_channel * $dbu} {
      set nearer 0
      foreach third $outlines {
        lassign $third cx0 cy0 cx1 cy1
        if {$cx0 > $ax1 && $cx0 < $bx0 && $cy0 < $y1 && $cy1 > $y0} {
          set nearer 1
        }
      }
      if {!$nearer} {
        set inner_x0 [expr {$ax1 + $halo}]
        set inner_x1 [expr {$bx0 - $halo}]
        item [covers [concat $soft $hard] $inner_x0 $y0 $inner_x1 $y1] macro_channel "between $aname and $bname"
      }
    }
  }
}

set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach outline $outlines {
    lassign $outline x0 y0 x1 y1
    if {[$box xMin] < $x1 + $halo && [$box xMax] > $x0 - $halo && [$box yMin] < $y1 + $halo && [$box yMax] > $y0 - $halo} {
      incr intruders
      break
    }
  }
}
item [expr {$intruders == 0}] keepout_cells "$intruders cells inside a macro halo"

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
set wrong_side [list]
set wrong_layer [list]
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set sides [list]
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {$supply} {
        incr supply_pins
        if {$layer ne $supply_layer || ([lsearch $sides west] < 0 && [lsearch $sides east] < 0)} {
          lappend wrong_side $name
        }
        continue
      }
      if {$layer ni $signal_layers} {
        lappend wrong_layer "$name ($layer)"
      }
      set wanted [expr {[dict exists $file_pins $name] ? [lindex [dict get $file_pins $name] 0] : ""}]
      if {$wanted eq "" || [lsearch $sides $wanted] < 0} {
        lappend wrong_side "$name ($sides, wants $wanted)"
      }
    }
  }
}
item [expr {[llength $wrong_side] == 0}] pin_sides "[llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
item [expr {[llength $wrong_layer] == 0}] pin_layers "[llength $wrong_layer] off $signal_layers [lrange $wrong_layer 0 4]"
item [expr {$supply_pins > 0}] supply_pins "$supply_pins on $supply_layer at the west and east edges"

# Routed signal wires are read from the DEF's NETS section, a layer name at
# the start of each ROUTED or NEW segment. Segments that begin on li1 are the
# vias of pin access, so only the supply layer above counts.
set high_wires 0
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {^\s*(?:\+ ROUTED|NEW) (\S+)} $line -> layer] && $layer eq $supply_layer} {
    incr high_wires
  }
}
close $def_file
item [expr {$signal_layers eq {met1 met2 met3 met4} && $high_wires == 0}] routing_layers \
  "signals on $signal_layers, $high_wires wire segments on $supply_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chain_members [dict create]
set chain_file [open $::env(CHECK_CHAINS)]
set unparsed 0
foreach line [split [read $chain_file] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 5 || ![string is integer [lindex $line 0]]} {
    incr unparsed
    continue
  }
  lassign $line chain position name kind domain
  dict lappend chain_members $chain [list $position $name $kind $domain]
}
close $chain_file
item [expr {$unparsed == 0}] chain_file "$unparsed lines not understood"
item [expr {[dict size $chain_members] == $scan_chains}] chain_count "[dict size $chain_members] of $scan_chains"

# Repair may put buffers or inverter pairs into a link, up to dozens on a
# routed layout, so a link is followed through them and must arrive without
# inversion.
proc follow {net target} {
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 64 && [llength $front] > 0} {incr depth} {
    set next [list]
    foreach entry $front {
      lassign $entry current inverted
      if {$current eq "NULL"} {
        continue
      }
      if {$current eq $target && !$inverted} {
        return 1
      }
      foreach load [$current getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[[$load getInst] getMaster] getName]
        if {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_} $master]} {
          lappend next [list [[[$load getInst] findITerm X] getNet] $inverted]
        } elseif {[regexp {__(inv|bufinv|clkinv)_} $master]} {
          lappend next [list [[[$load getInst] findITerm Y] getNet] [expr {!$inverted}]]
        }
      }
    }
    set front $next
  }
  return 0
}

set seen [dict create]
set lengths [list]
dict for {chain members} $chain_members {
  set members [lsort -integer -index 0 $members]
  lappend lengths [llength $members]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set broken ""
  foreach member $members {
    lassign $member position name kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      set broken "$name missing"
      break
    }
    dict set seen $name 1
    set input [$inst findITerm [expr {$kind eq "lockup" ? "D" : "SCD"}]]
    if {$net eq "NULL" || $input eq "NULL" || ![follow $net [$input getNet]]} {
      set broken "$name not fed by the previous link"
      break
    }
    set net [[$inst findITerm Q] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$broken eq "" && ($port eq "NULL" || $net eq "NULL" || ![follow $net [$port getNet]])} {
    set broken "scan_out\[$chain\] not driven by the last flop"
  }
  item [expr {$broken eq ""}] chain_links "chain $chain, [llength $members] flops $broken"
  set last [lindex [lindex $members end] 1]
  item [expr {![string match *sync_first* $last]}] chain_end "chain $chain ends on $last"
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  item [expr {$longest <= (1.0 + $scan_balance) * $shortest}] chain_balance "$shortest to $longest flops"
}

# Spare flops stay off the chains, which keep their balance.
set outside 0
set spares_on_chains 0
foreach inst $cells {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set on_chain [dict exists $seen [string map {\\ {}} [$inst getName]]]
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spares_on_chains $on_chain
  } elseif {!$on_chain} {
    incr outside
  }
}
item [expr {$outside == 0}] chain_coverage "$outside scan flops in no chain"
item [expr {$spares_on_chains == 0}] chain_spares "$spares_on_chains spare flops on a chain"

finish
