# ============================================================================
# tonale_mss_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives all three clock ports from one 25 MHz source, so the
# clocks share one waveform and paths between them are timed and repaired.
create_clock -name clk_vec -period 40.0 [get_ports clk_vec]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_ahb -period 40.0 [get_ports clk_ahb]

set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Every register takes its reset straight from the reset port in test.
set_case_analysis 1 [get_ports scan_mode]

# Scan flops shift and every clock gate is open throughout shift.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] tonale_mss_ports.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester timing
# ----------------------------------------------------------------------------
# The tester changes every input up to 10 ns after a test clock edge and
# strobes every output 10 ns before the next, a quarter period each. Each
# port is timed on the clock of its interface.
set budget 10.0

set vec_inputs  [get_ports {vec_valid vec_event[*] rst_vec_n scan_in[*]}]
set vec_outputs [get_ports {vec_busy[*] vec_done[*] scan_out[*]}]
set outside     [at_mean_arrival clk_vec]

set_input_delay  {*}$outside -max $budget $vec_inputs
set_input_delay  {*}$outside -min 0.0     $vec_inputs
set_output_delay {*}$outside -max $budget $vec_outputs
set_output_delay {*}$outside -min 0.0     $vec_outputs

set cnv_inputs  [get_ports {cnv_adc_data[*] cnv_adc_valid[*] rst_smp_n}]
set cnv_outputs [get_ports {cnv_dac_data[*] cnv_dac_valid[*]}]
set outside     [at_mean_arrival clk_smp]

set_input_delay  {*}$outside -max $budget $cnv_inputs
set_input_delay  {*}$outside -min 0.0     $cnv_inputs
set_output_delay {*}$outside -max $budget $cnv_outputs
set_output_delay {*}$outside -min 0.0     $cnv_outputs

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                            ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready rst_ahb_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set outside     [at_mean_arrival clk_ahb]

set_input_delay  {*}$outside -max $budget $ahb_inputs
set_input_delay  {*}$outside -min 0.0     $ahb_inputs
set_output_delay {*}$outside -max $budget $ahb_outputs
set_output_delay {*}$outside -min 0.0     $ahb_outputs
