# ============================================================================
# views.tcl : hand-off abstract, constraints and timing models
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set views $::env(PNR_VIEWS)
set view $::env(PNR_VIEW)
read_db $results/final.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The writer closes every layer in use over the whole die, pins included, so
# a router at the top could not reach them. Each pin is cut out of its
# layer's obstruction with the layer's spacing around it.
proc open_rectangles {width height holes} {
  set ys [list 0.0 $height]
  foreach hole $holes {
    lappend ys [lindex $hole 1] [lindex $hole 3]
  }
  set ys [lsort -real -unique $ys]
  set rectangles [list]
  set previous ""
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set y0 [lindex $ys $i]
    set y1 [lindex $ys [expr {$i + 1}]]
    set spans [list]
    foreach hole $holes {
      lassign $hole x0 hy0 x1 hy1
      if {$hy0 <= $y0 && $hy1 >= $y1} {
        lappend spans [list $x0 $x1]
      }
    }
    set open [list]
    set x 0.0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend open $x $x0
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $width} {
      lappend open $x $width
    }

    # A slab open like the one below extends its rectangles.
    if {$open eq $previous} {
      set count [expr {[llength $open] / 2}]
      for {set k [expr {[llength $rectangles] - $count}]} {$k < [llength $rectangles]} {incr k} {
        lset rectangles $k 3 $y1
      }
      continue
    }
    foreach {x0 x1} $open {
      lappend rectangles [list $x0 $y0 $x1 $y1]
    }
    set previous $open
  }
  return $rectangles
}

if {$view eq "abstract"} {
  set written $views/$top_module.lef
  write_abstract_lef -bloat_occupied_layers $written.raw
  set raw [open $written.raw]
  set lines [split [read $raw] "\n"]
  close $raw

  set tech [ord::get_db_tech]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set holes [dict create]
  set layer ""
  set section ""
  foreach line $lines {
    if {[regexp {^  (PIN|OBS)\M} $line -> section]} {
      continue
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {$section eq "PIN" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set space [expr {double([[$tech findLayer $layer] getSpacing]) / $dbu}]
      dict lappend holes $layer [list [expr {max(0.0, $x0 - $space)}] [expr {max(0.0, $y0 - $space)}] \
        [expr {min($width, $x1 + $space)}] [expr {min($height, $y1 + $space)}]]
    }
  }

  set file [open $written w]
  set section ""
  set layer_cut 0
  foreach line $lines {
    regexp {^  (PIN|OBS|END)\M} $line -> section
    if {$section eq "OBS" && [regexp {^\s+LAYER (\S+) ;} $line -> layer] && [dict exists $holes $layer]} {
      puts $file $line
      foreach rectangle [open_rectangles $width $height [dict get $holes $layer]] {
        puts $file [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rectangle]
      }
      set layer_cut 1
      continue
    }
    if {$section eq "OBS" && [regexp {^\s+LAYER} $line]} {
      set layer_cut 0
    }
    if {$section eq "OBS" && [regexp {^\s+RECT} $line] && $layer_cut} {
      continue
    }
    puts $file $line
  }
  close $file
  file delete $written.raw
  exit 0
}

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------
# With both corners loaded, the fast model would take the slow
# clock-to-output times.
set corners [dict create \
  slow [list $slow_lib ss_100C_1v60 max] \
  fast [list $fast_lib ff_n40C_1v95 min]]
lassign [dict get $corners $::env(PNR_VIEW_CORNER)] library corner_name side

read_liberty $library
read_liberty $::env(PNR_SRAM_LIB)
read_spef $results/final_$side.spef
set ::clock_tree_built 1
read_sdc $::env(PNR_VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The constraints are a copy without driving cells, which the model would
# otherwise count into every arc.
#
# The writer's clock-to-output tables miss the timer's own arrivals by an
# amount that grows with the clock insertion ahead of the register and does
# not change across the table (late 2 to 14 ps above, early up to 1 ps below,
# at ss). Each such table is moved onto the timer's arrival at its first
# point, and the move is checked at the table's far corner.
proc lib_templates {lines} {
  set templates [dict create]
  set name ""
  foreach line $lines {
    if {[regexp {lu_table_template\((\S+)\)} $line -> name]} {
      dict set templates $name [dict create]
    } elseif {$name ne "" && [regexp {(variable_[12]|index_[12])\s*[:(]\s*"?([^";]+)"?} $line -> key value]} {
      dict set templates $name $key [string trim $value]
    } elseif {[regexp {^\s*\}} $line]} {
      set name ""
    }
  }
  return $templates
}

# Clock-to-output tables as {line pin clock side edge template values},
# where line is the first line of the values
proc output_tables {lines} {
  set tables [list]
  set pin ""
  set group [dict create]
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set group [dict create]
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set group [dict create side max]
    } elseif {[regexp {related_pin : "(\S+)"} $line -> clock]} {
      dict set group clock $clock
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
      dict set group type $type
    } elseif {[regexp {sdf_cond} $line]} {
      dict set group side min
    } elseif {[regexp {^\s*cell_(rise|fall)\((\S+)\)} $line -> edge template]} {
      dict set group edge $edge
      dict set group template $template
    } elseif {[regexp {^\s*values\(} $line] && [dict exists $group edge]} {
      if {[dict get $group type] eq "rising_edge"} {
        set rows [list]
        for {set k $index} {1} {incr k} {
          regexp {"([^"]*)"} [lindex $lines $k] -> row
          lappend rows [split $row ","]
          if {[string match "*);*" [lindex $lines $k]]} {
            break
          }
        }
        lappend tables [list $index $pin [dict get $group clock] [dict get $group side] \
          [dict get $group edge] [dict get $group template] $rows]
      }
      dict unset group edge
    }
    incr index
  }
  return $tables
}

