{
  "top": "are_top",
  "files": [
    "rtl/are_pkg.sv",
    "rtl/are_clock_gate.sv",
    "rtl/are_sram_128x64.sv",
    "rtl/are_slot_index.sv",
    "rtl/are_prefix_add.sv",
    "rtl/are_greater.sv",
    "rtl/are_fp32_add.sv",
    "rtl/are_psum_buffer.sv",
    "rtl/are_mbist.sv",
    "rtl/are_link_rx.sv",
    "rtl/are_link_tx.sv",
    "rtl/are_xbar_port.sv",
    "rtl/are_slot_table.sv",
    "rtl/are_add_path.sv",
    "rtl/are_port.sv",
    "rtl/are_clock_mux.sv",
    "rtl/are_reset_sync.sv",
    "rtl/are_sync.sv",
    "rtl/are_request_send.sv",
    "rtl/are_request_receive.sv",
    "rtl/are_apb_regs.sv",
    "rtl/are_sequencer.sv",
    "rtl/are_xbar_source.sv",
    "rtl/are_xbar_dest.sv",
    "rtl/are_xbar.sv",
    "rtl/are_local_port.sv",
    "rtl/are_tap.sv",
    "rtl/are_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "are_top_tb",
    "files": [
      "tb/are_ref_pkg.sv",
      "tb/are_apb_host.sv",
      "tb/are_jtag_host.sv",
      "tb/are_link_peer.sv",
      "tb/are_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ring8_x5",
      "+test=ring8_x2",
      "+test=bf16",
      "+test=fp32_special",
      "+test=ring4_same_port",
      "+test=slot_protocol",
      "+test=backpressure",
      "+test=latency",
      "+test=resets",
      "+test=mbist",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/are_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "are_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/are_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "adds_per_cycle_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
