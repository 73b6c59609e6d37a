# ============================================================================
# write_model.tcl : timing model of the small block
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_liberty $slow_lib
read_verilog [file join [file dirname [info script]] block.v]
link_design $top_module
read_sdc [file join [file dirname [info script]] block.sdc]
write_timing_model -library_name ${top_module}_test -cell_name $top_module $::env(CHECK_MODEL)
