# ============================================================================
# common.tcl : settings, checkpoints and timing set-up for every stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. tools pnr_hooks.tcl]
set results $::env(PNR_RESULTS)

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
proc save_stage {name} {
  write_db  $::results/$name.odb
  write_def $::results/$name.def
}

# ----------------------------------------------------------------------------
# Scan twin of a plain flop master, or an empty string
# ----------------------------------------------------------------------------
proc scan_twin {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $master_name -> kind drive]} {
    return ""
  }
  set db [ord::get_db]
  foreach size [list $drive 1 2 4] {
    set name sky130_fd_sc_hd__s${kind}_$size
    if {[$db findMaster $name] ne "NULL" && ![dict exists $::dont_use $name]} {
      return $name
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Restricted cell list
# ----------------------------------------------------------------------------
set dont_use [dict create]
set list_file [open $::env(PNR_DONT_USE)]
foreach cell [split [read $list_file] "\n"] {
  set cell [string trim $cell]
  if {$cell ne "" && ![string match "#*" $cell]} {
    dict set dont_use $cell 1
  }
}
close $list_file

# ----------------------------------------------------------------------------
# Corners, constraints and wire model
# ----------------------------------------------------------------------------
# Derates for OCV and for the typical-only SRAM view come with the SDC. Wire
# estimates follow the kit's worst-case extraction rules, which the sign-off
# reads at the slow corner: a single layer's values gave about half the wire
# capacitance and left 2.9 ns of setup to find after routing.
proc load_timing {} {
  define_corners slow fast
  read_liberty -corner slow $::slow_lib
  read_liberty -corner slow $::env(PNR_SRAM_LIB)
  read_liberty -corner fast $::fast_lib
  read_liberty -corner fast $::env(PNR_SRAM_LIB)
  read_sdc $::env(PNR_SDC)

  set_extraction_rules_file $::rc_max_rules
  set_dont_use [dict keys $::dont_use]
}

# ----------------------------------------------------------------------------
# Both modes at both corners, for the stages behind the clock tree
# ----------------------------------------------------------------------------
# Each mode is timed at the slow corner for setup and at the fast corner for
# hold, as the sign-off reads them. The SRAM has one typical view for both.
proc load_modes {} {
  read_liberty $::slow_lib
  read_liberty $::fast_lib
  read_liberty $::env(PNR_SRAM_LIB)
  read_sdc -mode func  $::env(PNR_SDC)
  read_sdc -mode shift $::env(PNR_SDC_SHIFT)
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [list $::slow_lib $::env(PNR_SRAM_LIB)]
    define_scene ${mode}_fast -mode $mode -liberty [list $::fast_lib $::env(PNR_SRAM_LIB)]
  }

  set_extraction_rules_file $::rc_max_rules
  set_dont_use [dict keys $::dont_use]
}

# Constraints read again once the tree stands, so that port budgets count from
# the mean clock arrival at the registers
proc reload_modes {} {
  set ::clock_tree_built 1
  read_sdc -mode func  $::env(PNR_SDC)
  read_sdc -mode shift $::env(PNR_SDC_SHIFT)
}

# Both modes behind the tree, with propagated clocks
proc load_tree_modes {} {
  load_modes
  reload_modes
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# ----------------------------------------------------------------------------
# Scan-enable distribution
# ----------------------------------------------------------------------------
# Nets from the scan_en port through its buffers to the scan-enable pins
proc scan_enable_nets {} {
  set nets [list]
  set pending_nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $pending_nets] > 0} {
    set net [lindex $pending_nets 0]
    set pending_nets [lrange $pending_nets 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCE"} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending_nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc keep_scan_enable {keep} {
  foreach net [scan_enable_nets] {
    $net setDoNotTouch $keep
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch $keep
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# met5 carries the grid alone, and clock nets above the leaves stay on met3
# and met4. Lower layers lose more capacity, since pin access and the rails
# crowd them first.
proc set_layers {} {
  set_routing_layers -signal [lindex $::signal_layers 0]-[lindex $::signal_layers end] \
    -clock [lindex $::clock_layers 0]-[lindex $::clock_layers end]
  foreach {layer share} $::route_adjustment {
    set_global_routing_layer_adjustment $layer $share
  }
}

# ----------------------------------------------------------------------------
# Extracted parasitics, max rules at the slow corner and min at the fast
# ----------------------------------------------------------------------------
# Stage reports take their wires from OpenROAD's extractor, which the sign-off
# runs, on a DEF of the stage. On the release layout the router's own
# extraction read 8% more wire capacitance in all, yet the sign-off read up to
# 18% more slew on single pins, and single setup paths lay up to 0.16 ns apart.
# The repair rounds of the routed layout still extract by themselves.
proc extract_open {stage} {
  set def $::results/${stage}_extracted.def
  write_def $def

  set runs [dict create]
  foreach {side rules} [list max $::rc_max_rules min $::rc_min_rules] {
    set script $::results/${stage}_extract_$side.tcl
    set file [open $script w]
    puts $file [string map [list @LEFS@ [list $::tech_lef $::cell_lef $::sram_lef] @DEF@ [list $def] \
      @RULES@ [list $rules] @SPEF@ [list $::results/${stage}_$side.spef]] {
if {[catch {
  foreach lef {@LEFS@} {
    read_lef $lef
  }
  read_def @DEF@
  extract_parasitics -ext_model_file @RULES@
  write_spef @SPEF@
} message]} {
  puts "extraction failed: $message"
  exit 1
}}]
    close $file
    dict set runs $side [open "|openroad -no_splash -no_init -threads 1 -exit $script 2>@1" r]
  }

  dict for {side channel} $runs {
    set text [read $channel]
    if {[catch {close $channel} message]} {
      puts -nonewline $text
      error "extraction of $stage at $side failed: $message"
    }
    foreach line [split $text "\n"] {
      if {[string match {*RCX-0045*} $line]} {
        puts "$stage $side: $line"
      }
    }
  }
  file delete $def
}

# ----------------------------------------------------------------------------
# Layout, parasitics and constraints in an OpenROAD session of its own
# ----------------------------------------------------------------------------
# The lines of a generated script that load one corner's libraries, the
# stage's DEF and one extraction, and one mode's constraints behind the built
# tree, as the sign-off loads them: the wires before the constraints, whose
# port delays find the mean clock arrival on them.
proc open_timing_load {libraries def spef sdc} {
  return [string map [list @LEFS@ [list $::tech_lef $::cell_lef $::sram_lef] @DEF@ [list $def] \
    @LIBS@ [list $libraries] @SPEF@ [list $spef] @SDC@ [list $sdc]] {  foreach library @LIBS@ {
    read_liberty $library
  }
  foreach lef {@LEFS@} {
    read_lef $lef
  }
  read_def @DEF@
  read_spef @SPEF@
  set ::clock_tree_built 1
  read_sdc @SDC@
  set_propagated_clock [all_clocks]}]
}

# ----------------------------------------------------------------------------
# Worst slack of each mode and corner, timed by OpenROAD one scene a session
# ----------------------------------------------------------------------------
# The router's timer takes the reference register of an output port's delay
# at its early arrival and credits the tree that it shares with the launch
# register; OpenROAD, which the sign-off runs, takes it at its late arrival.
# On run 21 the two read the same output 0.10 to 0.36 ns apart (0.194 ns at
# cnv_dac_data[24]: -0.014 ns here against +0.181 ns in the sign-off), while
# internal paths agreed within 0.001 ns. The stage's slack rows are therefore
# read from OpenROAD on the stage's DEF and extracted wires, with one corner
# and one mode loaded a session, as the sign-off reads them; the router's own
# figures stay in the stage's slack report beside them.
proc slack_open {stage def} {
  set libraries [dict create slow $::slow_lib fast $::fast_lib]
  set sdcs [dict create func $::env(PNR_SDC) shift $::env(PNR_SDC_SHIFT)]
  set spefs [dict create slow $::results/${stage}_max.spef fast $::results/${stage}_min.spef]
  set runs [dict create]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set script $::results/${stage}_slack_${mode}_$corner.tcl
      set file [open $script w]
      set load [open_timing_load [list [dict get $libraries $corner] $::env(PNR_SRAM_LIB)] $def \
        [dict get $spefs $corner] [dict get $sdcs $mode]]
      puts $file [string map [list @LOAD@ $load @SPEF@ [list [dict get $spefs $corner]] \
        @SCENE@ [list $mode $corner]] {
if {[catch {
@LOAD@
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef @SPEF@
  puts [format "scene %s %s setup %.4f hold %.4f" @SCENE@ \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
} message]} {
  puts "timing failed: $message"
  exit 1
}}]
      close $file
      dict set runs "$mode $corner" [open "|openroad -no_splash -no_init -threads 2 -exit $script 2>@1" r]
    }
  }

  set found [dict create]
  dict for {scene channel} $runs {
    set text [read $channel]
    if {[catch {close $channel} message]} {
      puts -nonewline $text
      error "timing of $stage in $scene failed: $message"
    }
    set lines [regexp -all -inline -line {^scene \S+ \S+ setup \S+ hold \S+$} $text]
    if {[llength $lines] != 1} {
      puts -nonewline $text
      error "timing of $stage in $scene printed [llength $lines] slack lines"
    }
    lassign [lindex $lines 0] - mode corner - setup - hold
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      error "timing of $stage in $scene: unread slack line [lindex $lines 0]"
    }
    dict set found $mode $corner [dict create max $setup min $hold]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clock-pin transition at the typical corner
# ----------------------------------------------------------------------------
# A transition check on the clock pins, read by OpenROAD in a session of its
# own on a DEF of the layout and its maximum extraction. The body prints one
# "over" line for each pin over its limit with each driver, and counts the
# pins it timed in count. Returns the session's output.
proc clock_slew_session {stage name libraries what body} {
  set def $::results/${stage}_$name.def
  write_def $def
  set script $::results/${stage}_$name.tcl
  set file [open $script w]
  set spef $::results/${stage}_max.spef
  set load [open_timing_load $libraries $def $spef $::env(PNR_SDC)]
  puts $file [string map [list @LOAD@ $load @SPEF@ [list $spef] @BODY@ $body] {
if {[catch {
@LOAD@
  read_spef @SPEF@@BODY@
  puts "clock pins $count"
} message]} {
  puts "timing failed: $message"
  exit 1
}}]
  close $file
  set channel [open "|openroad -no_splash -no_init -threads 4 -exit $script 2>@1" r]
  set text [read $channel]
  if {[catch {close $channel} message]} {
    puts -nonewline $text
    error "$what of $stage failed: $message"
  }
  if {![regexp -line {^clock pins (\d+)$} $text -> count] || $count == 0} {
    puts -nonewline $text
    error "$what of $stage: no clock pin timed"
  }
  file delete $def
  return $text
}

# The pins over and a dict of driver pin to {master slew}, the worst slew of
# its pins, from the "over" lines of a session
proc over_drivers {text} {
  set drivers [dict create]
  set pins 0
  foreach line [split $text "\n"] {
    if {[regexp {^over (\S+) (\S+) (\S+) (\S+)$} $line -> pin slew driver master]} {
      incr pins
      if {![dict exists $drivers $driver] || $slew > [lindex [dict get $drivers $driver] 1]} {
        dict set drivers $driver [list $master $slew]
      }
    }
  }
  return [list $pins $drivers]
}

# The register clock pins whose transition at tt exceeds the limit's share,
# with their drivers (clock_pin_slew_limit in the settings says why), and the
# tighter limit on the leaves of spare flops. Returns the number of pins
# over, the dict of over_drivers, and the count and worst transition of the
# spare flops' leaves.
proc clock_pins_over {stage limit spare_limit} {
  set body [string map [list @LIMIT@ $limit @SPARE_LIMIT@ $spare_limit @SPARE@ $::spare_prefix] {
  set spare_nets [dict create]
  foreach pin [get_pins -quiet @SPARE@*/CLK] {
    dict set spare_nets [get_full_name [get_nets -of_objects $pin]] 0.0
  }
  set count 0
  foreach pin [all_registers -clock_pins] {
    incr count
    set slew [get_property $pin slew_max]
    set net [get_full_name [get_nets -of_objects $pin]]
    set limit @LIMIT@
    if {[dict exists $spare_nets $net]} {
      set limit @SPARE_LIMIT@
      dict set spare_nets $net [expr {max([dict get $spare_nets $net], $slew)}]
    }
    if {$slew <= $limit} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      puts [format "over %s %.4f %s %s" [get_full_name $pin] $slew [get_full_name $driver] \
        [get_property [get_cells -of_objects $driver] ref_name]]
    }
  }
  dict for {net slew} $spare_nets {
    puts [format "spare leaf %s %.4f" $net $slew]
  }}]
  set text [clock_slew_session $stage clock_pins [list $::typical_lib $::env(PNR_SRAM_LIB)] \
              "clock-pin transition" $body]
  regexp -line {^clock pins (\d+)$} $text -> count
  lassign [over_drivers $text] pins drivers
  set spare_leaves 0
  set spare_worst 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^spare leaf (\S+) (\S+)$} $line -> net slew]} {
      incr spare_leaves
      set spare_worst [expr {max($spare_worst, $slew)}]
    }
  }
  puts [format "%s clock pins over %.3f ns at tt (%.3f ns on the %d leaves of spare flops, worst %.4f ns):\
    %d of %d, %d drivers" $stage $limit $spare_limit $spare_leaves $spare_worst $pins $count [dict size $drivers]]
  return [list $pins $drivers $spare_leaves $spare_worst]
}

