{
  "top": "hpt_top",
  "files": [
    "build/eco/src/rtl/common/hpt_pkg.sv",
    "build/eco/src/rtl/common/hpt_sync.sv",
    "build/eco/src/rtl/common/hpt_reset_sync.sv",
    "build/eco/src/rtl/common/hpt_clock_gate.sv",
    "build/eco/src/rtl/common/hpt_cdc_handshake.sv",
    "build/eco/src/rtl/slice/hpt_slice_input.sv",
    "build/eco/src/rtl/slice/hpt_invalidate.sv",
    "build/eco/src/rtl/slice/hpt_sweep.sv",
    "build/eco/src/rtl/slice/hpt_way_ram.sv",
    "build/eco/src/rtl/slice/hpt_update.sv",
    "build/eco/src/rtl/slice/hpt_victim_queue.sv",
    "build/eco/src/rtl/slice/hpt_link_tx.sv",
    "build/eco/src/rtl/slice/hpt_slice.sv",
    "build/eco/src/rtl/spine/hpt_snoop_reg.sv",
    "build/eco/src/rtl/spine/hpt_link_rx.sv",
    "build/eco/src/rtl/spine/hpt_staging_ram.sv",
    "build/eco/src/rtl/spine/hpt_packer.sv",
    "build/eco/src/rtl/spine/hpt_staging.sv",
    "build/eco/src/rtl/spine/hpt_axi_writer.sv",
    "build/eco/src/rtl/spine/hpt_control.sv",
    "build/eco/src/rtl/spine/hpt_regs.sv",
    "build/eco/src/rtl/spine/hpt_bist_ctrl.sv",
    "build/eco/src/rtl/spine/hpt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco/src/tb/hpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_snoops.hex",
      "tests/cases/model_records.hex",
      "tests/cases/model_saturation.hex",
      "tests/cases/bist.faults"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist +ram_faults=bist +bist_expect=34b4a:4b4b4:00010",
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
  "model": "build/eco/src/model/hpt_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "hpt_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade_8800.mk",
    "sdc": [
      "constraints/grade_8800/hpt_top.func.sdc"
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
