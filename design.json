{
  "top": "flim_engine",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/rr_arbiter.sv",
    "rtl/stamp_ingress.sv",
    "rtl/bank_crossbar.sv",
    "rtl/conflict_queue.sv",
    "rtl/bank_pipeline.sv",
    "rtl/pipe_divider.sv",
    "rtl/log_table.sv",
    "rtl/seq_divider.sv",
    "rtl/lifetime_engine.sv",
    "rtl/reg_file.sv",
    "rtl/cdc_handshake.sv",
    "rtl/async_fifo.sv",
    "rtl/cfg_decoder.sv",
    "rtl/flim_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "link_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "flim_engine_tb",
    "files": [
      "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
      "tb/models/sg13g2_slgcp_1.sv",
      "tb/flim_tb_pkg.sv",
      "tb/flim_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=conflict_free +seed=2",
      "+test=hazards +seed=3",
      "+test=arithmetic +seed=4",
      "+test=markers +seed=5",
      "+test=config +seed=6",
      "+test=backpressure +seed=7",
      "+test=core_reset +seed=8",
      "+test=link_reset +seed=9",
      "+test=reset_sweep +seed=10",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flim_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
