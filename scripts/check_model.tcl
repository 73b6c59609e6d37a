# ============================================================================
# check_model.tcl : timing model against flat timing of the block
# ============================================================================

set check_name check-views-model
source [file join [file dirname [info script]] check_inputs.tcl]
source [file join [file dirname [info script]] view_probe.tcl]

# Rise values of the earliest and latest clock tree paths at a clock pin of
# the model, at the first index of their tables, which must be a zero input
# transition as in the probe, or a scalar
proc model_insertion {clock} {
  set file [open $::model]
  set lines [split [read $file] "\n"]
  close $file
  set first_index [dict create]
  set template ""
  set pin ""
  set kind ""
  set found [dict create]
  foreach line $lines {
    if {[regexp {lu_table_template\((\S+)\)} $line -> template]} {
      continue
    }
    if {$template ne "" && [regexp {index_1\("([^,"]+)} $line -> value]} {
      dict set first_index $template $value
      set template ""
      continue
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      continue
    }
    if {$pin eq $clock && [regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} {
      continue
    }
    if {$kind ne "" && [regexp {cell_rise\((\S+)\)} $line -> table]} {
      if {$table ne "scalar" && (![dict exists $first_index $table] || [dict get $first_index $table] != 0.0)} {
        error "clock tree path of $clock does not start at a zero transition"
      }
      continue
    }
    if {$kind ne "" && [regexp {values\("([^,"]+)} $line -> value]} {
      dict set found $kind $value
      set kind ""
    }
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    return [list]
  }
  return [list [dict get $found min] [dict get $found max]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set corner    [input CHECK_CORNER]
set model     [input CHECK_MODEL]
set sdc_file  [input CHECK_SDC]
set out_dir   [input CHECK_OUT]
set tolerance [input CHECK_TOLERANCE]
set insertion_tolerance [input CHECK_INSERTION_TOLERANCE]

foreach file [list $model $sdc_file $out_dir/wrapper.v $out_dir/flat.txt] {
  if {![file readable $file]} {
    finish FAIL "cannot read $file"
  }
}

# Flat figures, every line of which must be understood
set flat [dict create]
set flat_insertion [dict create]
set file [open $out_dir/flat.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^port (\S+) (input|output) (max|min) (\S+)$} $line -> port direction side slack]} {
    dict set flat [list $port $side] [list $direction $slack]
  } elseif {[regexp {^insertion (\S+) (\S+)$} $line -> clock time]} {
    dict set flat_insertion $clock $time
  } elseif {$line ne ""} {
    close $file
    finish FAIL "$out_dir/flat.txt: not understood: $line"
  }
}
close $file

if {[catch {
  read_liberty $model
  read_verilog $out_dir/wrapper.v
  link_design ${top_module}_wrapper
  set probe [probe_constraints $sdc_file 0]
  set probe_file [open $out_dir/model.sdc w]
  puts $probe_file $probe
  close $probe_file
  read_sdc $out_dir/model.sdc
  set_propagated_clock [all_clocks]
} message]} {
  finish FAIL "inputs: $message"
}
puts "inputs $model, [dict size $flat] flat port figures"

# ----------------------------------------------------------------------------
# Setup, hold and clock-to-output of every port
# ----------------------------------------------------------------------------
# A path in one view and none in the other fails. Inputs that the logic
# ignores have a path in neither.
set failures 0
set compared 0
set untimed 0
set worst 0.0
set worst_key ""
foreach line [split [port_slacks [get_ports *]] "\n"] {
  if {![regexp {^port (\S+) (input|output) (max|min) (\S+)$} $line -> port direction side slack]} {
    continue
  }
  set key [list $port $side]
  if {![dict exists $flat $key]} {
    puts "arc $port $side: not in the flat figures"
    incr failures
    continue
  }
  set flat_slack [lindex [dict get $flat $key] 1]
  dict unset flat $key
  if {$slack eq "none" && $flat_slack eq "none"} {
    incr untimed
    continue
  }
  if {$slack eq "none" || $flat_slack eq "none"} {
    puts "arc $port $side: model $slack, flat $flat_slack"
    incr failures
    continue
  }
  incr compared
  set difference [expr {$slack - $flat_slack}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key "$port $side"
  }
  if {abs($difference) > $tolerance} {
    puts [format "arc %s %s: model %.4f, flat %.4f, off by %.4f ns" $port $side $slack $flat_slack $difference]
    incr failures
  }
}
dict for {key value} $flat {
  puts "arc [join $key { }]: not in the model's figures"
  incr failures
}
puts [format "arcs %d compared, %d timed in neither view, largest difference %.4f ns (%s), tolerance %.4f ns" \
        $compared $untimed $worst $worst_key $tolerance]

# ----------------------------------------------------------------------------
# Clock insertion carried by the model
# ----------------------------------------------------------------------------
# The model holds the block's derates in its setup and hold arcs but not in
# its clock-to-output arcs and clock tree paths, to which the top's derates
# apply as to any cell. Its insertion is the middle of its earliest and
# latest clock tree path under the late derate, the span of the registers'
# late arrivals, and must meet their mean in the flat block.
dict for {clock time} $flat_insertion {
  if {[catch {model_insertion $clock} latencies]} {
    finish FAIL "model: $latencies"
  }
  if {[llength $latencies] != 2} {
    puts "insertion $clock: the model gives no clock tree path"
    incr failures
    continue
  }
  set latencies [lmap latency $latencies {expr {$latency * $::late_derate}}]
  set middle [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2.0}]
  set difference [expr {$middle - $time}]
  set verdict [expr {abs($difference) <= $insertion_tolerance ? "met" : "missed"}]
  puts [format "insertion %-8s model %.3f to %.3f, middle %.3f, flat mean %.3f, off by %.3f ns: %s" \
          $clock {*}$latencies $middle $time $difference $verdict]
  if {$verdict eq "missed"} {
    incr failures
  }
}

if {$compared == 0} {
  finish FAIL "no arc compared"
}
if {$failures > 0} {
  finish FAIL "$failures figure(s) of the $corner model off or missing"
}
finish PASS "$compared arcs within $tolerance ns and every clock insertion within $insertion_tolerance ns at $corner"
