# ============================================================================
# timing_view.tcl : libraries, layout, constraints and parasitics for a check
# ============================================================================
# Sourced by the clock and shift-skew checks, which define finish and set
# layout, sdc_file, sram_lib and spef_file first.

set files [list $tech_lef $cell_lef $sram_lef $layout $sdc_file $sram_lib $slow_lib $fast_lib]
if {$spef_file ne "none"} {
  lappend files $spef_file $fast_spef_file
}
foreach file $files {
  if {![file readable $file]} {
    finish FAIL "cannot read $file"
  }
}

# A netlist without placement stands in for a layout in the small test cases.
if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  define_corners slow fast
  read_liberty -corner slow $slow_lib
  read_liberty -corner slow $sram_lib
  read_liberty -corner fast $fast_lib
  read_liberty -corner fast $sram_lib
  if {[file extension $layout] eq ".v"} {
    read_verilog $layout
    link_design $top_module
  } else {
    read_def $layout
  }
  read_sdc $sdc_file
} message]} {
  finish FAIL "inputs: $message"
}
puts "inputs $layout, $sdc_file"

# ----------------------------------------------------------------------------
# Parasitics and clock mode
# ----------------------------------------------------------------------------
if {$spef_file ne "none"} {
  if {[catch {
    read_spef -corner slow $spef_file
    read_spef -corner fast $fast_spef_file
  } message]} {
    finish FAIL "parasitics: $message"
  }
  puts "parasitics $spef_file, $fast_spef_file"
} elseif {[file extension $layout] eq ".v"} {
  puts "parasitics none"
} else {
  # Without a SPEF the wires take one middle layer's values, a first
  # estimate that the sign-off's extraction replaces
  set_wire_rc -signal -layer met2
  set_wire_rc -clock  -layer met3
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

set block [ord::get_db_block]
