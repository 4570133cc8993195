{
  "top": "fbc_top",
  "files": [
    "build/eco2/src/rtl/common/fbc_pkg.sv",
    "build/eco2/src/rtl/common/fbc_clock_gate.sv",
    "build/eco2/src/rtl/common/fbc_ram_256x32.sv",
    "build/eco2/src/rtl/common/fbc_regfile_128x64.sv",
    "build/eco2/src/rtl/common/fbc_regfile_64x64.sv",
    "build/eco2/src/rtl/common/fbc_reset_sync.sv",
    "build/eco2/src/rtl/common/fbc_sync.sv",
    "build/eco2/src/rtl/top/fbc_top_pkg.sv",
    "build/eco2/src/rtl/top/fbc_ring_node.sv",
    "build/eco2/src/rtl/top/fbc_top.sv",
    "build/eco2/src/rtl/top/fbc_top_channel.sv",
    "build/eco2/src/rtl/top/fbc_top_delay_line.sv",
    "build/eco2/src/rtl/top/fbc_top_image.sv",
    "build/eco2/src/rtl/top/fbc_top_input.sv",
    "build/eco2/src/rtl/top/fbc_top_status.sv",
    "build/eco2/src/rtl/tap/fbc_tap.sv",
    "build/eco2/src/rtl/tap/fbc_tap_chain.sv",
    "build/eco2/src/rtl/tap/fbc_tap_datapath.sv",
    "build/eco2/src/rtl/tap/fbc_tap_mac.sv",
    "build/eco2/src/rtl/tap/fbc_tap_power.sv",
    "build/eco2/src/rtl/tap/fbc_tap_queue.sv",
    "build/eco2/src/rtl/tap/fbc_tap_sequencer.sv",
    "build/eco2/src/rtl/tap/fbc_tap_update.sv",
    "build/eco2/src/rtl/comb/fbc_comb.sv",
    "build/eco2/src/rtl/comb/fbc_comb_adapt.sv",
    "build/eco2/src/rtl/comb/fbc_comb_band.sv",
    "build/eco2/src/rtl/comb/fbc_comb_donor.sv",
    "build/eco2/src/rtl/comb/fbc_comb_recip.sv",
    "build/eco2/src/rtl/comb/fbc_comb_scale.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "build/eco2/src/tb/fbc_tb_pkg.sv",
      "build/eco2/src/tb/fbc_tb_donor.sv",
      "build/eco2/src/tb/fbc_tb_ring_source.sv",
      "build/eco2/src/tb/fbc_tb_resets.sv",
      "build/eco2/src/tb/fbc_tb_out_check.sv",
      "build/eco2/src/tb/fbc_tb_ring_check.sv",
      "build/eco2/src/tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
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
    ]
  },
  "spec": "build/eco2/src/doc/plan.rst",
  "model": "build/eco2/src/model/fbc_model.py",
  "macros": [
    "fbc_tap",
    "fbc_comb",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fbc_top_r15/config.mk",
    "sdc": [
      "flow/sdc/fbc_top.func.sdc"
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
