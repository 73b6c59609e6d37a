# ============================================================================
# late_tree.sdc : shift clocks with every tree 4.5 ns late
# ============================================================================

create_clock -name clk_vec -period 40.0 [get_ports clk_vec]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_ahb -period 40.0 [get_ports clk_ahb]

# The late source stands in for trees over the insertion target
set_clock_latency -source 4.5 [get_clocks {clk_vec clk_smp clk_ahb}]
