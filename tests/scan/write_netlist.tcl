# ============================================================================
# write_netlist.tcl : gate netlist of a placed or routed layout
# ============================================================================

set layout $::env(SCAN_LAYOUT)

if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  source [file join [file dirname [info script]] .. .. flow settings.tcl]
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $layout
}

write_verilog $::env(SCAN_NETLIST)
