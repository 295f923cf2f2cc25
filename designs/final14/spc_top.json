{
  "top": "spc_top",
  "files": [
    "build/final14/rtl/spc_pkg.sv",
    "build/final14/rtl/spc_sync.sv",
    "build/final14/rtl/spc_clock_gate.sv",
    "build/final14/rtl/spc_first_one.sv",
    "build/final14/rtl/spc_bin_bank.sv",
    "build/final14/rtl/spc_desc_bank.sv",
    "build/final14/rtl/spc_ring_node.sv",
    "build/final14/rtl/spc_slice_input.sv",
    "build/final14/rtl/spc_tile_match.sv",
    "build/final14/rtl/spc_bin_table.sv",
    "build/final14/rtl/spc_bin_writer.sv",
    "build/final14/rtl/spc_pack_lane.sv",
    "build/final14/rtl/spc_coarse_mode.sv",
    "build/final14/rtl/spc_packer.sv",
    "build/final14/rtl/spc_quad_out.sv",
    "build/final14/rtl/spc_slice.sv",
    "build/final14/rtl/spc_reset_pipe.sv",
    "build/final14/rtl/spc_ge_input.sv",
    "build/final14/rtl/spc_dispatch.sv",
    "build/final14/rtl/spc_in_xbar.sv",
    "build/final14/rtl/spc_seq_tracker.sv",
    "build/final14/rtl/spc_out_merge.sv",
    "build/final14/rtl/spc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
      "tb/spc_random.sv",
      "tb/spc_tb_report.sv",
      "tb/spc_ref_model.sv",
      "tb/spc_engine_driver.sv",
      "tb/spc_quad_monitor.sv",
      "tb/spc_workload.sv",
      "tb/spc_ring_agent.sv",
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +coarse",
      "+test=batch1",
      "+test=overlap",
      "+test=large",
      "+test=hot +coarse",
      "+test=pick +idwrap",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=batch_write",
      "+test=tags +livelock",
      "+test=unaligned"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/spc_ref_model.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tests/models/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "tests/models/fakeram7_128x64.v"
    },
    {
      "name": "spc_slice",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spc_top/setup.tcl",
    "sdc": [
      "constraints/spc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
