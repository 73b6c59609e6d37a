# ============================================================================
# pnr_hooks.tcl : layout steps that use laypnr's own commands
# ============================================================================
# The flow scripts call these procedures, so that only this file names the
# commands that OpenROAD does not have.

# Trial of a repair round, kept or taken back with wires and all
proc trial_begin {} {
  begin_trial
}

proc trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# Opens and shorts left in the routed wires
proc wiring_faults {} {
  return [check_wiring]
}

# Repair rounds on extracted parasitics of the routed layout. Each round
# repairs, routes the nets that it touched and extracts again, and a round
# that loses is taken back. Hold repair keeps to the margin given: without
# -hold_missed_only it also pads ends that already meet it (run 46: 2,091
# buffers at 1,259 ends, all at 0.054 ns or more against 0.05 ns).
proc repair_routed {rounds setup_margin hold_margin rules slew_margin cap_margin args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin -case_ports] \
    -hold_args [list -hold_missed_only] {*}$args
}

# Rounds for slew and load, with no hold repair
proc repair_routed_limits {rounds setup_margin rules slew_margin cap_margin} {
  repair_routed $rounds $setup_margin 0 $rules $slew_margin $cap_margin -skip_hold
}

# Slew, load and fanout repair, ports under case analysis included
proc repair_limits {slew_margin cap_margin} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
}

# Clock trees with no copies of clock-network gates, no tree padded to meet
# another, and no skew put in for the data paths. With little setup slack at
# the tree's input that mode split leaves on purpose (914 clk_vec leaves
# against 735 on one placement), and the flow's own balance evened the
# arrivals out again.
proc build_clock_trees {root_buffer buffers max_skew max_slew spacing} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -max_slew $max_slew \
    -distance_between_buffers $spacing -no_gate_clones -no_tree_balance -no_timing
}
