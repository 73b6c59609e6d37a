# ============================================================================
# synth.tcl : synthesis of tonale_mss on the restricted cell list
# ============================================================================

set options [dict merge {out build/synth channels ""} $argv]
set out     [dict get $options out]
set lib     [file join [file dirname $out] lib]
set pdk     $::env(PDK_ROOT)/sky130A/libs.ref

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slow corner comes first and sets the units; the SRAM copy comes last.
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $lib/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib

set handle   [open $lib/dont_use.txt]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
set_dont_use $dont_use

read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources [dict get $options files]

if {[dict get $options channels] ne ""} {
    read_rtl -top tonale_mss -parameter CHANNELS=[dict get $options channels] $sources
} else {
    read_rtl -top tonale_mss $sources
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Registers keep the names and count of the source, so that the sign-off
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_vec_n rst_smp_n rst_ahb_n}

# Units stay apart for the cell count by unit; logic is still optimised
# across their borders.
set_keep_hierarchy -all -across

set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/tonale_mss_func.sdc

# The vector clock logic is built for 6.0 ns, which leaves room at 9.09 ns for
# scan flops, wires, the clock tree and OCV. Vector ports keep the time that
# they have inside the block at 9.09 ns.
set aim 3.09
set_clock_uncertainty -setup [expr {0.27 + $aim}] -from [get_clocks clk_vec] -to [get_clocks clk_vec]
set_input_delay  -clock clk_vec -max [expr {5.9 - $aim}] [get_ports {vec_valid vec_event[*]}]
set_output_delay -clock clk_vec -max [expr {5.9 - $aim}] [get_ports {vec_busy[*] vec_done[*]}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/hints

write_netlist -flat -paths $out/tonale_mss.v
write_netlist $out/tonale_mss.hier.v
write_hints $out/hints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 -group_path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_estimate -path_count 4 > $out/estimate.rpt
