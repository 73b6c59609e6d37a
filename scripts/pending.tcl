# ============================================================================
# pending.tcl : rows of the pending list, looked up by key
# ============================================================================

# Key and reason of each row; a list that cannot be read has no rows.
proc read_pending {path} {
  set rows [dict create]
  if {$path ne "" && [file readable $path]} {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*([^#\s]\S*)\s*(.*)$} $line -> key reason]} {
        dict set rows $key $reason
      }
    }
    close $file
  }
  return $rows
}

# The first row whose key, a pattern, matches the given key, or nothing
proc pending_match {rows key} {
  dict for {pattern reason} $rows {
    if {[string match $pattern $key]} {
      return $pattern
    }
  }
  return ""
}

# A check's own lookup, in the list that CHECK_PENDING names or the project's
proc pending_row {key} {
  if {![info exists ::pending_rows]} {
    set path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
    set ::pending_rows [read_pending $path]
  }
  return [pending_match $::pending_rows $key]
}
