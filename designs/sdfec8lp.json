{
  "top": "sdfec8lp",
  "files": [
    "build/sdfec8lp/src/rtl/sdfec_pkg.sv",
    "build/sdfec8lp/src/rtl/sync_2ff.sv",
    "build/sdfec8lp/src/rtl/clock_gate.sv",
    "build/sdfec8lp/src/rtl/sdfec_reset_sync.sv",
    "build/sdfec8lp/src/rtl/stream_skid.sv",
    "build/sdfec8lp/src/rtl/sdfec_ring_node.sv",
    "build/sdfec8lp/src/rtl/tile_counters.sv",
    "build/sdfec8lp/src/rtl/gf_mul.sv",
    "build/sdfec8lp/src/rtl/gf_mul_const.sv",
    "build/sdfec8lp/src/rtl/gf_inv_rom.sv",
    "build/sdfec8lp/src/rtl/sram_sp_256x64.sv",
    "build/sdfec8lp/src/rtl/sram_1r1w_128x64.sv",
    "build/sdfec8lp/src/rtl/tile_bank_map.sv",
    "build/sdfec8lp/src/rtl/tile_ctrl.sv",
    "build/sdfec8lp/src/rtl/chase_front.sv",
    "build/sdfec8lp/src/rtl/symbol_delay.sv",
    "build/sdfec8lp/src/rtl/pattern_decoder.sv",
    "build/sdfec8lp/src/rtl/chase_select.sv",
    "build/sdfec8lp/src/rtl/sdfec_tile.sv",
    "build/sdfec8lp/src/rtl/sdfec_ring_host.sv",
    "build/sdfec8lp/src/rtl/sdfec_top_regs.sv",
    "build/sdfec8lp/src/rtl/sdfec_distributor.sv",
    "build/sdfec8lp/src/rtl/sdfec_collector.sv",
    "build/sdfec8lp/src/rtl/sdfec.sv"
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
      "build/sdfec8lp/src/tb/models/fakeram_256x64.sv",
      "build/sdfec8lp/src/tb/models/fakeregfile_128x64.sv",
      "build/sdfec8lp/src/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/sdfec8lp/src/tb/sdfec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases8",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=third_position",
      "+test=backpressure",
      "+test=framing",
      "+test=reset_short",
      "+test=ring",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=reset_min",
      "+test=saturate +and_frame_flag"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sdfec_model.py",
  "macros": [
    "sdfec8lp_tile",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdfec/setup.tcl",
    "sdc": [
      "constraints/sdfec8lp.func.sdc"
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
