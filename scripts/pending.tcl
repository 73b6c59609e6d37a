# ============================================================================
# pending.tcl : rows of the pending list, looked up by key
# ============================================================================

set pending_rows [dict create]
set pending_path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file readable $pending_path]} {
  set pending_file [open $pending_path]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)\s*(.*)$} $line -> key reason]} {
      dict set pending_rows $key $reason
    }
  }
  close $pending_file
}

proc pending_row {key} {
  dict for {pattern reason} $::pending_rows {
    if {[string match $pattern $key]} {
      return $pattern
    }
  }
  return ""
}
