{
  "top": "trg",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/bank_arbiter.sv",
    "rtl/cfg_cdc.sv",
    "rtl/clock_gate.sv",
    "rtl/dir_lookup.sv",
    "rtl/dir_pass.sv",
    "rtl/fill_unit.sv",
    "rtl/frame_seq.sv",
    "rtl/group_walk.sv",
    "rtl/lane.sv",
    "rtl/lane_csa.sv",
    "rtl/lane_reduce9.sv",
    "rtl/lane_tag.sv",
    "rtl/out_pack.sv",
    "rtl/post_fetch.sv",
    "rtl/prefetch.sv",
    "rtl/read_xbar.sv",
    "rtl/reset_sync.sv",
    "rtl/row_link_receive.sv",
    "rtl/row_link_send.sv",
    "rtl/row_mapper.sv",
    "rtl/set_register.sv",
    "rtl/set_store.sv",
    "rtl/slot_state.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_bit.sv",
    "rtl/tile_dir.sv",
    "rtl/trg.sv",
    "rtl/walk_pass.sv",
    "rtl/word_file.sv",
    "rtl/xbar_select.sv",
    "rtl/xbar_side.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    }
  ],
  "bench": {
    "top": "trg_tb",
    "files": [
      "tb/trg_tb_pkg.sv",
      "tb/trg_tb_fetch.sv",
      "tb/trg_tb_scoreboard.sv",
      "tb/trg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pixels",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=apb_reset +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5",
      "+test=core_reset_sets +verilator+rand+reset+2 +verilator+seed+6",
      "+test=tile_faults",
      "+test=alert_update",
      "+test=small_scales",
      "+test=transfers",
      "+test=latency",
      "+test=kept_lookup"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trg_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}