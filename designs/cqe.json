{
  "top": "cqe",
  "files": [
    "rtl/common/prefix_adder.sv",
    "rtl/common/csa_layer.sv",
    "rtl/common/carry_save_multiplier.sv",
    "rtl/common/montgomery_reduce.sv",
    "rtl/common/mont_mac.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/lane/cqe_lane.sv",
    "rtl/lane/ext_accumulator.sv",
    "rtl/lane/ext_modular_add.sv",
    "rtl/lane/ext_multiplier.sv",
    "rtl/lane/ext_operands.sv",
    "rtl/lane/ext_reduce.sv",
    "rtl/lane/ext_row_compressor.sv",
    "rtl/lane/ext_sequencer.sv",
    "rtl/lane/ext_weights.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_cfg.sv",
    "rtl/lane/lane_deal_rx.sv",
    "rtl/lane/lane_evaluator.sv",
    "rtl/lane/lane_ext.sv",
    "rtl/lane/lane_gather_tx.sv",
    "rtl/lane/lane_term_queue.sv",
    "rtl/lane/lane_trace.sv",
    "rtl/lane/lane_zinv.sv",
    "rtl/lane/sram_challenge.sv",
    "rtl/lane/sram_program.sv",
    "rtl/lane/sram_trace.sv",
    "rtl/top/axil_regs.sv",
    "rtl/top/axil_slice.sv",
    "rtl/top/cfg_bus.sv",
    "rtl/top/clock_ctrl.sv",
    "rtl/top/cqe.sv",
    "rtl/top/dealer.sv",
    "rtl/top/dealer_stage.sv",
    "rtl/top/gather.sv",
    "rtl/top/gather_stage.sv",
    "rtl/top/job_seq.sv",
    "rtl/top/pair_queue.sv",
    "rtl/top/trace_rx.sv",
    "rtl/top/zinv_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axil_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqe_tb",
    "files": [
      "tb/cqe_ref.sv",
      "tb/cqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/blowup_extension",
      "tests/cases/extension_limit",
      "tests/cases/short_round",
      "tests/cases/transition"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=blowup",
      "+test=fewer_lanes",
      "+test=short",
      "+test=challenges +cases=blowup_extension,extension_limit,short_round,transition",
      "+test=bist",
      "+test=limits",
      "+test=backpressure",
      "+test=resets",
      "+test=races"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cqe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "cqe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cqe/config.mk",
    "sdc": [
      "constraints/cqe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_row",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}