# ============================================================================
# settings.tcl : layout settings of Tonale-MSS, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and libraries
# ----------------------------------------------------------------------------
set kit_dir          $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef         $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef         $::env(PNR_CELL_LEF)
set sram_lef         $::env(PNR_SRAM_LEF)
set slow_lib         $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set typical_lib      $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set fast_lib         $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_master      sky130_sram_2kbyte_1rw1r_32x512_8
set site_name        unithd
set top_module       tonale_mss

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization      0.56
set die_aspect       1.5
set core_margin      10.0
set die_area_limit   7000000.0

# Core of the RTL freeze: 56% at 3:2 for the frozen netlist
set frozen_core      {2694.22 1789.76}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Rows of four, unrotated
set pair_gap         20.0
set centre_gap       60.0
set outer_gap        20.0

# Rows of six, turned R90
set rotated_gap      45.0
# Channel between the outer columns and the west and east core edges, for
# the 32 port-1 read-data pins and their buffers
set turned_outer_gap 50.0

# A macro top edge 0.8 um above a multiple of 6.9 um routes cleanly here.
set macro_top_pitch  6.9
set macro_top_offset 0.8

set macro_halo       5.0
set flush_limit      14.0
set narrow_channel   80.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_order_file   [file normalize [file join [file dirname [info script]] .. constraints tonale_mss_pins.txt]]
set pin_spacing      2
set pin_corner_keep  30.0
set pin_macro_reach  30.0

# Width and height by layer. The met2 pins are 0.49 um long rather than the
# 0.485 um of the least area, because place_pin centres a shape on the 5 nm grid.
set pin_sizes        {met2 {0.14 0.49} met3 {0.80 0.30}}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master       sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance     14.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set power_net        VPWR
set ground_net       VGND
set rail_width       0.48
set met4_width       1.6
set met4_pitch       40.0
set met4_offset      20.0
set met5_width       5.0
set met5_pitch       100.0
set met5_offset      25.0
set supply_pin_size  5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains      16
set scan_balance     0.10
set lockup_master    sky130_fd_sc_hd__dfrtn_1
set scan_launch_clock clk_vec
set tie_master       sky130_fd_sc_hd__conb_1
set scan_leaf_buffer sky130_fd_sc_hd__buf_4
set scan_level_buffer sky130_fd_sc_hd__buf_8
set scan_root_buffer sky130_fd_sc_hd__buf_12
set scan_leaf_loads  24
set scan_root_loads  16

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A group is four rows of abutting cells, listed bottom up. A dash is a free
# site, which keeps other cells off the tie cell for the kit's npc.2 rule.
set spare_prefix       spare_
set spare_group_rows {
  {nand2_0 nand2_4 - tie conb_1 - flop_reset sdfrtp_4}
  {flop_set sdfstp_2 buf buf_8}
  {nand2_1 nand2_4 inv_0 inv_4 inv_1 inv_4 nor2 nor2_2 a21oi a21oi_2}
  {o21ai o21ai_2 mux2 mux2_4 xor2 xor2_2}
}
set spare_lattice_row  {diode diode_2 - tie conb_1 - buf buf_4}
set spare_lattice_lean {diode diode_2 buf buf_4}

# A lattice tie serves its own buffer and one more within reach (um)
set spare_tie_loads    2
set spare_tie_share    100.0

# Manhattan reach from any point of the rows (um), less a margin for the
# shift to free sites
set spare_group_reach   150.0
set spare_lattice_reach 50.0
set spare_reach_margin  2.0
set spare_search        40.0

# Inputs tied high, by pin or by cell and pin; every other input is tied
# low. B of xor2_2 is a met1 bar over the li1 of A: on one net the router put
# A's contact beside B's and broke the mcon spacing in 17 groups (run 26).
set spare_tied_high    {RESET_B SET_B xor2_2/B}

# Registers whose clocks decide a group's domain
set spare_neighbours  24

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.66
# Weight in global placement of the nets inside one channel's capture unit
set capture_net_weight 4
set place_padding    1
set placed_util_max  0.68

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root         sky130_fd_sc_hd__clkbuf_16
set clock_max_skew     0.15
# Transition at ss that sets the builder's leaf size. At 0.17 ns a leaf held
# about 19 registers and the trees drew 52.7 mW at the bench workload (run 43).
# At 0.20 ns a leaf holds about 25, and the clock pins stay within their tt
# limit after the routed repair.
set clock_max_slew     0.20
set tree_spacing       600.0

