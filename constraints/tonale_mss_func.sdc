# ============================================================================
# tonale_mss_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_vec -period 9.09 [get_ports clk_vec]
create_clock -name clk_smp -period 10.0 [get_ports clk_smp]
create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]

set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Reset bypasses are off outside test, so each reset reaches its domain
# through its synchronizer alone.
set_case_analysis 0 [get_ports scan_mode]

# Scan flops take their functional input and clock gates follow their
# enables outside shift.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] tonale_mss_ports.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Vector bus, clk_vec
# ----------------------------------------------------------------------------
set vec_inputs  [get_ports {vec_valid vec_event[*]}]
set vec_outputs [get_ports {vec_busy[*] vec_done[*]}]
set outside     [at_mean_arrival clk_vec]

set_input_delay  {*}$outside -max 5.9 $vec_inputs
set_input_delay  {*}$outside -min 0.0 $vec_inputs
set_output_delay {*}$outside -max 5.9 $vec_outputs
set_output_delay {*}$outside -min 0.0 $vec_outputs

# ----------------------------------------------------------------------------
# Converter interface, clk_smp
# ----------------------------------------------------------------------------
set cnv_inputs  [get_ports {cnv_adc_data[*] cnv_adc_valid[*]}]
set cnv_outputs [get_ports {cnv_dac_data[*] cnv_dac_valid[*]}]
set outside     [at_mean_arrival clk_smp]

set_input_delay  {*}$outside -max 4.0 $cnv_inputs
set_input_delay  {*}$outside -min 0.0 $cnv_inputs
set_output_delay {*}$outside -max 4.0 $cnv_outputs
set_output_delay {*}$outside -min 0.0 $cnv_outputs

# ----------------------------------------------------------------------------
# AHB-Lite subordinate, clk_ahb
# ----------------------------------------------------------------------------
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                            ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set outside     [at_mean_arrival clk_ahb]

set_input_delay  {*}$outside -max 10.0 $ahb_inputs
set_input_delay  {*}$outside -min 0.0  $ahb_inputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0  $ahb_outputs

# The fabric releases rst_ahb_n from a clk_ahb register like any bus signal,
# so it gets the bus input budget and is timed for recovery and removal.
set_input_delay  {*}$outside -max 10.0 [get_ports rst_ahb_n]
set_input_delay  {*}$outside -min 0.0  [get_ports rst_ahb_n]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_vec_n and rst_smp_n are asserted at any time and reach only the clear
# pins of reset synchronizers. The bound keeps the assertion skew between
# synchronizers of different domains well under the fastest clock period. It
# ends at clocked pins, because the ports also reach the test-mode bypass
# inputs, which case analysis switches off.
set_max_delay -ignore_clock_latency 4.5 -from [get_ports {rst_vec_n rst_smp_n}] \
    -to [get_clocks {clk_vec clk_smp clk_ahb}]

# The synchronizers take the release on their own clocks, so no hold
# relation exists with the outside.
set_false_path -hold -from [get_ports {rst_vec_n rst_smp_n}]

# ----------------------------------------------------------------------------
# Crossings, clk_vec and clk_smp
# ----------------------------------------------------------------------------
# FIFO words go by their flat names in the netlist, and by their hierarchy in
# synthesis, which keeps the units apart.
set capture_words [get_cells -quiet {*u_capture.u_fifo.storage*}]
set source_words  [get_cells -quiet {*u_source.u_fifo.storage*}]
if {![llength $capture_words]} {
    set capture_words [get_cells -quiet {*/u_capture/u_fifo/storage*}]
    set source_words  [get_cells -quiet {*/u_source/u_fifo/storage*}]
}

# Gray pointers and reset copies from the vector to the sample domain. Half
# the vector period keeps the pointer bits well inside one destination cycle
# of each other.
set_max_delay -ignore_clock_latency 4.5 -from [get_clocks clk_vec] -to [get_clocks clk_smp]

# A source FIFO word is read no sooner than two destination edges after its
# pointer has reached the first synchronizer stage, so a bound of one period
# leaves a full period spare.
set_max_delay -ignore_clock_latency 9.0 -from $source_words -to [get_clocks clk_smp]

# The sample domain samples these signals through synchronizers, so no hold
# relation exists between the clocks.
set_false_path -hold -from [get_clocks clk_vec] -to [get_clocks clk_smp]

# Gray pointers and reset copies from the sample to the vector domain,
# bounded as in the other direction.
set_max_delay -ignore_clock_latency 4.5 -from [get_clocks clk_smp] -to [get_clocks clk_vec]

# Capture FIFO words from the sample to the vector domain, bounded as in the
# other direction.
set_max_delay -ignore_clock_latency 9.0 -from $capture_words -to [get_clocks clk_vec]

# The vector domain samples these signals through synchronizers, so no hold
# relation exists between the clocks.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_vec]

# ----------------------------------------------------------------------------
# Crossings, clk_vec and clk_ahb
# ----------------------------------------------------------------------------
# Bridge requests, held payloads and reset copies from the fabric to the
# vector domain. Half the vector period keeps a payload settled well before
# its toggle has passed the two synchronizer stages.
set_max_delay -ignore_clock_latency 4.5 -from [get_clocks clk_ahb] -to [get_clocks clk_vec]

# Bridge and shadow payloads are held from the request toggle until the
# acknowledge and are read no sooner than two vector edges after the toggle
# has reached the first synchronizer stage, so a bound of one vector period
# leaves a full period spare.
set handshake_payloads [get_cells -quiet {*u_bridge.held_* *u_shadow.held_*}]
if {![llength $handshake_payloads]} {
    set handshake_payloads [get_cells -quiet {*/*/u_bridge/held_* */*/u_shadow/held_*}]
}
set_max_delay -ignore_clock_latency 9.0 -from $handshake_payloads -to [get_clocks clk_vec]

# The vector domain samples these signals through synchronizers, so no hold
# relation exists between the clocks.
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_vec]

# The fabric releases rst_ahb_n 10 ns after the mean clk_ahb arrival, which
# lies about 3 ns into the cycle once the tree is built. The vector-domain
# synchronizer must see the release within the fabric cycle that launched it.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_ahb_n] -to [get_clocks clk_vec]

# Bridge acknowledges, read data and reset copies from the vector to the
# fabric domain, bounded as in the other direction.
set_max_delay -ignore_clock_latency 4.5 -from [get_clocks clk_vec] -to [get_clocks clk_ahb]

# Read data of the bridge is held from the acknowledge toggle on and is taken
# into the fabric domain two edges after that toggle, bounded as the payloads.
set bridge_read_data [get_cells -quiet {*u_bridge.vec_rdata*}]
if {![llength $bridge_read_data]} {
    set bridge_read_data [get_cells -quiet {*/*/u_bridge/vec_rdata*}]
}
set_max_delay -ignore_clock_latency 9.0 -from $bridge_read_data -to [get_clocks clk_ahb]

# The fabric domain samples these signals through synchronizers, so no hold
# relation exists between the clocks.
set_false_path -hold -from [get_clocks clk_vec] -to [get_clocks clk_ahb]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# scan_in reaches only scan inputs, which scan_en = 0 deselects.
set_case_analysis 0 [get_ports {scan_in[*]}]

# scan_out carries chain data, which nothing samples outside shift. It is
# only bounded, by the time that the tester leaves it in shift.
set_max_delay -ignore_clock_latency 30.0 -to [get_ports {scan_out[*]}]
