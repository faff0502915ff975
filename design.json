{
  "top": "cryolite_sbe",
  "files": [
    "rtl/sbe_log_pkg.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_port.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_1024x32.sv",
    "rtl/link_rx.sv",
    "rtl/rx_fifo.sv",
    "rtl/frame_rx.sv",
    "rtl/window.sv",
    "rtl/charge_share.sv",
    "rtl/log_stage.sv",
    "rtl/decomp.sv",
    "rtl/frame_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/regs.sv",
    "rtl/sequencer.sv",
    "rtl/bist_ctrl.sv",
    "rtl/bist_collar.sv",
    "rtl/sbe_core.sv",
    "rtl/cryolite_sbe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "rx_clk", "period_ns": 10, "target_ns": 10},
    {"port": "spi_sclk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "cryolite_sbe_tb",
    "files": ["tb/cryolite_sbe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=virus",
      "+test=edges +case=edges",
      "+test=errors +case=small",
      "+test=overflow +case=small",
      "+test=spi +case=small",
      "+test=upload +case=upload",
      "+test=bist +case=small",
      "+test=bist_fault +case=small +sram_fault=u_fb1",
      "+test=link_reset +case=small",
      "+test=pipe_reset +case=small",
      "+test=chip_reset +case=small",
      "+test=coeff_change +case=coeff_change"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sbe_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
