# ============================================================================
# check_route.tcl : layout results held against the pending list
# ============================================================================

lassign $argv checks_path pending_path

# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. scripts pending.tcl]
if {[catch {read_pending $pending_path} pending]} {
  puts "check_route: FAIL $pending"
  exit 1
}

proc pending_reason {key} {
  set pattern [pending_match $::pending $key]
  if {$pattern eq ""} {
    return ""
  }
  return [list $pattern [dict get $::pending $pattern]]
}

# ----------------------------------------------------------------------------
# Required rows
# ----------------------------------------------------------------------------
set required {
  tonale_mss:sdc:unmatched/func
  tonale_mss:sdc:unmatched/shift
  tonale_mss:macros:illegal
  tonale_mss:cells:excluded
  tonale_mss:grid:unconnected_supply
  tonale_mss:routing:unrouted
  tonale_mss:routing:wiring_faults
  tonale_mss:routing:router_violations
  tonale_mss:antenna:violations
  tonale_mss:electrical:slew
  tonale_mss:electrical:capacitance
  tonale_mss:electrical:fanout
  tonale_mss:clocks:pin_slew_tt
  tonale_mss:constrained:check_setup/func
  tonale_mss:constrained:check_setup/shift
  tonale_mss:slack:setup/func/ss_100C_1v60
  tonale_mss:slack:hold/func/ff_n40C_1v95
  tonale_mss:slack:setup/shift/ss_100C_1v60
  tonale_mss:slack:hold/shift/ff_n40C_1v95
}

# ----------------------------------------------------------------------------
# Rows of the report
# ----------------------------------------------------------------------------
# A row that cannot be read fails like a bad figure.
set failures 0
set figures [dict create]
if {[catch {open $checks_path} file]} {
  puts "check_route: FAIL cannot read $checks_path"
  exit 1
}
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(tonale_mss:\S+)\s+(-?[0-9]+(?:\.[0-9]+)?)\s*$} $line -> key value]} {
    puts "check_route: FAIL line $number unread: $line"
    incr failures
    continue
  }
  dict set figures $key $value
}
close $file

foreach key $required {
  if {![dict exists $figures $key]} {
    puts "check_route: FAIL $key missing from $checks_path"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Verdict by row
# ----------------------------------------------------------------------------
# Slack rows fail below zero and every other row above zero. A failing row
# passes only where the pending list names its key or a pattern of it.
set listed 0
dict for {key value} $figures {
  if {[string match tonale_mss:slack:* $key]} {
    set bad [expr {$value < 0.0}]
  } else {
    set bad [expr {$value > 0}]
  }
  if {!$bad} {
    puts [format "check_route: pass    %-48s %s" $key $value]
    continue
  }
  set entry [pending_reason $key]
  if {$entry ne ""} {
    puts [format "check_route: pending %-48s %s (%s)" $key $value [lindex $entry 1]]
    incr listed
  } else {
    puts [format "check_route: FAIL    %-48s %s" $key $value]
    incr failures
  }
}

if {$failures > 0} {
  puts "check_route: $failures failure(s), $listed pending"
  exit 1
}
puts "check_route: clean, $listed pending"
exit 0
