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
if {$view eq "model"} {
  write_timing_model -library_name ${top_module}_$corner_name -cell_name $top_module \
    $views/${top_module}_$corner_name.lib
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints of one mode with the port delays as numbers
# ----------------------------------------------------------------------------
# Port delays count from the clock arrival at a register near the mean of
# its tree, which the delays below take as a number. Each takes the arrival
# that the timer pairs with it: the late one for input -max and output -min,
# the early one for input -min and output -max. Inputs then time exactly as
# in the sign-off. Outputs lose the credit for the clock path that they share
# with the reference register, 0.2 to 0.4 ns at ss, and are the safer for it.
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
  set arrival [expr {($kind eq "input") == ($bound eq "-max") ? $late : $early}]
  set sign [expr {$kind eq "input" ? 1 : -1}]
  lappend body [format "%s %.4f %s %s %s%s" $command [expr {$delay + $sign * $arrival}] $clock_option \
    $bound $rest $ports]
}

set file [open $written w]
puts $file "# $top_module, $mode mode at $corner_name, as the sign-off times it"
puts $file "# Port delays include the clock insertion at a register near the mean of each"
puts $file "# tree, early and late:"
dict for {clock times} $insertion {
  puts $file [format "#   %-8s %.3f ns, %.3f ns" $clock {*}$times]
}
puts $file [join $body "\n"]
close $file
file delete $written.raw
