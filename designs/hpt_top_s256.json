{
  "top": "hpt_top",
  "files": [
    "build/s256/src/rtl/common/hpt_pkg.sv",
    "build/s256/src/rtl/common/hpt_sync.sv",
    "build/s256/src/rtl/common/hpt_reset_sync.sv",
    "build/s256/src/rtl/common/hpt_clock_gate.sv",
    "build/s256/src/rtl/common/hpt_cdc_handshake.sv",
    "build/s256/src/rtl/slice/hpt_slice_input.sv",
    "build/s256/src/rtl/slice/hpt_invalidate.sv",
    "build/s256/src/rtl/slice/hpt_sweep.sv",
    "build/s256/src/rtl/slice/hpt_way_ram.sv",
    "build/s256/src/rtl/slice/hpt_update.sv",
    "build/s256/src/rtl/slice/hpt_victim_queue.sv",
    "build/s256/src/rtl/slice/hpt_link_tx.sv",
    "build/s256/src/rtl/slice/hpt_slice.sv",
    "build/s256/src/rtl/spine/hpt_snoop_reg.sv",
    "build/s256/src/rtl/spine/hpt_link_rx.sv",
    "build/s256/src/rtl/spine/hpt_staging_ram.sv",
    "build/s256/src/rtl/spine/hpt_packer.sv",
    "build/s256/src/rtl/spine/hpt_staging.sv",
    "build/s256/src/rtl/spine/hpt_axi_writer.sv",
    "build/s256/src/rtl/spine/hpt_control.sv",
    "build/s256/src/rtl/spine/hpt_regs.sv",
    "build/s256/src/rtl/spine/hpt_bist_ctrl.sv",
    "build/s256/src/rtl/spine/hpt_top.sv"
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
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "hpt_tb",
    "files": [
      "build/s256/src/tb/hpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_snoops.hex",
      "tests/cases/model_records.hex",
      "tests/cases/model_saturation.hex",
      "build/s256/src/tests/cases/bist.faults"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist +ram_faults=../../build/s256/src/tests/cases/bist +bist_expect=34b4a:4b4b4:00010",
      "+test=bist_traffic",
      "+test=harvest_streams",
      "+test=harvest_hot +harvest_then_disable",
      "+test=blatency",
      "+test=stall +w_after_stall",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=axi_error +stray",
      "+test=parity",
      "+test=model"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/s256/src/model/hpt_ref.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "hpt_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/variant_s256.mk",
    "sdc": [
      "constraints/s256/hpt_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
