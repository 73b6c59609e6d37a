# ============================================================================
# cut_link.tcl : netlist copy with one scan flop bypassed
# ============================================================================

lassign $argv netlist_in chain_file netlist_out chain position

# ----------------------------------------------------------------------------
# Flop at the position and the element after it
# ----------------------------------------------------------------------------
set names [dict create]
set file [open $chain_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+) (\S+)} $line -> k p name kind]} {
    dict set names $k $p [list $name $kind]
  }
}
close $file

set bypassed [dict get $names $chain $position]
set next [dict get $names $chain [expr {$position + 1}]]
if {[lindex $bypassed 1] ne "scan" || [lindex $next 1] ne "scan"} {
  error "chain $chain position $position: two scan flops are needed"
}

# ----------------------------------------------------------------------------
# Scan data input of an instance in the netlist text
# ----------------------------------------------------------------------------
proc scan_data_span {text name} {
  set start [string first " \\$name " $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  if {$start < 0} {
    error "instance $name not in the netlist"
  }
  set end [string first ";" $text $start]
  set pin [string first ".SCD(" $text $start]
  if {$pin < 0 || $pin > $end} {
    error "instance $name has no SCD connection"
  }
  set first [expr {$pin + 5}]
  set last [expr {[string first ")" $text $first] - 1}]
  return [list $first $last]
}

set file [open $netlist_in]
set text [read $file]
close $file

lassign [scan_data_span $text [lindex $bypassed 0]] first last
set feed [string range $text $first $last]
lassign [scan_data_span $text [lindex $next 0]] first last
set text [string replace $text $first $last $feed]

set file [open $netlist_out w]
puts -nonewline $file $text
close $file
puts "cut_link: chain $chain position $position ([lindex $bypassed 0]) bypassed, [lindex $next 0] takes $feed"
