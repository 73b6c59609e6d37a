# ============================================================================
# view_probe.tcl : probe constraints and port slacks for the model check
# ============================================================================

# Clocks, case analysis, loads and derates of the hand-off constraints, and
# a zero delay at every port that they time, on the same clock. Derates on
# library cells reach only the flat block, since the wrapper has none of
# them.
proc probe_constraints {sdc_file flat} {
  set ::port_clocks [dict create]
  set ::clock_periods [dict create]
  set ::late_derate 1.0
  set file [open $sdc_file]
  set lines [split [read $file] "\n"]
  close $file

  set kept [list]
  set delays [list]
  foreach line $lines {
    if {[regexp {^create_clock -name (\S+) -period (\S+) } $line -> clock period]} {
      dict set ::clock_periods $clock $period
      lappend kept $line
    } elseif {[regexp {^(set_case_analysis|set_load) } $line]} {
      lappend kept $line
    } elseif {[regexp {^set_timing_derate } $line] && ($flat || ![string match "*get_lib_cells*" $line])} {
      lappend kept $line
      regexp {^set_timing_derate -late (\S+)$} $line -> ::late_derate
    } elseif {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} \
                 $line -> kind clock port]} {
      if {![dict exists $::port_clocks $port]} {
        dict set ::port_clocks $port $clock
        lappend delays "set_${kind}_delay 0.0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
      }
    }
  }
  if {[dict size $::clock_periods] == 0 || [llength $delays] == 0} {
    error "$sdc_file has no clock or no port delay"
  }
  return [join [concat $kept $delays] "\n"]
}

# A top with the same ports that holds the block as one instance
proc wrapper_verilog {top ports} {
  set buses [dict create]
  set order [list]
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      set name $base
    } else {
      set bit ""
    }
    if {![dict exists $buses $name]} {
      lappend order $name
      dict set buses $name [list $direction [list]]
    }
    if {$bit ne ""} {
      dict set buses $name [list $direction [concat [lindex [dict get $buses $name] 1] $bit]]
    }
  }

  set text "module ${top}_wrapper ([join $order {, }]);\n"
  set connections [list]
  foreach name $order {
    lassign [dict get $buses $name] direction bits
    set range ""
    if {[llength $bits] > 0} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    append text "  $direction $range$name;\n"
    lappend connections ".$name\($name\)"
  }
  append text "  $top u_block ([join $connections {, }]);\n"
  append text "endmodule\n"
  return $text
}

# Worst setup and hold slack from each input and to each output that has a
# clock, or none where no path is timed
proc port_slacks {ports} {
  set text ""
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $::port_clocks $name]} {
      continue
    }
    set direction [get_property $port direction]
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set slack none
      foreach path [find_timing_paths $end $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack ne "none"} {
        set slack [format %.4f $slack]
      }
      append text "port $name $direction $side $slack\n"
    }
  }
  return $text
}
