{
  "top": "demod_lane",
  "files": [
    "rtl/lib/demod_clock_gate.v",
    "rtl/lane/demod_bank.v",
    "rtl/lane/demod_butterfly.v",
    "rtl/lane/demod_fit.v",
    "rtl/lane/demod_ingest.v",
    "rtl/lane/demod_lane.v",
    "rtl/lane/demod_operands.v",
    "rtl/lane/demod_product_sum.v",
    "rtl/lane/demod_report.v",
    "rtl/lane/demod_scan.v",
    "rtl/lane/demod_sequencer.v",
    "rtl/lane/demod_table.v",
    "rtl/lane/demod_twiddle.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.51,
      "target_ns": 7.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "demod_tb",
    "files": [
      "rtl/lib/demod_reset_sync.v",
      "rtl/lib/demod_sync.v",
      "rtl/top/demod.v",
      "rtl/top/demod_apb_bridge.v",
      "rtl/top/demod_context_table.v",
      "rtl/top/demod_dispatcher.v",
      "rtl/top/demod_registers.v",
      "rtl/top/demod_report_aligner.v",
      "rtl/top/demod_sample_buffer.v",
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_sweep",
      "+test=apb",
      "+test=bad",
      "+test=backpressure",
      "+test=users",
      "+test=disable",
      "+test=rescan",
      "+test=meet",
      "+test=threshold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/demod_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/demod_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
