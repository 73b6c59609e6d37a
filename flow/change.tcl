# ============================================================================
# change.tcl : metal-only change on the base's final database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

proc refuse {message} {
  puts "change: refused: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Edit file
# ----------------------------------------------------------------------------
# Every line is read before the database, so that a line that would touch
# a cell stops the stage with nothing done.
set cell_keywords {add insert place remove delete resize size swap replace buffer unbuffer}
set edit_path $::env(PNR_CHANGE_EDIT)
if {![file readable $edit_path]} {
  refuse "no edit file $edit_path"
}
set edits [list]
set handle [open $edit_path]
set number 0
foreach text [split [read $handle] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $text ""]]
  if {$line eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  set keyword [lindex $fields 0]
  if {[string tolower $keyword] in $cell_keywords} {
    refuse "line $number: '$keyword' would add, remove, place or resize a cell, and a metal-only change can do none of these"
  }
  if {$keyword ni {connect move}} {
    refuse "line $number: unknown keyword '$keyword'"
  }
  if {[llength $fields] != 3 || [string first / [lindex $fields 1]] < 0} {
    if {$keyword eq "move"} {
      refuse "line $number: 'move' takes a sink pin (INSTANCE/PIN) and a net or pin; a cell is never placed"
    }
    refuse "line $number: 'connect' takes a spare pin (INSTANCE/PIN) and a net or pin"
  }
  lappend edits [list $number {*}$fields]
}
close $handle
if {[llength $edits] == 0} {
  refuse "$edit_path holds no edit"
}

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# The components of the database must give the released base's checksum,
# which the record keeps for the DEF written beside it.
read_db $::env(PNR_CHANGE_BASE)
set block [ord::get_db_block]

# One line an instance, as the checksum script reads the DEF: orientations
# by their DEF names, and FIRM and LOCKED written as FIXED.
proc component_lines {} {
  set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
  set lines [list]
  foreach inst [$::block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {FIRM LOCKED FIXED}} {
      set status FIXED
    } elseif {$status ni {PLACED COVER}} {
      lappend lines "[$inst getName] [[$inst getMaster] getName] UNPLACED - - -"
      continue
    }
    lassign [$inst getLocation] x y
    lappend lines "[$inst getName] [[$inst getMaster] getName] $status $x $y [dict get $orients [$inst getOrient]]"
  }
  return [lsort $lines]
}

set base_components [component_lines]
if {![info exists ::env(PNR_CHANGE_COMPONENTS)] || $::env(PNR_CHANGE_COMPONENTS) eq ""} {
  refuse "no released checksum of the base's components was given"
}
set components_sum [lindex [exec sha256sum << "[join $base_components \n]\n"] 0]
if {$components_sum ne $::env(PNR_CHANGE_COMPONENTS)} {
  refuse "the components of $::env(PNR_CHANGE_BASE) give $components_sum, not the released $::env(PNR_CHANGE_COMPONENTS)"
}
puts "change: the database's components match the released base ($components_sum)"

