# ============================================================================
# short_period.sdc : shift clocks too fast for the buffered scan_en
# ============================================================================

create_clock -name clk_vec -period 1.2 [get_ports clk_vec]
create_clock -name clk_smp -period 1.2 [get_ports clk_smp]
create_clock -name clk_ahb -period 1.2 [get_ports clk_ahb]

set_case_analysis 1 [get_ports scan_en]
