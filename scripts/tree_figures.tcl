# ============================================================================
# tree_figures.tcl : clock buffers, their area and stages of each clock tree
# ============================================================================
# Reads a layout database (TREE_DB) and, for each clock port, walks the
# clock nets from the port to the register and SRAM clock pins. It prints
# the buffers and delay cells that drive the tree, their area, the clock
# gates, and the number of stages from the pin to each register (every cell
# on the way counts one, a clock gate included). Run record tables quote it.

set clock_gate_pattern *dlclkp*
read_db $::env(TREE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach clock {clk_vec clk_smp clk_ahb} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "tree_figures: no clock port $clock"
  }
  set buffers 0
  set area 0.0
  set gates 0
  set stages [list]
  set seen [dict create]
  set frontier [list [list [$bterm getNet] 0]]
  while {[llength $frontier] > 0} {
    set next [list]
    foreach item $frontier {
      lassign $item net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        set output ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output [$candidate getNet]
          }
        }
        set gate [string match $clock_gate_pattern [$master getName]]
        if {[$master isSequential] && !$gate} {
          lappend stages $depth
          continue
        }
        if {$output eq "" || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {$gate} {
          incr gates
        } else {
          incr buffers
          set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        lappend next [list $output [expr {$depth + 1}]]
      }
    }
    set frontier $next
  }
  if {[llength $stages] == 0} {
    error "tree_figures: $clock reaches no register"
  }
  set low [tcl::mathfunc::min {*}$stages]
  set high [tcl::mathfunc::max {*}$stages]
  puts [format "tree %-8s buffers %5d area %9.1f um2 clock_gates %4d registers %6d stages %d to %d" \
    $clock $buffers $area $gates [llength $stages] $low $high]
}