# Distribution to the regions
set distributed_clocks {clk_vec clk_smp clk_ahb}
set trunk_clock        clk_vec
set trunk_buffer       sky130_fd_sc_hd__clkbuf_16
set trunk_spacing      700.0
set region_sinks       1000
set region_gates       12
set gate_span          700.0
# A tap buffer drives region roots within this box, itself included. On run
# 27 the west centre net, about 900 um of wire and 11 tap inputs, read 0.445
# ns at ss, and gate taps whose roots spread over 1,400 um read 0.515 and
# 0.564 ns against the limit of 0.5 ns.
set tap_span           900.0

# Estimated loads (pF, pF/um)
set wire_cap           0.00025
set pin_cap            0.0075
set register_pin_cap   0.002

# Clock gates that drive their registers. The slow Liberty gives sdlclkp_4
# 0.30 ns of output transition at the direct load.
set gate_direct_load      0.06
set gate_direct_registers 16
set gate_buffer_load      0.09

# Branch balance, steps from the slow Liberty into 20 fF
set balance_rounds     6
set balance_tolerance  0.16
set branch_registers   300
set branch_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
                        sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set branch_delay_steps {1.00 0.69 0.54 0.41 0.31}
set weaker             {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set weaker_load        0.12

# Leaf balance: delay d0 + kd * load and slew s0 + ks * load (ns, pF), fitted
# to the slow Liberty at 0.05 and 0.10 pF with a 0.15 ns input transition
set leaf_rounds        2
set leaf_tolerance     0.04
set leaf_max_slew      0.25
set leaf_models {
  sky130_fd_sc_hd__clkbuf_16 {0.243 1.10 0.041 1.40}
  sky130_fd_sc_hd__clkbuf_8  {0.240 1.86 0.036 2.44}
  sky130_fd_sc_hd__clkbuf_4  {0.256 3.22 0.035 4.36}
}

# Clock-pin transition at tt: slew s0 + ks * load (ns, pF), fitted to the
# typical Liberty at 0.05 and 0.10 pF with a 0.10 ns input transition. Leaf
# buffers and the clock gates that drive their registers keep it within the
# routed round's share of the limit (clock_pin_slew_*). A leaf that carries
# spare flops keeps it within the tighter limit, so that a sink moved onto it
# with its branch (about 40 fF, 37 ps on a clkbuf_16) still fits.
set leaf_models_tt {
  sky130_fd_sc_hd__clkbuf_16 {0.025 0.93}
  sky130_fd_sc_hd__clkbuf_8  {0.020 1.61}
  sky130_fd_sc_hd__clkbuf_4  {0.015 2.87}
  sky130_fd_sc_hd__sdlclkp_4 {0.020 2.77}
}
set spare_leaf_buffer     sky130_fd_sc_hd__clkbuf_8
set spare_leaf_slew_tt    0.110
# Checked on the routed layout at tt, as the clock-pin rows are
set spare_leaf_slew_limit 0.120

set clock_gate_pattern {*dlclkp*}
# Registers of one gate further apart than this (um) get a copy of the gate
set gate_split_span    300.0
set hold_margin      0.10
set tree_setup_margin 0.20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers    {met1 met2 met3 met4}
set clock_layers     {met3 met4}
set supply_layer     met5
set route_adjustment {met1 0.45 met2 0.35 met3 0.15 met4 0.10}
set diode_master     sky130_fd_sc_hd__diode_2
set antenna_margin   30
# No repair round on global routes: in run 17 the round buffered about 4,000
# nets for slew, the new routes overflowed, and setup stood at -0.565 ns
# against +0.047 ns before it, even with the round taken back. The routed
# layout is repaired on its extracted parasitics instead.
set route_repair_rounds 0
# The routed repair took global-route setup from -0.259 to +0.154 ns and from
# -0.010 to +0.204 ns on the layouts of runs 25 and 26, mending weak drivers
# left over the slew limit, so the gate stops only beyond -0.30 ns.
set route_setup_floor -0.30
set route_output_pessimism 0.36
set route_hold_floor  -0.05

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------
# A round is kept only while setup keeps this margin. At 0.05 ns run 17 undid
# the two rounds that cleared its last 33 slew pins, for 0.03 ns of setup.
# The rounds time on the router's timer, which reads output ports 0.10 to
# 0.36 ns worse than the sign-off (the reference register's early arrival with
# reconvergence credit, against its late arrival), so they keep that much more
# on the outputs. Internal paths agree within 0.001 ns. The final stage reads
# its slack rows from OpenROAD as the sign-off does: on run 21 both gave setup
# +0.116 ns and hold +0.068 ns.
# Run 27's rounds ended short of the slew target with all four made, 16 pins
# still over on the router's extraction; two more rounds are allowed.
set eco_rounds         6
# The scan-enable rounds made both of their two rounds on run 30 and ended
# short of their target; a third is allowed.
set eco_limit_rounds   3
# The rounds' own extraction read setup 0.055 ns better than the reports' on
# a trial of this stage (run 31: +0.025 against -0.030 ns at ss, the same
# register end), so they aim and keep that much more than the 0.02 ns that
# served before. With drivers sized first (eco stage), run 31's rounds kept
# their limits rounds at this margin and ended at +0.124 ns in the final
# reports (+0.029 ns at 0.02); without that sizing, every limits round was
# undone and 270 slew pins stayed.
set eco_setup_margin   0.08
set eco_hold_margin    0.05
# The timing rounds work to this share of the design's slew limit, because
# they time on the router's own extraction. Repaired again from the release
# 1.0 routed layout, the worst data pin on the sign-off's extraction read
# 0.488, 0.478, 0.471 and 0.443 ns at shares of 0.94, 0.90, 0.88 and 0.85, and
# pins left within 10% of the limit up to 1.17 times the repair's slew. A
# share of 0.85 covers that ratio, but on the first layout of the 1.1 trees it
# put 1,747 pins over the repair's limit, and the rounds took setup from
# +0.646 to +0.011 ns. At 0.90 every pin of the release layout stayed under
# the limit on the sign-off's extraction.
set eco_slew_share     0.88
# Margin of repair_design inside the routed rounds, in percent of the limit
# above. On the route database of commit 09dac65 (run 29) the routed layout
# had 2,378 pins over the rounds' target and 403 nets over 0.45 ns, nearly
# all crossing an SRAM column at about 2.3 times their half-perimeter. With a
# share of 0.90 and the placement's margin of 30, each limits round put in
# about 930 repeaters, took setup from +0.344 to -0.288..+0.008 ns and was
# undone, and 766 pins stayed over 0.5 ns at the end (the clean clone of
# aa5c65d); margins of 10 and 20 gave the same rounds. With 0.88 and 0 two
# rounds were kept (+0.024 and +0.027 ns), 42 pins stayed over the rounds'
# target and 2 over the limit, and setup read -0.141 ns on the final
# extraction.
set eco_design_slew_margin 0
# Pins over the rounds' share of the slew limit on the reports' extraction
# get their drivers one size up before the timing rounds, and pins over this
# share after the rounds and the diodes, each in at most this many rounds
# (eco stage, drivers one size up).
set eco_final_slew_share  0.95
set eco_final_slew_rounds 3
# The specification holds every register clock pin to 150 ps of transition at
# the typical corner. On run 22, whose tree stage sized for ss alone, the
# sign-off found 169 of 19,272 pins over it, up to 208 ps: leaf buffers of 13
# to 27 registers, four clock gates that drive 11 registers each, and one
# delay cell that drives 13. The tree stage now sizes its leaf buffers and
# clock gates for it too (leaf_models_tt). Before the timing rounds the routed
# repair times the clock pins at tt on the maximum extraction, a little above
# the sign-off's nominal one, and works to this share of the limit: it sizes
# each such driver up by the ratio of its slew to the limit, and puts a
# clkbuf_16 behind a driver that is already at its largest size.
set clock_pin_slew_limit 0.150
set clock_pin_slew_share 0.95
# Tree nets at ss are held to this share of the design's slew limit
set clock_net_slew_share 0.98
set clock_net_rounds     3
set clock_pin_sizes    {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                        sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_pin_buffer   sky130_fd_sc_hd__clkbuf_16
set eco_antenna_rounds 3
set eco_antenna_margin 15

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
set rules_dir        $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_max_rules     $rules_dir/rules.openrcx.sky130A.max.calibre
set rc_min_rules     $rules_dir/rules.openrcx.sky130A.min.calibre

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
set fill_masters     {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                      sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                      sky130_fd_sc_hd__fill_1}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set port_buffer      sky130_fd_sc_hd__buf_4
set slew_margin      30
set cap_margin       30
set setup_margin     0.0
