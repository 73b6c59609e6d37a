# ============================================================================
# read_pin_order.tcl : reader of the pin order file
# ============================================================================

# Records {port edge layer position} in file order, the position in um as
# written. Anything but a comment, an edge line or a port line is an error,
# and so are a repeated edge or port and positions out of order.
proc parse_pin_order {text name} {
  set records [list]
  set edges [dict create]
  set ports [dict create]
  set edge ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {[regexp {^edge\s+(\S+)\s+(\S+)\s*$} $line -> edge layer]} {
      if {$edge ni {west east north south} || [dict exists $edges $edge]} {
        error "$name:$number: edge $edge unknown or given twice"
      }
      dict set edges $edge 1
      set last ""
      continue
    }
    if {![regexp {^(\S+)\s+(\d+\.\d+)\s*$} $line -> port position]} {
      error "$name:$number: not understood: $line"
    }
    if {$edge eq ""} {
      error "$name:$number: port $port before the first edge line"
    }
    if {[dict exists $ports $port]} {
      error "$name:$number: port $port listed twice"
    }
    if {$last ne "" && $position <= $last} {
      error "$name:$number: port $port at $position, not beyond the one before"
    }
    dict set ports $port 1
    set last $position
    lappend records [list $port $edge $layer $position]
  }
  return $records
}

proc read_pin_order {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [parse_pin_order $text $path]
}
