# ============================================================================
# spare_paths.tcl : worst paths that end beside a spare group
# ============================================================================
# Times the final netlist with its parasitics under one mode and corner of the
# hand-off constraints and prints the ten worst setup or hold paths whose
# endpoint register stands within SPARE_NEAR um of a spare group's centre. A
# report, not a check: it fails only when it cannot run.

set report_name spare-paths
source [file join [file dirname [info script]] flat_block.tcl]

set netlist  [need SPARE_NETLIST]
set def_file [need SPARE_DEF]
set sdc_file [need SPARE_SDC]
set spef     [need SPARE_SPEF]
set library  [need SPARE_LIB]
set sram_lib [need SPARE_SRAM_LIB]
set side     $::env(SPARE_SIDE)
set near     [expr {$::env(SPARE_NEAR) * 1000.0}]
set label    $::env(SPARE_LABEL)

# The groups may come from another layout, to time a layout without spare
# cells at the places where the groups of a later one stand.
set group_def [expr {[info exists ::env(SPARE_GROUP_DEF)] ? [need SPARE_GROUP_DEF] : $def_file}]

# ----------------------------------------------------------------------------
# Places of the cells and centres of the groups
# ----------------------------------------------------------------------------
proc read_places {file} {
  set places [dict create]
  set handle [open $file]
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {$in_components && [regexp {^\s*- (\S+) \S+ .*\( (-?\d+) (-?\d+) \)} $line -> name x y]} {
      dict set places [string map {\\ {}} $name] [list $x $y]
    }
  }
  close $handle
  return $places
}
set places [read_places $def_file]
set group_places [expr {$group_def eq $def_file ? $places : [read_places $group_def]}]
set groups [dict create]
dict for {name place} $group_places {
  if {[regexp {^spare_(g\d+)_} $name -> group]} {
    dict lappend groups $group $place
  }
}
if {[dict size $groups] == 0} {
  puts "spare-paths: FAIL no spare group in $def_file"
  exit 1
}
set centres [list]
dict for {group cells} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set sum_x [expr {$sum_x + [lindex $cell 0]}]
    set sum_y [expr {$sum_y + [lindex $cell 1]}]
  }
  lappend centres [list $group [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
load_flat_block $netlist $library $sram_lib $spef $sdc_file

set rows [list]
set timed 0
foreach path [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1] {
  incr timed
  set endpoint [get_property $path endpoint]
  set pin [get_full_name $endpoint]
  set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {![dict exists $places $inst]} {
    continue
  }
  lassign [dict get $places $inst] x y
  set best ""
  foreach centre $centres {
    lassign $centre group cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  if {[lindex $best 1] <= $near} {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $pin \
                    {*}$best]
  }
}
if {$timed == 0} {
  puts "spare-paths: FAIL no path timed"
  exit 1
}
puts [format "spare-paths %s %s: %d endpoints timed, %d within %.0f um of a group" $label $side $timed \
  [llength $rows] [expr {$near / 1000.0}]]
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
  lassign $row slack start end group distance
  puts [format "spare-paths %s %s %+.4f %s -> %s (%s, %.0f um)" $label $side $slack $start $end $group \
    [expr {$distance / 1000.0}]]
}
