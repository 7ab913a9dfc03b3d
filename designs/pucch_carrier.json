{
  "top": "pucch_carrier",
  "files": [
    "rtl/pucch_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/sram_256x128.sv",
    "rtl/base_sequence_rom.sv",
    "rtl/gold_sequence.sv",
    "rtl/grid_ingest.sv",
    "rtl/bin_set.sv",
    "rtl/twiddle_mac.sv",
    "rtl/shift_transform.sv",
    "rtl/estimate_store.sv",
    "rtl/covariance_accum.sv",
    "rtl/cmul16.sv",
    "rtl/combine_lane.sv",
    "rtl/combine_ctrl.sv",
    "rtl/carrier_ctrl.sv",
    "rtl/carrier_link.sv",
    "rtl/pucch_carrier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pucch_rx_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/sram_256x64.sv",
      "rtl/sram_256x32.sv",
      "rtl/reset_sync.sv",
      "rtl/apb_bridge.sv",
      "rtl/apb_regs.sv",
      "rtl/frame_timing.sv",
      "rtl/rsqrt18.sv",
      "rtl/complex_msub.sv",
      "rtl/cholesky_engine.sv",
      "rtl/link_arbiter.sv",
      "rtl/user_sched.sv",
      "rtl/soft_buffer.sv",
      "rtl/pucch_rx.sv",
      "tb/pucch_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_carrier0",
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=stalls",
      "+test=idle_carriers",
      "+test=deadline",
      "+test=table_rewrite",
      "+test=back_to_back",
      "+test=full_prb",
      "+test=wide_windows",
      "+test=held_results",
      "+test=crowded_prb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pucch_carrier.cfg",
    "sdc": [
      "constraints/pucch_carrier.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
