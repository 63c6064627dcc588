{
  "top": "l1d",
  "files": [
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sram_clock_gate.sv",
    "rtl/l1d_data_ram.sv",
    "rtl/l1d_tag_ram.sv",
    "rtl/l1d_sync.sv",
    "rtl/l1d_reset_sync.sv",
    "rtl/l1d_quad_tag.sv",
    "rtl/l1d_quad_channel.sv",
    "rtl/l1d_quad_align.sv",
    "rtl/l1d_quad.sv",
    "rtl/l1d_bank_conflict.sv",
    "rtl/l1d_load_port.sv",
    "rtl/l1d_store_queue.sv",
    "rtl/l1d_slot.sv",
    "rtl/l1d_gather_buffer.sv",
    "rtl/l1d_write_through_queue.sv",
    "rtl/l1d_reload_link.sv",
    "rtl/l1d_fill.sv",
    "rtl/l1d_poison.sv",
    "rtl/l1d_clear_walk.sv",
    "rtl/l1d_response.sv",
    "rtl/l1d_regs.sv",
    "rtl/l1d_regs_core.sv",
    "rtl/l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l1d_tb",
    "files": [
      "model/l1d_reference.sv",
      "tb/l1d_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loads",
      "+test=stores",
      "+test=fills",
      "+test=poison",
      "+test=repair",
      "+test=parity",
      "+test=array",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l1d_reference.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "l1d_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d/setup.tcl",
    "sdc": [
      "flow/l1d/l1d.sdc"
    ]
  },
  "goal": {
    "figure": "load_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}