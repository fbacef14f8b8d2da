rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_2p_512x32.sv
rtl/rr_arbiter.sv
rtl/stamp_ingress.sv
rtl/bank_crossbar.sv
rtl/conflict_queue.sv
rtl/bank_pipeline.sv
rtl/pipe_divider.sv
rtl/log_table.sv
rtl/seq_divider.sv
rtl/lifetime_engine.sv
rtl/reg_file.sv
rtl/cdc_handshake.sv
rtl/async_fifo.sv
rtl/cfg_decoder.sv
rtl/flim_engine.sv
tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
tb/models/sg13g2_slgcp_1.sv
tb/flim_tb_pkg.sv
tb/flim_engine_tb.sv
