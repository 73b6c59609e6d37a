# ============================================================================
# scan_swap.tcl : plain flops swapped for their scan twins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_db $results/grid.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop is rebuilt under its own name with the twin master, keeps its
# connections, and gets its scan enable. Scan data inputs stay open until the
# chains are stitched after the first placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  dict incr swapped $twin
}

# Clock gates inferred by synthesis come with their test enable tied low.
# They open on scan_en like the instantiated ones, so every flop behind them
# shifts. A tie cell left without loads is removed.
set opened 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    set tie_loads 0
    foreach iterm [$tie getITerms] {
      set tie_net [$iterm getNet]
      if {[$iterm isOutputSignal] && $tie_net ne "NULL" && $tie_net ne $old_net} {
        incr tie_loads [llength [$tie_net getITerms]]
      }
    }
    if {$tie_loads == 0} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }
}
puts "scan_swap clock gates opened on scan_en $opened"

global_connect

set total 0
dict for {master count} $swapped {
  puts [format "scan_swap %-28s %6d" $master $count]
  incr total $count
}
puts "scan_swap flops $total"

save_stage scan_swap
