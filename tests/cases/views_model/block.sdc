# ============================================================================
# block.sdc : constraints of the small block, in the views' form
# ============================================================================
create_clock -name clk_vec -period 9.0900 [get_ports {clk_vec}]
set_propagated_clock [get_clocks {clk_vec}]
set_input_delay 5.9000 -clock [get_clocks {clk_vec}] -max -add_delay [get_ports {vec_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_vec}] -min -add_delay [get_ports {vec_valid}]
set_output_delay 5.9000 -clock [get_clocks {clk_vec}] -max -add_delay [get_ports {vec_busy}]
set_output_delay 0.0000 -clock [get_clocks {clk_vec}] -min -add_delay [get_ports {vec_busy}]
set_load -pin_load 0.0100 [get_ports {vec_busy}]
