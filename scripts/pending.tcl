# ============================================================================
# pending.tcl : rows of the pending list, looked up by key
# ============================================================================

# A key with a colon is the sign-off command's (NAME:CHECK or NAME:CHECK:ITEM
# of this design), and one without is a check of the project's own
# (CHECK/ITEM, such as check-clocks/skew/clk_vec/slow).
set pending_design tonale_mss

proc pending_key_problem {key} {
  if {[string first : $key] < 0} {
    if {![regexp {^[a-z][a-z0-9-]*/\S+$} $key]} {
      return "an own key is CHECK/ITEM"
    }
    return ""
  }
  set fields [split $key :]
  if {[llength $fields] > 3 || [lsearch -exact $fields ""] >= 0} {
    return "a sign-off key is NAME:CHECK or NAME:CHECK:ITEM"
  }
  set name [lindex $fields 0]
  if {![string match $name $::pending_design] && ![string match "$::pending_design-*" $name]} {
    return "the key names neither $::pending_design nor an own check"
  }
  return ""
}

# Key and reason of each row. A list that does not exist has no rows, and a
# row without a reason or with a key of neither kind is an error.
proc read_pending {path} {
  set rows [dict create]
  if {$path eq "" || ![file exists $path]} {
    return $rows
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\S.*)$} $line -> key reason]} {
      error "$path line $number: the row has no reason: [string trim $line]"
    }
    set problem [pending_key_problem $key]
    if {$problem ne ""} {
      error "$path line $number: $problem: $key"
    }
    dict set rows $key $reason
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

# The list that CHECK_PENDING names or the project's, read once. A check
# calls this before its figures, so that a bad row fails it even when every
# figure is met.
proc load_pending {} {
  if {[info exists ::pending_rows]} {
    return
  }
  set path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
  if {[catch {read_pending $path} rows]} {
    puts "pending: FAIL $rows"
    exit 1
  }
  set ::pending_rows $rows
}

proc pending_row {key} {
  load_pending
  return [pending_match $::pending_rows $key]
}
