# ============================================================================
# crossing_hold.tcl : shift-mode hold of the functional crossings under skew
# ============================================================================
# A report for the integration notes. In shift mode the sign-off times the
# data pins of every register, and between clock domains these paths are
# live in a capture cycle that pulses more than one domain on the same tester
# edge. For each clock pin lagging the other two by the given skews, it prints
# the register-to-register crossing endpoints into that domain other than
# scan data pins (which the shift-skew check covers), how many miss hold and
# the worst slack, at each corner. It fails only when it cannot run.

set check_name crossing-hold
source [file join [file dirname [info script]] check_inputs.tcl]

set layout         [input CHECK_DEF]
set sdc_file       [input CHECK_SDC]
set sram_lib       [input CHECK_SRAM_LIB]
set spef_file      [input CHECK_SPEF]
set fast_spef_file [input CHECK_SPEF_FAST]
set skews          [input CHECK_SKEWS "0.0 0.5"]

source [file join [file dirname [info script]] timing_view.tcl]
set_propagated_clock [all_clocks]

set clocks {clk_vec clk_smp clk_ahb}
foreach skew $skews {
  set total 0
  foreach late $clocks {
    foreach clock $clocks {
      set_clock_latency -source [expr {$clock eq $late ? $skew : 0.0}] [get_clocks $clock]
    }
    foreach corner {slow fast} {
      set count 0
      set negative 0
      set worst ""
      set worst_path ""
      foreach launch $clocks {
        if {$launch eq $late} {
          continue
        }
        foreach path [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $late] \
                        -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
          set start [get_property $path startpoint]
          set end [get_full_name [get_property $path endpoint]]
          # Port delays are read before the tree here, so paths from ports are
          # left to the port reports; scan data pins are the shift-skew check's.
          if {[llength [get_ports -quiet [get_full_name $start]]] > 0 || [string match */SCD $end]} {
            continue
          }
          incr count
          set slack [get_property $path slack]
          if {$slack < 0.0} {
            incr negative
          }
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_path "[get_full_name $start] -> $end"
          }
        }
      }
      if {$worst eq ""} {
        puts [format "crossing-hold skew %.2f into %-8s %-4s: no crossing endpoint" $skew $late $corner]
        continue
      }
      puts [format "crossing-hold skew %.2f into %-8s %-4s: %5d endpoints, %5d negative, worst %+.3f ns  %s" \
              $skew $late $corner $count $negative $worst $worst_path]
    }
  }
}
puts "crossing-hold: done"
exit 0