# Tree nets at ss: the clock inputs of the tree's buffers and delay cells and
# the register clock pins over the limit, with their drivers. The tree's nets
# are kept from repair, so the routed round sizes their drivers itself.
proc clock_nets_over_ss {stage limit} {
  set body [string map [list @LIMIT@ $limit] {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -filter "ref_name =~ *__clkbuf_* || ref_name =~ *__clkdlybuf*"] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
  set count 0
  foreach pin $pins {
    incr count
    set slew [get_property $pin slew_max]
    if {$slew <= @LIMIT@} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      puts [format "over %s %.4f %s %s" [get_full_name $pin] $slew [get_full_name $driver] \
        [get_property [get_cells -of_objects $driver] ref_name]]
    }
  }}]
  set text [clock_slew_session $stage clock_nets [list $::slow_lib $::env(PNR_SRAM_LIB)] \
              "clock-net transition" $body]
  set drivers [lindex [over_drivers $text] 1]
  puts [format "%s tree drivers over %.3f ns at ss: %d" $stage $limit [dict size $drivers]]
  return $drivers
}

proc read_extracted {stage} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_slow $::results/${stage}_max.spef
    read_spef -corner ${mode}_fast $::results/${stage}_min.spef
  }
}

# The SDC picks the register nearest the mean clock arrival as the reference
# of every port delay when it is read. It is read again once the extracted
# wires are in, and the wires once more after it, as in the sign-off. Picked
# before extraction, the reference of the vector bus lay 0.040 ns late at ss
# on the release layout, and its inputs lost that much setup.
proc load_extracted {stage} {
  extract_open $stage
  read_extracted $stage
  reload_modes
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
  read_extracted $stage
}

