# ============================================================================
# flat_block.tcl : inputs and timing of the flat block for a report
# ============================================================================
# The report that sources this sets report_name, which leads its messages.

# A file named by an environment variable, or the report fails
proc need {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "$::report_name: FAIL $name unset or unreadable"
    exit 1
  }
  return $::env($name)
}

# The final netlist with its parasitics under one mode and corner. The wires
# are read again after the constraints, as the sign-off reads them.
proc load_flat_block {netlist library sram_lib spef sdc_file} {
  if {[catch {
    read_liberty $library
    read_liberty $sram_lib
    read_verilog $netlist
    link_design tonale_mss
    read_spef $spef
    read_sdc $sdc_file
    read_spef $spef
  } message]} {
    puts "$::report_name: FAIL inputs: $message"
    exit 1
  }
}