# ----------------------------------------------------------------------------
# Edits checked against the base
# ----------------------------------------------------------------------------
# Names are those of the database and the DEF. A name with plain brackets,
# as the netlist writes it, is also tried with them escaped.
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL" && [string first "\\" $name] < 0} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc find_pin {token} {
  set cut [string last / $token]
  set inst [find_object Inst [string range $token 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    return [list NULL NULL]
  }
  return [list $inst [$inst findITerm [string range $token [expr {$cut + 1}] end]]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_signal {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# Net of a pin once the earlier lines are applied: a name, or empty
proc planned_net {iterm} {
  set name [pin_name $iterm]
  if {[dict exists $::planned $name]} {
    return [dict get $::planned $name]
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc is_tie_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_master} {
      return 1
    }
  }
  return 0
}

set planned [dict create]
set edited_on [dict create]
set new_nets [list]
set actions [list]
foreach edit $edits {
  lassign $edit number keyword source target
  set cut [string last / $source]
  set source_inst_name [string range $source 0 [expr {$cut - 1}]]
  set source_pin_name [string range $source [expr {$cut + 1}] end]

  if {$keyword eq "connect" && ![string match ${spare_prefix}* $source_inst_name]} {
    refuse "line $number: $source_inst_name is not a spare cell; connect takes a pin of a ${spare_prefix}* instance"
  }
  lassign [find_pin $source] inst iterm
  if {$inst eq "NULL"} {
    if {$keyword eq "connect"} {
      refuse "line $number: no spare instance $source_inst_name"
    }
    refuse "line $number: no instance $source_inst_name"
  }
  if {$iterm eq "NULL" || ![is_signal $iterm]} {
    refuse "line $number: [[$inst getMaster] getName] has no signal pin $source_pin_name"
  }
  set source_name [pin_name $iterm]
  if {[dict exists $edited_on $source_name]} {
    refuse "line $number: $source_name was already edited on line [dict get $edited_on $source_name]"
  }
  set output [expr {[[$iterm getMTerm] getIoType] ne "INPUT"}]
  set current [planned_net $iterm]
  if {$keyword eq "move" && $output} {
    refuse "line $number: $source_name is an output; only a sink pin can move"
  }
  if {$keyword eq "connect" && $output && $current ne ""} {
    refuse "line $number: $source_name already drives $current"
  }
  if {$keyword eq "connect" && !$output && $current ne "" && ![is_tie_net $current]} {
    refuse "line $number: $source_name is on $current, which is not a tie net; take it off with move"
  }

  # Target: a pin, whose net is joined or made, or a net
  set net_name ""
  set target_iterm NULL
  if {[string first / $target] >= 0} {
    lassign [find_pin $target] target_inst target_iterm
    if {$target_iterm ne "NULL" && ![is_signal $target_iterm]} {
      refuse "line $number: $target is a supply pin"
    }
  }
  if {$target_iterm ne "NULL"} {
    set target_name [pin_name $target_iterm]
    set net_name [planned_net $target_iterm]
    if {$net_name eq ""} {
      if {[dict exists $edited_on $target_name]} {
        refuse "line $number: $target_name was already edited on line [dict get $edited_on $target_name]"
      }
      set net_name [string map {/ _} $target_name]
      if {[$block findNet $net_name] ne "NULL" || $net_name in $new_nets} {
        refuse "line $number: a net $net_name exists already"
      }
      lappend new_nets $net_name
      dict set planned $target_name $net_name
      dict set edited_on $target_name $number
      lappend actions [list $number $target_iterm $net_name]
    }
  } else {
    set net [find_object Net $target]
    if {$net eq "NULL" && $target ni $new_nets} {
      refuse "line $number: no net or pin $target"
    }
    if {$net ne "NULL"} {
      if {[$net getSigType] in {POWER GROUND}} {
        refuse "line $number: $target is a supply net"
      }
      set net_name [$net getName]
    } else {
      set net_name $target
    }
  }
  if {$net_name eq $current} {
    refuse "line $number: $source_name is on $net_name already"
  }
  dict set planned $source_name $net_name
  dict set edited_on $source_name $number
  lappend actions [list $number $iterm $net_name]
}

# Every net that an edit joins ends with exactly one driver.
proc planned_pins {net_name} {
  set pins [list]
  set net [$::block findNet $net_name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[planned_net $iterm] eq $net_name} {
        lappend pins $iterm
      }
    }
  }
  dict for {name planned_name} $::planned {
    if {$planned_name eq $net_name} {
      lappend pins [lindex [find_pin $name] 1]
    }
  }
  return [lsort -unique $pins]
}

foreach net_name [lsort -unique [lmap action $actions {lindex $action 2}]] {
  set drivers 0
  set pins [planned_pins $net_name]
  foreach iterm $pins {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      incr drivers
    }
  }
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        incr drivers
      }
    }
  }
  if {$drivers != 1} {
    refuse "net $net_name would have $drivers drivers"
  }
}

# ----------------------------------------------------------------------------
# Routing set-up as in the route stage
# ----------------------------------------------------------------------------
# Every library cell is barred, so that no step below can add or swap one.
load_tree_modes
set_dont_use [get_lib_cells *]
set_layers

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Spare cells, their tie nets and the clock nets are kept from repair in the
# base, and a kept instance or net refuses a new connection, so each is
# released for its own edit only.
remove_fillers
set start [clock seconds]
global_route -start_incremental

