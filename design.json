{
  "top": "cayenne",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/occ.sv",
    "rtl/rst_sync.sv",
    "rtl/rst_level.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/cmul_round.sv",
    "rtl/twiddle_rom.sv",
    "rtl/ramp_rom.sv",
    "rtl/cfg_regs.sv",
    "rtl/smp_front.sv",
    "rtl/smp_buffer.sv",
    "rtl/seq_ctrl.sv",
    "rtl/bfly_engine.sv",
    "rtl/peak_search.sv",
    "rtl/rebuilder.sv",
    "rtl/report_queue.sv",
    "rtl/sic_core.sv",
    "rtl/cayenne.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "clk_smp",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_cfg",
      "period_ns": 14.598,
      "target_ns": 14.598
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cayenne_tb",
    "files": [
      "tb/cayenne_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 17,
    "plusargs": [
      "+test=workload",
      "+test=users8",
      "+test=backpressure",
      "+test=framing",
      "+test=slverr",
      "+test=disabled",
      "+test=ties",
      "+test=edges",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cayenne_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_users4_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}