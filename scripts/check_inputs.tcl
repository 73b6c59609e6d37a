# ============================================================================
# check_inputs.tcl : verdict, inputs and flow settings for a check
# ============================================================================
# Sourced by the own timing and view checks after they set check_name.

proc finish {verdict detail} {
  puts "$::check_name: $verdict $detail"
  exit [expr {$verdict ne "PASS"}]
}

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    finish FAIL "$name is not set"
  }
  return $default
}

source [file join [file dirname [info script]] pending.tcl]
load_pending

set flow_dir [file join [file dirname [info script]] .. flow]
if {[catch {source [file join $flow_dir settings.tcl]} message]} {
  finish FAIL "settings: $message"
}
