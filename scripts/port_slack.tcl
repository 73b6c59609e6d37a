# ============================================================================
# port_slack.tcl : port slack of the flat block under the hand-off constraints
# ============================================================================
# Times the final netlist with its parasitics under one mode and corner of the
# hand-off constraints, as a chip that reads the views would, and prints the
# worst setup and hold slack from the inputs and to the outputs, with the
# port of each. A report, not a check: it fails only when it cannot run.

set report_name port-slack
source [file join [file dirname [info script]] flat_block.tcl]

set netlist  [need PORT_NETLIST]
set sdc_file [need PORT_SDC]
set spef     [need PORT_SPEF]
set library  [need PORT_LIB]
set sram_lib [need PORT_SRAM_LIB]
set label    $::env(PORT_LABEL)

load_flat_block $netlist $library $sram_lib $spef $sdc_file

# Worst slack and its port over the paths from (or to) the given ports
proc worst {option ports side} {
  set worst ""
  set name ""
  foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set port [expr {$option eq "-from" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set name [get_full_name $port]
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format "%+.4f (%s)" $worst $name]
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach {direction option ports} [list inputs -from $inputs outputs -to $outputs] {
  foreach {side label_side} {max setup min hold} {
    puts [format "port-slack %-20s %-7s %-5s %s" $label $direction $label_side [worst $option $ports $side]]
  }
}
exit 0
