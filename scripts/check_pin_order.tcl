# ============================================================================
# check_pin_order.tcl : as-placed pin order against the committed one
# ============================================================================

source [file join [file dirname [info script]] read_pin_order.tcl]

proc finish {verdict detail} {
  puts "check-views-pins: $verdict $detail"
  exit [expr {$verdict ne "PASS"}]
}

if {$argc != 2} {
  finish FAIL "usage: tclsh check_pin_order.tcl COMMITTED PLACED"
}
lassign $argv committed_file placed_file
foreach file [list $committed_file $placed_file] {
  if {![file readable $file]} {
    finish FAIL "cannot read $file"
  }
}
if {[catch {read_pin_order $committed_file} committed] || [catch {read_pin_order $placed_file} placed]} {
  finish FAIL "pin order: [expr {[info exists placed] ? $placed : $committed}]"
}
puts "inputs $committed_file ([llength $committed] pins), $placed_file ([llength $placed] pins)"

# ----------------------------------------------------------------------------
# Ports, edges and layers
# ----------------------------------------------------------------------------
set faults 0
proc fault {text} {
  incr ::faults
  if {$::faults <= 20} {
    puts "pins $text"
  }
}

set sides [dict create]
set orders [dict create committed [dict create] placed [dict create]]
foreach {name records} [list committed $committed placed $placed] {
  foreach record $records {
    lassign $record port edge layer
    dict set sides $name $port [list $edge $layer]
    set edge_ports [expr {[dict exists $orders $name $edge] ? [dict get $orders $name $edge] : [list]}]
    dict set orders $name $edge [concat $edge_ports [list $port]]
  }
}
dict for {port side} [dict get $sides committed] {
  if {![dict exists $sides placed $port]} {
    fault "$port is missing from the layout"
  } elseif {[dict get $sides placed $port] ne $side} {
    fault "$port on [join [dict get $sides placed $port] { }], committed on [join $side { }]"
  }
}
dict for {port side} [dict get $sides placed] {
  if {![dict exists $sides committed $port]} {
    fault "$port is not in the committed order"
  }
}

# ----------------------------------------------------------------------------
# Order along each edge
# ----------------------------------------------------------------------------
# Ports that both files put on an edge must follow in the same order.
dict for {edge committed_ports} [dict get $orders committed] {
  set placed_ports [expr {[dict exists $orders placed $edge] ? [dict get $orders placed $edge] : [list]}]
  set common_committed [lmap port $committed_ports {expr {$port in $placed_ports ? $port : [continue]}}]
  set common_placed [lmap port $placed_ports {expr {$port in $committed_ports ? $port : [continue]}}]
  foreach first $common_committed second $common_placed {
    if {$first ne $second} {
      fault "$edge edge out of order: $second where $first is committed"
      break
    }
  }
}

if {$faults > 0} {
  finish FAIL "$faults difference(s) between $placed_file and $committed_file"
}
finish PASS "[llength $committed] ports on the committed edges, layers and order"
