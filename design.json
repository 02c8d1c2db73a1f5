{
  "top": "spirula",
  "files": [
    "rtl/spirula_pkg.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/clock_mux.sv",
    "rtl/cells/delay_line.sv",
    "rtl/cells/scan_tail.sv",
    "rtl/cells/sync_2ff.sv",
    "rtl/angle_solver.sv",
    "rtl/bsr.sv",
    "rtl/cfg_regs.sv",
    "rtl/clk_rst.sv",
    "rtl/cordic.sv",
    "rtl/dl_ctrl.sv",
    "rtl/echo_ctrl.sv",
    "rtl/integer_sqrt.sv",
    "rtl/mac_lane.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_seq.sv",
    "rtl/median_bin.sv",
    "rtl/median_filter.sv",
    "rtl/pc_sched.sv",
    "rtl/phase_eng.sv",
    "rtl/pkt_parse.sv",
    "rtl/prefix_adder.sv",
    "rtl/sb_fifo.sv",
    "rtl/sb_rx.sv",
    "rtl/sd_tx.sv",
    "rtl/serial_divider.sv",
    "rtl/serial_multiplier.sv",
    "rtl/spirula.sv",
    "rtl/spirula_core.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/tap_ctrl.sv",
    "rtl/tdo_flop.sv",
    "rtl/test_ctrl.sv",
    "rtl/trig_ctrl.sv"
  ],
  "inc": [],
  "defines": {
    "SPIRULA_LANES": 1,
    "SPIRULA_PART_NUMBER": "16'h5B50"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "sb_clk",
      "period_ns": 34.722,
      "target_ns": 34.722
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "spirula_tb",
    "files": [
      "tb/spirula_tb.sv",
      "tb/tb_clocks.sv",
      "tb/tb_pin_checks.sv",
      "tb/tb_sample_bus.sv",
      "tb/tb_sounding_monitor.sv",
      "tb/tb_tap_driver.sv",
      "tb/tb_watchdog.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=pings",
      "+test=tap",
      "+test=mbist_pass",
      "+test=mbist_abort +sram_fault=u_echo2:163:5",
      "+test=review",
      "+test=soundings",
      "+test=mbist_tck_stop",
      "+test=bsr_tap_reset",
      "+test=mbist_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/compress.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
