{
  "top": "fbc_tap",
  "files": [
    "rtl/common/fbc_pkg.sv",
    "rtl/common/fbc_clock_gate.sv",
    "rtl/common/fbc_ram_256x32.sv",
    "rtl/common/fbc_regfile_128x64.sv",
    "rtl/common/fbc_regfile_64x64.sv",
    "rtl/common/fbc_reset_sync.sv",
    "rtl/common/fbc_sync.sv",
    "rtl/tap/fbc_tap.sv",
    "rtl/tap/fbc_tap_chain.sv",
    "rtl/tap/fbc_tap_datapath.sv",
    "rtl/tap/fbc_tap_mac.sv",
    "rtl/tap/fbc_tap_power.sv",
    "rtl/tap/fbc_tap_queue.sv",
    "rtl/tap/fbc_tap_sequencer.sv",
    "rtl/tap/fbc_tap_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fbc_tb",
    "files": [
      "rtl/top/fbc_top_pkg.sv",
      "rtl/top/fbc_ring_node.sv",
      "rtl/top/fbc_top.sv",
      "rtl/top/fbc_top_channel.sv",
      "rtl/top/fbc_top_delay_line.sv",
      "rtl/top/fbc_top_image.sv",
      "rtl/top/fbc_top_input.sv",
      "rtl/top/fbc_top_status.sv",
      "rtl/comb/fbc_comb.sv",
      "rtl/comb/fbc_comb_adapt.sv",
      "rtl/comb/fbc_comb_band.sv",
      "rtl/comb/fbc_comb_donor.sv",
      "rtl/comb/fbc_comb_recip.sv",
      "rtl/comb/fbc_comb_scale.sv",
      "models/fakeram7_256x32.sv",
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_tb_donor.sv",
      "tb/fbc_tb_ring_source.sv",
      "tb/fbc_tb_resets.sv",
      "tb/fbc_tb_out_check.sv",
      "tb/fbc_tb_ring_check.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lte",
      "+test=sparse",
      "+test=enable",
      "+test=extremes",
      "+test=saturation",
      "+test=delays",
      "+test=reload",
      "+test=discard",
      "+test=resets_core",
      "+test=resets_ring",
      "+test=resets_both"
    ],
    "instance": "dut.u_tap0"
  },
  "spec": "doc/plan.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fbc_tap/config.mk",
    "sdc": [
      "flow/sdc/fbc_tap.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}