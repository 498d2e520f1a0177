{
  "top": "mee_slice",
  "files": [
    "rtl/aes_pad.sv",
    "rtl/clock_gate.sv",
    "rtl/ctr_cache.sv",
    "rtl/fab_if.sv",
    "rtl/hash_feed.sv",
    "rtl/line_hash.sv",
    "rtl/line_store.sv",
    "rtl/mee_slice.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_64x28.sv",
    "rtl/reenc_seq.sv",
    "rtl/send_port.sv",
    "rtl/skid_buffer.sv",
    "rtl/slice_ctrl.sv",
    "rtl/slice_regs.sv",
    "rtl/wr_tracker.sv"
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
      "rtl/apb_bridge.sv",
      "rtl/key_loader.sv",
      "rtl/mee_regs.sv",
      "rtl/mee_top.sv",
      "rtl/reenc_limit.sv",
      "rtl/reset_sync.sv",
      "rtl/sync_2ff.sv",
      "tb/mee_ref_pkg.sv",
      "tb/mee_model_pkg.sv",
      "tb/mee_bus_if.sv",
      "tb/mee_test_pkg.sv",
      "tb/fabric_agent.sv",
      "tb/controller_model.sv",
      "tb/mee_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/line_vectors.hex",
      "tests/cases/counter_vectors.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=miss +seed=1",
      "+test=overflow +seed=1",
      "+test=reenc_lines +seed=1",
      "+test=core_reset +seed=1",
      "+test=resets +seed=1",
      "+test=apb +seed=1",
      "+test=integrity +seed=1",
      "+test=ordering +seed=1",
      "+test=counter_tamper +seed=1",
      "+test=protocol_traces +seed=1"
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
