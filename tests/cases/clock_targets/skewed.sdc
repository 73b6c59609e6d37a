# ============================================================================
# skewed.sdc : shift clocks with the sample clock arriving 0.5 ns late
# ============================================================================

create_clock -name clk_vec -period 40.0 [get_ports clk_vec]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_ahb -period 40.0 [get_ports clk_ahb]

# The late source stands in for a sample tree that was not balanced
set_clock_latency -source 0.5 [get_clocks clk_smp]
