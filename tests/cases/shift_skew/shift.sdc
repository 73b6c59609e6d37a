# ============================================================================
# shift.sdc : shift mode of the small scan chain cases
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_vec -period 40.0 [get_ports clk_vec]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_ahb -period 40.0 [get_ports clk_ahb]

set_clock_uncertainty -hold 0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls and ports
# ----------------------------------------------------------------------------
set_case_analysis 1 [get_ports scan_en]

set_input_delay  -clock clk_vec -max 10.0 [get_ports {scan_in[0]}]
set_input_delay  -clock clk_vec -min 0.0  [get_ports {scan_in[0]}]
set_output_delay -clock clk_smp -max 10.0 [get_ports {scan_out[0]}]
set_output_delay -clock clk_smp -min 0.0  [get_ports {scan_out[0]}]
