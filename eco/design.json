{
  "top": "weft_tc",
  "files": [
    "build/eco/src/rtl/weft_pkg.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/sync_reset.sv",
    "build/eco/src/rtl/clock_and2.sv",
    "build/eco/src/rtl/clock_or2.sv",
    "build/eco/src/rtl/clock_inverter.sv",
    "build/eco/src/rtl/clock_latch.sv",
    "build/eco/src/rtl/clock_set_reset_flop.sv",
    "build/eco/src/rtl/clock_pulse.sv",
    "build/eco/src/rtl/clock_controller.sv",
    "build/eco/src/rtl/clock_test_mux.sv",
    "build/eco/src/rtl/sram_regfile_128x64.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/reg_bridge_initiator.sv",
    "build/eco/src/rtl/reg_bridge_target.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/lclk_regs.sv",
    "build/eco/src/rtl/fclk_regs.sv",
    "build/eco/src/rtl/ingress_link.sv",
    "build/eco/src/rtl/ingress_write.sv",
    "build/eco/src/rtl/ingress_read.sv",
    "build/eco/src/rtl/ingress_buffer.sv",
    "build/eco/src/rtl/key_store.sv",
    "build/eco/src/rtl/aes_sbox.sv",
    "build/eco/src/rtl/aes_round_unit.sv",
    "build/eco/src/rtl/keystream_engine.sv",
    "build/eco/src/rtl/placement_scheduler.sv",
    "build/eco/src/rtl/hec13.sv",
    "build/eco/src/rtl/frame_packer.sv",
    "build/eco/src/rtl/keystream_aligner.sv",
    "build/eco/src/rtl/weft_tc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.80375,
      "target_ns": 0.80375
    },
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_weft_tc",
    "files": [
      "build/eco/src/tb/weft_model.sv",
      "build/eco/src/tb/tb_weft_tc.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lrst,key_drop",
      "+test=frst",
      "+test=prst",
      "+test=frame_end",
      "+test=short_phase",
      "+test=long",
      "+test=superframe",
      "+test=worst_short",
      "+test=oversize",
      "+test=control",
      "+test=test_modes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/weft_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/weft_tc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
