{
  "top": "tonale_mss",
  "files": [
    "rtl/mss_pkg.sv",
    "rtl/mss_ahb_decoder.sv",
    "rtl/mss_async_fifo.sv",
    "rtl/mss_averager.sv",
    "rtl/mss_bus_bridge.sv",
    "rtl/mss_capture_path.sv",
    "rtl/mss_channel.sv",
    "rtl/mss_channel_bus.sv",
    "rtl/mss_clock_gate.sv",
    "rtl/mss_coincidence.sv",
    "rtl/mss_compressor_3to2.sv",
    "rtl/mss_config_regs.sv",
    "rtl/mss_correction.sv",
    "rtl/mss_dac_side.sv",
    "rtl/mss_event_decoder.sv",
    "rtl/mss_interpolator.sv",
    "rtl/mss_phase_accumulator.sv",
    "rtl/mss_prefix_adder.sv",
    "rtl/mss_reset_sync.sv",
    "rtl/mss_reset_tree.sv",
    "rtl/mss_sample_input.sv",
    "rtl/mss_shadow_sync.sv",
    "rtl/mss_source_address.sv",
    "rtl/mss_source_path.sv",
    "rtl/mss_sram_512x32.sv",
    "rtl/mss_status_regs.sv",
    "rtl/mss_sync_bit.sv",
    "rtl/mss_trigger_path.sv",
    "rtl/mss_trigger_position.sv",
    "rtl/mss_vec_input.sv",
    "rtl/tonale_mss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_vec",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "clk_smp",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ahb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_vec_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tonale_mss_tb",
    "files": [
      "model/mss_model_pkg.sv",
      "tb/tonale_mss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=latency +smp_ns=40.0",
      "+test=bus",
      "+test=queue",
      "+test=pause",
      "+test=wrap",
      "+test=meet",
      "+test=late",
      "+test=far_end",
      "+test=reset",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mss_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tonale_mss_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
