{
  "top": "mcw_plane",
  "files": [
    "rtl/mcw_secded_pkg.sv",
    "rtl/mcw_sram_256x64.sv",
    "rtl/mcw_sram_256x32.sv",
    "rtl/mcw_clock_gate.sv",
    "rtl/mcw_secded_encoder.sv",
    "rtl/mcw_secded_decoder.sv",
    "rtl/mcw_slot_queue.sv",
    "rtl/mcw_credit_bank.sv",
    "rtl/mcw_release_window.sv",
    "rtl/mcw_cell_writer.sv",
    "rtl/mcw_cell_reader.sv",
    "rtl/mcw_plane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94,
      "target_ns": 0.94
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcw_tb",
    "instance": "dut.u_plane0",
    "files": [
      "rtl/mcw_sram_2048x39.sv",
      "rtl/mcw_sync.sv",
      "rtl/mcw_reset_sync.sv",
      "rtl/mcw_segmenter.sv",
      "rtl/mcw_group_lookup.sv",
      "rtl/mcw_spray.sv",
      "rtl/mcw_credit_decoder.sv",
      "rtl/mcw_reg_port.sv",
      "rtl/mcw_top.sv",
      "tb/mcw_ref_model.sv",
      "tb/mcw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=credits",
      "+test=capacity",
      "+test=latency",
      "+test=mask",
      "+test=idwrap",
      "+test=ecc",
      "+test=regs",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mcw_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mcw_plane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
