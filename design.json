{
  "top": "weft_tc",
  "files": [
    "rtl/weft_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/clock_and2.sv",
    "rtl/clock_or2.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_latch.sv",
    "rtl/clock_set_reset_flop.sv",
    "rtl/clock_pulse.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_test_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_regfile_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/reg_bridge_initiator.sv",
    "rtl/reg_bridge_target.sv",
    "rtl/apb_regs.sv",
    "rtl/lclk_regs.sv",
    "rtl/fclk_regs.sv",
    "rtl/ingress_link.sv",
    "rtl/ingress_write.sv",
    "rtl/ingress_read.sv",
    "rtl/ingress_buffer.sv",
    "rtl/key_store.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes_round_unit.sv",
    "rtl/keystream_engine.sv",
    "rtl/placement_scheduler.sv",
    "rtl/hec13.sv",
    "rtl/frame_packer.sv",
    "rtl/keystream_aligner.sv",
    "rtl/weft_tc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lclk", "period_ns": 0.80375, "target_ns": 0.80375},
    {"port": "fclk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "sclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "lrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "frst_n", "active": "low", "sync": false},
    {"port": "prst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_weft_tc",
    "files": ["tb/weft_model.sv", "tb/tb_weft_tc.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=lrst,key_drop", "+test=frst", "+test=prst", "+test=frame_end", "+test=short_phase", "+test=long", "+test=superframe", "+test=worst_short", "+test=oversize", "+test=control", "+test=test_modes"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/weft_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/weft_tc_func.sdc"]},
  "goal": {"figure": "bench_lane_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
