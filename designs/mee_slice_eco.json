{
  "top": "mee_slice",
  "files": [
    "build/eco/rtl/aes_pad.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/ctr_cache.sv",
    "build/eco/rtl/fab_if.sv",
    "build/eco/rtl/hash_feed.sv",
    "build/eco/rtl/line_hash.sv",
    "build/eco/rtl/line_store.sv",
    "build/eco/rtl/mee_slice.sv",
    "build/eco/rtl/ram_256x128.sv",
    "build/eco/rtl/ram_64x28.sv",
    "build/eco/rtl/reenc_seq.sv",
    "build/eco/rtl/send_port.sv",
    "build/eco/rtl/skid_buffer.sv",
    "build/eco/rtl/slice_ctrl.sv",
    "build/eco/rtl/slice_regs.sv",
    "build/eco/rtl/wr_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mee_tb",
    "files": [
      "build/eco/rtl/apb_bridge.sv",
      "build/eco/rtl/key_loader.sv",
      "build/eco/rtl/mee_regs.sv",
      "build/eco/rtl/mee_top.sv",
      "build/eco/rtl/reenc_limit.sv",
      "build/eco/rtl/reset_sync.sv",
      "build/eco/rtl/sync_2ff.sv",
      "build/eco/tb/mee_ref_pkg.sv",
      "build/eco/tb/mee_model_pkg.sv",
      "build/eco/tb/mee_bus_if.sv",
      "build/eco/tb/mee_test_pkg.sv",
      "build/eco/tb/fabric_agent.sv",
      "build/eco/tb/controller_model.sv",
      "build/eco/tb/mee_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/line_vectors.hex",
      "tests/cases/counter_vectors.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1 +revision=eco",
      "+test=backpressure +seed=1 +revision=eco",
      "+test=miss +seed=1 +revision=eco",
      "+test=overflow +seed=1 +revision=eco",
      "+test=reenc_lines +seed=1 +revision=eco",
      "+test=core_reset +seed=1 +revision=eco",
      "+test=resets +seed=1 +revision=eco",
      "+test=apb +seed=1 +revision=eco",
      "+test=integrity +seed=1 +revision=eco",
      "+test=ordering +seed=1 +revision=eco",
      "+test=counter_tamper +seed=1 +revision=eco",
      "+test=protocol_traces +seed=1 +revision=eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mee_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mee_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
