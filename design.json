{
  "top": "demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux_glitchfree.sv",
    "rtl/clock_mux_test.sv",
    "rtl/clock_switch.sv",
    "rtl/cmd_port.sv",
    "rtl/combiner.sv",
    "rtl/combiner_pc.sv",
    "rtl/combiner_tracking.sv",
    "rtl/crc_check.sv",
    "rtl/decoder.sv",
    "rtl/decoder_regs.sv",
    "rtl/deinterleaver.sv",
    "rtl/demod.sv",
    "rtl/finger.sv",
    "rtl/finger_datapath.sv",
    "rtl/finger_loops.sv",
    "rtl/finger_timing.sv",
    "rtl/long_code_gen.sv",
    "rtl/pc_port.sv",
    "rtl/rake.sv",
    "rtl/reg_file.sv",
    "rtl/res_port.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_fifo.sv",
    "rtl/search_control.sv",
    "rtl/search_correlator.sv",
    "rtl/search_drain.sv",
    "rtl/search_group.sv",
    "rtl/search_regs.sv",
    "rtl/search_report.sv",
    "rtl/search_rotator.sv",
    "rtl/searcher.sv",
    "rtl/short_pn_gen.sv",
    "rtl/sram_di.sv",
    "rtl/sram_pm.sv",
    "rtl/sram_se.sv",
    "rtl/sram_sm.sv",
    "rtl/sync_cell.sv",
    "rtl/timebase.sv",
    "rtl/vit_acs.sv",
    "rtl/vit_best.sv",
    "rtl/vit_bits.sv",
    "rtl/vit_branch.sv",
    "rtl/vit_control.sv",
    "rtl/vit_metric.sv",
    "rtl/vit_packet.sv",
    "rtl/vit_path.sv",
    "rtl/vit_reencode.sv",
    "rtl/vit_regroup.sv",
    "rtl/vit_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pll",
      "period_ns": 8.4771,
      "target_ns": 8.4771
    },
    {
      "port": "clk_ref",
      "period_ns": 50.8626,
      "target_ns": 50.8626
    },
    {
      "port": "clk_rx",
      "period_ns": 101.7253,
      "target_ns": 101.7253
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "model/decoder_model_pkg.sv",
      "model/searcher_model_pkg.sv",
      "model/rake_model_pkg.sv",
      "model/demod_model_pkg.sv",
      "tb/demod_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=clock_switch",
      "+test=resets",
      "+test=search",
      "+test=tracking",
      "+test=preset_advance",
      "+test=rates",
      "+test=continuous",
      "+test=packets",
      "+test=backpressure",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/decoder_model_pkg.sv",
    "model/searcher_model_pkg.sv",
    "model/rake_model_pkg.sv",
    "model/demod_model_pkg.sv"
  ],
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/demod/settings.tcl",
    "sdc": [
      "constraints/traffic.sdc",
      "constraints/idle.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bit",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Chip Set for CDMA Mobile Station"
    ]
  }
}
