# ============================================================================
# clock_arrivals.tcl : register clock arrivals per clock and scene
# ============================================================================
# Rising-edge flip-flop clock pins alone count, each with its latest arrival
# in a scene. SRAM clock pins and clock gates are left out, since the gates
# are clocked early on purpose. Scenes whose name matches the pattern are read.
proc clock_arrivals {gate_pattern scene_pattern} {
  # Arrivals are found on demand, so a report brings them up to date first.
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end

  set times [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set master [get_name [get_lib_cells -of_objects [$pin instance]]]
      if {[string match $gate_pattern $master] || [get_property [$pin instance] is_macro]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set paths [$vertex path_iterator rise max]
      set latest [dict create]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene path_clock]
            && $path_clock eq $name && [string match $scene_pattern $scene]} {
          set arrival [sta::time_sta_ui [$path arrival]]
          if {![dict exists $latest $scene] || $arrival > [dict get $latest $scene]} {
            dict set latest $scene $arrival
          }
        }
      }
      $paths finish
      dict for {scene arrival} $latest {
        dict lappend times [list $name $scene] $arrival
      }
    }
  }
  return $times
}

proc mean_arrival {times clock scene} {
  set values [dict get $times [list $clock $scene]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Latest arrival at every register clock pin in one scene, by layout pin name
proc pin_arrivals {scene_name} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end

  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> scene] && $scene eq $scene_name} {
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    $paths finish
    if {$latest ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $latest
    }
  }
  return $arrivals
}
