# ============================================================================
# check_shift_skew.tcl : shift hold across clock domains under port skew
# ============================================================================

set check_name check-shift-skew
source [file join [file dirname [info script]] check_inputs.tcl]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set layout         [input CHECK_DEF]
set sdc_file       [input CHECK_SDC]
set sram_lib       [input CHECK_SRAM_LIB]
set spef_file      [input CHECK_SPEF none]
set fast_spef_file [input CHECK_SPEF_FAST $spef_file]
set skew           [input CHECK_SKEW 0.5]

source [file join [file dirname [info script]] timing_view.tcl]

# A clock port that still drives its registers directly has no tree yet, so
# its clock stays ideal and the port skew alone is analysed.
set clock_ports [list clk_vec clk_smp clk_ahb]
set largest_fanout 0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    finish FAIL "no clock port $port"
  }
  set largest_fanout [expr {max($largest_fanout, [llength [[$bterm getNet] getITerms]])}]
}
if {$largest_fanout > 64} {
  puts "clocks ideal (a clock port drives $largest_fanout pins)"
} else {
  set_propagated_clock [all_clocks]
  puts "clocks propagated"
}

# ----------------------------------------------------------------------------
# Scan data pins
# ----------------------------------------------------------------------------
set scan_pins [get_pins -hierarchical */SCD]
if {[llength $scan_pins] == 0} {
  finish FAIL "no scan data pins"
}
puts "scan data pins [llength $scan_pins]"

# ----------------------------------------------------------------------------
# Hold of crossing scan paths, one clock port late at a time
# ----------------------------------------------------------------------------
# The capture port lagging the launch port is the hold case, so lagging each
# port in turn covers every ordered pair of domains.
set crossings [dict create]
set worst ""
foreach late_clock $clock_ports {
  foreach clock $clock_ports {
    set_clock_latency -source [expr {$clock eq $late_clock ? $skew : 0.0}] [get_clocks $clock]
  }
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -scenes $corner -to $scan_pins \
                 -group_path_count [llength $scan_pins] -endpoint_path_count 1]
    foreach path $paths {
      set launch [get_property [get_property $path startpoint_clock] name]
      set capture [get_property [get_property $path endpoint_clock] name]
      if {$launch eq $capture || $capture ne $late_clock} {
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set key "$start $end"
      if {![dict exists $crossings $key] || $slack < [lindex [dict get $crossings $key] 0]} {
        dict set crossings $key [list $slack $launch $capture $corner]
      }
    }
  }
}

if {[dict size $crossings] == 0} {
  puts "no scan path crosses between clock domains"
}
set negative 0
dict for {key entry} $crossings {
  lassign $entry slack launch capture corner
  lassign $key start end
  puts [format "crossing %-8s -> %-8s hold slack %8.3f ns (%s)  %s -> %s" $launch $capture $slack $corner $start $end]
  if {$slack < 0.0} {
    incr negative
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}

# ----------------------------------------------------------------------------
# Crossings listed by the stitcher
# ----------------------------------------------------------------------------
# Every chain step between domains must have been found above.
set chain_file [input CHECK_CHAINS none]
if {$chain_file ne "none"} {
  if {![file readable $chain_file]} {
    finish FAIL "cannot read $chain_file"
  }
  set listed 0
  set previous_chain ""
  set file [open $chain_file]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\d+) \d+ \S+ \S+ (\S+)} $line -> chain domain]} {
      continue
    }
    if {$chain eq $previous_chain && $domain ne $previous_domain} {
      incr listed
    }
    set previous_chain $chain
    set previous_domain $domain
  }
  close $file
  puts "crossings listed in $chain_file: $listed, found in timing: [dict size $crossings]"
  if {[dict size $crossings] < $listed} {
    finish FAIL "timing found fewer crossings than the chains list"
  }
}

if {$negative > 0} {
  finish FAIL [format "%d of %d crossing scan paths with negative hold slack, worst %.3f ns, port skew %.2f ns" \
                 $negative [dict size $crossings] $worst $skew]
}
if {$worst eq ""} {
  finish PASS [format "no crossing scan paths, port skew %.2f ns" $skew]
}
finish PASS [format "%d crossing scan paths, worst hold slack %.3f ns, port skew %.2f ns" \
               [dict size $crossings] $worst $skew]
