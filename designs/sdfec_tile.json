{
  "top": "sdfec_tile",
  "files": [
    "rtl/sdfec_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sdfec_reset_sync.sv",
    "rtl/stream_skid.sv",
    "rtl/sdfec_ring_node.sv",
    "rtl/tile_counters.sv",
    "rtl/gf_mul.sv",
    "rtl/gf_mul_const.sv",
    "rtl/gf_inv_rom.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/tile_bank_map.sv",
    "rtl/tile_ctrl.sv",
    "rtl/chase_front.sv",
    "rtl/symbol_delay.sv",
    "rtl/pattern_decoder.sv",
    "rtl/chase_select.sv",
    "rtl/sdfec_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdfec_tb",
    "files": [
      "rtl/sdfec_ring_host.sv",
      "rtl/sdfec_top_regs.sv",
      "rtl/sdfec_distributor.sv",
      "rtl/sdfec_collector.sv",
      "rtl/sdfec.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/sdfec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=framing",
      "+test=busy_tiles",
      "+test=reset_short",
      "+test=ring",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=reset_min"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sdfec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdfec_tile/setup.tcl",
    "sdc": [
      "constraints/sdfec_tile.func.sdc"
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
