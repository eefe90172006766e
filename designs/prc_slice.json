{
  "top": "prc_slice",
  "files": [
    "rtl/prc_hash.v",
    "rtl/prc_clock_gate.v",
    "rtl/prc_sram_256x128.v",
    "rtl/prc_slice_register.v",
    "rtl/prc_slice_lookup.v",
    "rtl/prc_slice_plru.v",
    "rtl/prc_slice_miss_table.v",
    "rtl/prc_slice_writer.v",
    "rtl/prc_slice_response.v",
    "rtl/prc_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prc_tb",
    "files": [
      "rtl/prc_sync.v",
      "rtl/prc_top_reset.v",
      "rtl/prc_top_queue.v",
      "rtl/prc_top_skid.v",
      "rtl/prc_top_column.v",
      "rtl/prc_top_arbiter.v",
      "rtl/prc_top_merge_table.v",
      "rtl/prc_top_fill_return.v",
      "rtl/prc_top_update.v",
      "rtl/prc_top_tcam_ports.v",
      "rtl/prc_top_update_ports.v",
      "rtl/prc_top_counters.v",
      "rtl/prc_top_registers.v",
      "rtl/prc_ahb_slave.v",
      "rtl/prc_top.v",
      "tb/prc_ref_pkg.sv",
      "tb/prc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=update +seed=1",
      "+test=clears +seed=1",
      "+test=missfill +seed=1",
      "+test=split +seed=1",
      "+test=epoch +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_fabric +seed=1",
      "+test=registers +seed=1",
      "+test=backpressure +seed=1",
      "+test=model +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/prc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prc_slice/setup.tcl",
    "sdc": [
      "constraints/prc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Evaluation of pipelining and multiporting in a packet processing cache (in Japanese)",
      "A preliminary study of a miss reduction method for packet processing caches focusing on source IP addresses (in Japanese)"
    ]
  }
}
