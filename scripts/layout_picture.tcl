# ============================================================================
# layout_picture.tcl : small picture of the routed layout
# ============================================================================

# The script runs in the viewer, which stays open after an error and drops
# the exit status, so every error ends the session with a line that the make
# target reads.
if {[catch {

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Clock nets by clock
# ----------------------------------------------------------------------------
# Every clock net below a port, through buffers and clock gates
proc clock_nets {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port is missing"
  }
  set nets [dict create [[$bterm getNet] getName] 1]
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output getIoType] ne "OUTPUT" || $next eq "NULL" || [$next getSigType] ne "CLOCK"} {
          continue
        }
        if {![dict exists $nets [$next getName]]} {
          dict set nets [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $nets]
}

# The viewer draws its eight highlight groups in order, so the trunks take
# the last group (blue) to lie above the trees. The clock stage names the
# nets of its own distribution after their clock (clk_vec_trunk_1_net), and
# the nets below them form the trees.
set trunk_group 7
set legend [list]
foreach {clock group colour} {clk_vec 5 #007f00 clk_smp 2 cyan clk_ahb 3 magenta} {
  set trees 0
  foreach name [clock_nets $clock] {
    if {$name eq $clock || [string match ${clock}_* $name]} {
      set net [$block findNet $name]
      gui::highlight_net $name $trunk_group
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          gui::highlight_inst [[$iterm getInst] getName] $trunk_group
        }
      }
    } else {
      gui::highlight_net $name $group
      incr trees
    }
  }
  if {$trees == 0} {
    error "$clock has no tree below its trunk"
  }
  lappend legend $clock $colour
}
lappend legend "clock trunks" #3050ff

# ----------------------------------------------------------------------------
# Macro names
# ----------------------------------------------------------------------------
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_channel\\?\[(\d+)\\?\]\.u_channel\.u_(capture|source)\.} [$inst getName] -> channel part]} {
    error "macro [$inst getName] is not a channel buffer"
  }
  gui::add_label {*}[centre [$inst getBBox]] "$part $channel" center white 12
  incr macros
}
if {$macros == 0} {
  error "the layout has no macros"
}

# ----------------------------------------------------------------------------
# Pin groups by edge
# ----------------------------------------------------------------------------
# Signal pins closer than 100 um along an edge form one group, named by the
# prefixes of their pins outside the clocks and resets.
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set group_gap 100.0
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
  set distances [list [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east [expr {$y - $die_y0}] south \
                      [expr {$die_y1 - $y}] north]
  set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  set along [expr {$edge in {west east} ? $y : $x}]
  dict lappend edge_pins $edge [list $along [lindex [split [$bterm getName] _] 0]]
}

proc label_group {edge first last prefixes} {
  set text [join [lsort -unique $prefixes] " "]
  set middle [expr {($first + $last) / 2.0}]
  switch $edge {
    west  {gui::add_label [expr {$::die_x0 - 60}] [expr {$last + 70}] $text center white 12}
    east  {gui::add_label [expr {$::die_x1 + 60}] [expr {$last + 70}] $text center white 12}
    south {gui::add_label $middle [expr {$::die_y0 - 45}] $text center white 12}
    north {gui::add_label $middle [expr {$::die_y1 + 45}] $text center white 12}
  }
}

dict for {edge pins} $edge_pins {
  set first ""
  set prefixes [list]
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin along prefix
    if {$first ne "" && $along - $last > $group_gap} {
      label_group $edge $first $last $prefixes
      set first ""
      set prefixes [list]
    }
    if {$first eq ""} {
      set first $along
    }
    set last $along
    if {$prefix ni {clk rst}} {
      lappend prefixes $prefix
    }
  }
  label_group $edge $first $last $prefixes
}

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
set x $die_x0
foreach {text colour} [list "standard cells" #a0a0a0 {*}$legend] {
  gui::add_label $x [expr {$die_y0 - 190}] $text "bottom left" $colour 13
  set x [expr {$x + ([string length $text] + 3) * 45}]
}

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------
# Only the rails on met1 are drawn besides the macros, the clock nets and the
# signal pins, so that the rows show as a grey field. Focusing on the port
# nets and the supplies leaves every other signal route out.
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL"} {
    gui::focus_net [$bterm getNet]
  }
}
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/Clock" visible false
foreach layer {li1 met4 met5} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Layers/met1" color "#808080"
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Labels" visible true

set area [list [expr {$die_x0 - 200}] [expr {$die_y0 - 260}] [expr {$die_x1 + 200}] [expr {$die_y1 + 100}]]
gui::fit
file delete $::env(PICTURE_OUT)
save_image -area $area -resolution 5 $::env(PICTURE_OUT)
if {![file exists $::env(PICTURE_OUT)]} {
  error "no image written"
}
puts "layout picture: saved $::env(PICTURE_OUT)"

} message]} {
  puts "layout picture: FAIL $message"
}
exit
