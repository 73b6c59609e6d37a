# ============================================================================
# shift_arc.tcl : model with its first setup arc 0.1 ns longer
# ============================================================================

lassign $argv source_file out_file
set file [open $source_file]
set lines [split [read $file] "\n"]
close $file

# The rise and fall tables of the arc both move.
set state ""
set shifted 0
foreach line $lines {
  if {$state eq "" && [regexp {timing_type : setup_rising} $line]} {
    set state setup
  } elseif {$state eq "setup" && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head numbers tail]} {
    set values [lmap value [split $numbers ","] {format %.5f [expr {$value + 0.1}]}]
    set line "$head[join $values ,]$tail"
    incr shifted
    if {$shifted == 2} {
      set state done
    }
  }
  lappend out $line
}
if {$shifted != 2} {
  error "no setup arc in $source_file"
}
set file [open $out_file w]
puts -nonewline $file [join $out "\n"]
close $file