# Clock tree path tables as {line clock kind edge template first}, where
# line is the line of the values and kind is min or max
proc tree_tables {lines} {
  set tables [list]
  set pin ""
  set kind ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set kind ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
    } elseif {$kind ne "" && [regexp {^\s*cell_(rise|fall)\((\S+)\)} $line -> edge template]} {
    } elseif {$kind ne "" && [regexp {^\s*values\("([^,"]+)} $line -> first]} {
      if {![string match "*);*" $line]} {
        error "clock tree path of $pin: values on more than one line"
      }
      lappend tables [list $index $pin $kind $edge $template $first]
    }
    incr index
  }
  return $tables
}

# Arrival at an output timed against a clock, or nothing for an output that
# only a path exception bounds (scan_out), whose arrival the timer reports
# without the clock insertion that the model's arc holds
proc output_arrival {port clock side edge} {
  set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] endpoint_clock] eq ""} {
    return ""
  }
  return [get_property [lindex $paths 0] arrival]
}

if {$view eq "model"} {
  set written $views/${top_module}_$corner_name.lib
  write_timing_model -library_name ${top_module}_$corner_name -cell_name $top_module $written.raw
  set raw [open $written.raw]
  set lines [split [read $raw] "\n"]
  close $raw
  set templates [lib_templates $lines]
  set tables [output_tables $lines]
  if {[llength $tables] == 0} {
    error "no clock-to-output table in $written.raw"
  }

  # Tables hold neither derates nor a clock transition at their first point.
  unset_timing_derate
  set_input_transition 0 [all_inputs]
  set_load 0 [all_outputs]
  set shifts [list]
  set largest_shift 0.0
  set left 0
  foreach table $tables {
    lassign $table index pin clock side edge template rows
    set axes [dict get $templates $template]
    if {[dict get $axes variable_1] ne "input_net_transition"
        || [dict get $axes variable_2] ne "total_output_net_capacitance"
        || [lindex [split [dict get $axes index_1] ","] 0] != 0.0} {
      error "$pin: table $template is not indexed by clock transition from 0 and load"
    }
    set arrival [output_arrival $pin $clock $side $edge]
    if {$arrival eq ""} {
      incr left
      continue
    }
    set shift [expr {$arrival - [lindex $rows 0 0]}]
    set largest_shift [expr {max($largest_shift, abs($shift))}]
    lappend shifts [list {*}$table $shift]
  }

  # The writer's clock tree paths span every clocked pin, clock gates
  # included, which the trees clock up to 0.7 ns before the registers on
  # purpose (design plan, clock distribution). A top that balances the block
  # to the model's insertion would then miss the registers' mean, from which
  # every port budget counts. The earliest and the latest path are moved
  # onto the earliest and the latest rising-edge register arrival at their
  # first point (zero clock transition, no derate), and each fall table by
  # the same amount as the rise table beside it.
  set register_arrivals [clock_arrivals $clock_gate_pattern *]
  set tree_moves [list]
  set tree_rise [dict create]
  foreach table [tree_tables $lines] {
    lassign $table index pin kind edge template first
    set arrivals [list]
    dict for {key values} $register_arrivals {
      if {[lindex $key 0] eq $pin} {
        lappend arrivals {*}$values
      }
    }
    if {[llength $arrivals] == 0} {
      error "clock tree path of $pin: no register arrival"
    }
    if {[lindex [split [dict get $templates $template index_1] ","] 0] != 0.0} {
      error "clock tree path of $pin: table $template does not start at a zero transition"
    }
    if {$edge eq "rise"} {
      set target [expr {$kind eq "min" ? [tcl::mathfunc::min {*}$arrivals] : [tcl::mathfunc::max {*}$arrivals]}]
      dict set tree_rise $pin $kind [expr {$target - $first}]
    }
    lappend tree_moves [list $index $pin $kind $edge]
  }
  foreach move $tree_moves {
    lassign $move index pin kind edge
    if {![dict exists $tree_rise $pin $kind]} {
      error "clock tree path of $pin: no $kind rise table"
    }
    set shift [dict get $tree_rise $pin $kind]
    set line [lindex $lines $index]
    regexp {"([^"]*)"} $line -> row
    set values [lmap value [split $row ","] {format %.5f [expr {$value + $shift}]}]
    regsub {"[^"]*"} $line "\"[join $values ,]\"" line
    lset lines $index $line
    if {$edge eq "rise"} {
      puts [format "model: %s %s clock tree path moved by %.4f ns onto the registers" $pin $kind $shift]
    }
  }
  if {[llength $tree_moves] == 0} {
    error "no clock tree path in $written.raw"
  }

  # Far corner of every table, each clock at its own last transition
  set far_transition [dict create]
  set far_load [dict create]
  foreach table $shifts {
    lassign $table index pin clock side edge template rows shift
    set axes [dict get $templates $template]
    if {![dict exists $far_transition $clock]} {
      dict set far_transition $clock [lindex [split [dict get $axes index_1] ","] end]
      set_input_transition [dict get $far_transition $clock] [get_ports $clock]
    }
    if {![dict exists $far_load $pin]} {
      set loads [split [dict get $axes index_2] ","]
      dict set far_load $pin [list [lindex $loads end] [expr {[lindex $loads end] - [lindex $loads 0]}]]
      set_load [lindex [dict get $far_load $pin] 1] [get_ports $pin]
    }
  }
  set largest_miss 0.0
  set checked 0
  foreach table $shifts {
    lassign $table index pin clock side edge template rows shift
    set axes [dict get $templates $template]
    if {[lindex [split [dict get $axes index_1] ","] end] != [dict get $far_transition $clock]
        || [lindex [split [dict get $axes index_2] ","] end] != [lindex [dict get $far_load $pin] 0]} {
      continue
    }
    set miss [expr {[output_arrival $pin $clock $side $edge] - ([lindex $rows end end] + $shift)}]
    if {abs($miss) > 0.002} {
      error [format "%s %s %s from %s: table moved by %.4f ns still misses its far corner by %.4f ns" \
        $pin $side $edge $clock $shift $miss]
    }
    set largest_miss [expr {max($largest_miss, abs($miss))}]
    incr checked
  }
  puts [format "model: %d clock-to-output tables moved, largest move %.4f ns, %d far corners within %.4f ns, %d left as written" \
    [llength $shifts] $largest_shift $checked $largest_miss $left]

  foreach table $shifts {
    lassign $table index pin clock side edge template rows shift
    for {set k 0} {$k < [llength $rows]} {incr k} {
      set values [lmap value [lindex $rows $k] {format %.5f [expr {$value + $shift}]}]
      set line [lindex $lines [expr {$index + $k}]]
      regsub {"[^"]*"} $line "\"[join $values ,]\"" line
      lset lines [expr {$index + $k}] $line
    }
  }
  set file [open $written w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  file delete $written.raw
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints of one mode with the port delays as numbers
# ----------------------------------------------------------------------------
# Port delays count from the mean arrival of the port's clock at the block's
# registers, as the specification defines the budgets, and the delays below
# take it as a number: the arrival at a register near the mean, midway
# between its early and late arrival, as the sign-off's helper measures it.
# That register only stands for the chip's clock, which the chip balances to
# the mean and derates in its own tree, so the block's derate stays off it.
# The sign-off takes that register's late arrival for a -max bound and its
# early one for a -min bound (seen on run 21 at the -max bound of an output
# and the -min bound of an input), so these constraints read an output's
# setup half the register's early-to-late spread worse than the sign-off
# (0.17 ns at ss on run 21) and an input's hold as much better. The 1.0 views
# took the early arrival for output -max, a whole spread worse.
proc reference_arrival {pin side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^ \(clock prop} [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no propagated clock arrival at $pin"
  }
  return $arrival
}

sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

set mode $::env(PNR_VIEW_MODE)
set written $views/${top_module}_${mode}_$corner_name.sdc
write_sdc -digits 4 $written.raw

set raw [open $written.raw]
set lines [split [read $raw] "\n"]
close $raw

set pattern {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\]) (-min|-max) (.*)-reference_pin \[get_pins \{(\S+)\}\] (.*)$}
set insertion [dict create]
set body [list]
foreach line $lines {
  if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} {
    continue
  }
  if {![regexp $pattern $line -> command kind delay clock_option clock bound rest pin ports]} {
    lappend body $line
    continue
  }
  set early [reference_arrival $pin min]
  set late [reference_arrival $pin max]
  dict set insertion $clock [list $early $late]
  set arrival [expr {($early + $late) / 2.0}]
  set sign [expr {$kind eq "input" ? 1 : -1}]
  lappend body [format "%s %.4f %s %s %s%s" $command [expr {$delay + $sign * $arrival}] $clock_option \
    $bound $rest $ports]
}

set file [open $written w]
puts $file "# $top_module, $mode mode at $corner_name"
puts $file "# Port delays include the mean clock insertion, midway between the early and"
puts $file "# late arrival at a register near the mean of each tree (early, late):"
dict for {clock times} $insertion {
  puts $file [format "#   %-8s %.3f ns, %.3f ns" $clock {*}$times]
}
puts $file [join $body "\n"]
close $file
file delete $written.raw
