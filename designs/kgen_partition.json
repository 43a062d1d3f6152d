{
  "top": "kgen_partition",
  "files": [
    "rtl/kgen_clock_gate.sv",
    "rtl/kgen_context_store.sv",
    "rtl/kgen_exact_lookup.sv",
    "rtl/kgen_nh_map.sv",
    "rtl/kgen_partition.sv",
    "rtl/kgen_prefix_lookup.sv",
    "rtl/kgen_range_search.sv",
    "rtl/kgen_slot_sequencer.sv",
    "rtl/kgen_sram_256x128.sv",
    "rtl/kgen_sram_256x64.sv",
    "rtl/kgen_sram_capture.sv",
    "rtl/kgen_table_write.sv",
    "rtl/kgen_xor_fold.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kgen_tb",
    "files": [
      "rtl/kgen_apb_regs.sv",
      "rtl/kgen_key_arbiter.sv",
      "rtl/kgen_phy_boundary.sv",
      "rtl/kgen_reset_sync.sv",
      "rtl/kgen_result_return.sv",
      "rtl/kgen_skid_buffer.sv",
      "rtl/kgen_spine.sv",
      "rtl/kgen_sync_bit.sv",
      "rtl/kgen_top.sv",
      "rtl/kgen_twr_bridge.sv",
      "macros/lookaside_phy/lookaside_phy_stub.sv",
      "model/kgen_model_pkg.sv",
      "tb/kgen_bench_if.sv",
      "tb/kgen_env_pkg.sv",
      "tb/kgen_test_pkg.sv",
      "tb/kgen_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=twr_race",
      "+test=apb_errors",
      "+test=credit_stall",
      "+test=table_limits",
      "+test=cmd_in_core_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_boundary"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kgen_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kgen_partition_func.sdc",
      "constraints/kgen_partition_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_partition_mkeys_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TCAM-based ultra-high-speed IPv6 packet classification engine, section 2",
      "RFC: Range feature code for TCAM-based packet classification, section 3"
    ]
  }
}