# ----------------------------------------------------------------------------
# Insertion delay and skew of each tree at its registers
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. scripts clock_arrivals.tcl]

proc report_clock_figures {stage} {
  set report [open $::results/${stage}_clock_figures.rpt w]
  set_mode func
  set times [clock_arrivals $::clock_gate_pattern func_*]
  dict for {key values} $times {
    lassign $key name scene
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set line [format "%-8s %-8s %-11s registers %6d insertion %6.3f to %6.3f mean %6.3f skew %6.3f ns" \
      $stage $name $scene [llength $values] $low $high [mean_arrival $times $name $scene] \
      [expr {$high - $low}]]
    puts $report $line
    puts $line
  }
  close $report
}

# ----------------------------------------------------------------------------
# Timing summary by scene
# ----------------------------------------------------------------------------
proc find_scene {name} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return $scene
    }
  }
  error "no timing scene $name"
}

proc scene_slack {name side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [find_scene $name] $side]]
}

proc scene_tns {name side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [find_scene $name] $side]]
}

proc report_scenes {stage} {
  set report [open $::results/${stage}_slack.rpt w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} {
      set line [format "%-14s %-11s %-4s wns %8.3f tns %10.3f" $stage $scene $side \
        [scene_slack $scene $side] [scene_tns $scene $side]]
      puts $report $line
      puts $line
    }
  }
  close $report
}
