rtl/harq_pkg.sv
rtl/harq_sync2.sv
rtl/harq_reset_sync.sv
rtl/harq_clock_gate.sv
rtl/harq_regfile_128x64.sv
rtl/harq_regfile_32x46.sv
rtl/harq_gold.sv
rtl/harq_divider.sv
rtl/harq_ingress.sv
rtl/harq_regroup.sv
rtl/harq_ctx.sv
rtl/harq_addrgen.sv
rtl/harq_lane_reg.sv
rtl/harq_write_arb.sv
rtl/harq_bank_queue.sv
rtl/harq_bank.sv
rtl/harq_drain.sv
rtl/harq_fill.sv
rtl/harq_pool.sv
rtl/harq_ahb.sv
rtl/harq_commit_cdc.sv
rtl/harq_err_cdc.sv
rtl/harq_core_wake.sv
rtl/cromarty_harq.sv
models/fakeregfile_128x64.v
models/fakeregfile_32x46.v
tb/models/ICGx2_ASAP7_75t_L.v
tb/harq_tb_pkg.sv
tb/harq_tb.sv