set touched [dict create]
foreach action $actions {
  lassign $action number iterm net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "change: line $number: new net $net_name"
  }
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept [list]
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend kept $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched $net_name $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "change: line $number: [pin_name $iterm] from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set global_seconds [expr {[clock seconds] - $start}]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set start [clock seconds]
detailed_route -output_drc $results/change_drc.rpt -verbose 1
set detailed_seconds [expr {[clock seconds] - $start}]
puts "change: incremental global route $global_seconds s, detailed route $detailed_seconds s"

# A violation left is first bridged in metal; no cell is added for it.
set antennas [check_antennas]
if {$antennas > 0} {
  puts "change: $antennas antenna violations after routing, bridged in metal"
  repair_antennas $diode_master -jumper_only
  detailed_route -output_drc $results/change_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Fill as in the final stage
# ----------------------------------------------------------------------------
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures [list]

# The cells, fill included, are the base's in the same places.
set changed_components 0
foreach line [component_lines] base_line $base_components {
  if {$line ne $base_line} {
    incr changed_components
    if {$changed_components <= 20} {
      puts "change: component differs: '$line', base '$base_line'"
    }
  }
}
if {$changed_components > 0} {
  lappend failures "$changed_components components differ from the base"
}

set unrouted 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    puts "change: unrouted net $name"
    incr unrouted
  }
}

detailed_route -check_only -output_drc $results/change_drc.rpt
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $results/change_antenna.rpt]
set faults [wiring_faults]
foreach {count label} [list $unrouted "edited nets unrouted" $violations "router violations" \
                            $antennas "antenna violations" $faults "wiring faults"] {
  if {$count != 0} {
    lappend failures "$count $label"
  }
}

# ----------------------------------------------------------------------------
# Database, DEF and netlists
# ----------------------------------------------------------------------------
write_db $results/change.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_power.v

# ----------------------------------------------------------------------------
# Nets rerouted
# ----------------------------------------------------------------------------
# Nets whose DEF entry differs from the base's: the edited ones, and any
# that the router moved to make way.
proc def_nets {path} {
  set nets [dict create]
  set handle [open $path]
  set inside 0
  set name ""
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {$name eq ""} {
      if {![regexp {^\s*-\s+(\S+)} $line -> name]} {
        error "change: unread line in the NETS of $path: $line"
      }
      set text ""
    }
    append text $line "\n"
    if {[string index [string trimright $line] end] eq ";"} {
      dict set nets $name $text
      set name ""
    }
  }
  close $handle
  if {!$inside || [dict size $nets] == 0} {
    error "change: no NETS section in $path"
  }
  return $nets
}

set base_nets [def_nets $::env(PNR_CHANGE_BASE_DEF)]
set change_nets [def_nets $results/final.def]
set rerouted [list]
dict for {name text} $change_nets {
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $text} {
    lappend rerouted $name
  }
}
dict for {name text} $base_nets {
  if {![dict exists $change_nets $name]} {
    lappend rerouted $name
  }
}
unset base_nets change_nets
set report [open $results/rerouted_nets.txt w]
set moved 0
foreach name [lsort $rerouted] {
  if {[dict exists $touched $name]} {
    puts $report "$name edited"
  } else {
    puts $report "$name moved"
    incr moved
  }
}
close $report

# ----------------------------------------------------------------------------
# Extraction and slack at both corners in both modes
# ----------------------------------------------------------------------------
extract_open final
set open_slack [slack_open final $results/final.def]

set report [open $results/change.rpt w]
proc report_line {key value} {
  puts $::report [format "%-32s %s" $key $value]
  puts [format "change %-32s %s" $key $value]
}
report_line edits [llength $edits]
report_line nets_edited [dict size $touched]
report_line nets_rerouted [llength $rerouted]
report_line nets_moved_by_router $moved
report_line global_route_s $global_seconds
report_line detailed_route_s $detailed_seconds
report_line components_changed $changed_components
report_line router_violations $violations
report_line antenna_violations $antennas
report_line wiring_faults $faults
foreach mode {func shift} {
  foreach {corner corner_name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    report_line setup/$mode/$corner_name [format %.3f [dict get $open_slack $mode $corner max]]
    report_line hold/$mode/$corner_name [format %.3f [dict get $open_slack $mode $corner min]]
  }
}
close $report

if {[llength $failures] > 0} {
  puts "change: failed: [join $failures {, }]"
  exit 1
}
puts "change: [llength $edits] edits applied, [llength $rerouted] nets rerouted"
