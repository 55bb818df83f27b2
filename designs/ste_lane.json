{
  "top": "ste_lane",
  "files": [
    "rtl/ste_pkg.sv",
    "rtl/lane/ste_lane_pkg.sv",
    "rtl/lane/ste_band_select.sv",
    "rtl/lane/ste_booth_encoder.sv",
    "rtl/lane/ste_booth_mult.sv",
    "rtl/lane/ste_candidate_gen.sv",
    "rtl/lane/ste_compare_select.sv",
    "rtl/lane/ste_compress_level.sv",
    "rtl/lane/ste_compressor_4to2.sv",
    "rtl/lane/ste_cost_acc.sv",
    "rtl/lane/ste_interp.sv",
    "rtl/lane/ste_lane.sv",
    "rtl/lane/ste_lane_ctrl.sv",
    "rtl/lane/ste_lfsr.sv",
    "rtl/lane/ste_link_rx.sv",
    "rtl/lane/ste_link_tx.sv",
    "rtl/lane/ste_ref_window.sv",
    "rtl/lane/ste_ring_port.sv",
    "rtl/lane/ste_sample_addr.sv",
    "rtl/lane/ste_sram_256x128.sv",
    "rtl/lane/ste_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ste_tb",
    "files": [
      "rtl/top/ste_clock_gate.sv",
      "rtl/top/ste_fill_gen.sv",
      "rtl/top/ste_gate_control.sv",
      "rtl/top/ste_lane_fifo.sv",
      "rtl/top/ste_line_buffer.sv",
      "rtl/top/ste_link_credits.sv",
      "rtl/top/ste_plane_dist.sv",
      "rtl/top/ste_plane_merge.sv",
      "rtl/top/ste_read_arbiter.sv",
      "rtl/top/ste_read_return.sv",
      "rtl/top/ste_ref_gen.sv",
      "rtl/top/ste_regs.sv",
      "rtl/top/ste_sequencer.sv",
      "rtl/top/ste_sram_256x256.sv",
      "rtl/top/ste_top.sv",
      "rtl/top/ste_window_rows.sv",
      "tb/ste_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=min_resets +seed=1",
      "+test=backpressure +seed=1",
      "+test=regmap",
      "+test=smallest",
      "+test=slant",
      "+test=borders",
      "+test=lite_phase +seed=2",
      "+test=fabric_ahead +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ste_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ste_lane.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
