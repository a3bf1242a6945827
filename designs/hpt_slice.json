{
  "top": "hpt_slice",
  "files": [
    "rtl/common/hpt_pkg.sv",
    "rtl/common/hpt_clock_gate.sv",
    "rtl/slice/hpt_slice_input.sv",
    "rtl/slice/hpt_invalidate.sv",
    "rtl/slice/hpt_sweep.sv",
    "rtl/slice/hpt_way_ram.sv",
    "rtl/slice/hpt_update.sv",
    "rtl/slice/hpt_victim_queue.sv",
    "rtl/slice/hpt_link_tx.sv",
    "rtl/slice/hpt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hpt_tb",
    "files": [
      "rtl/common/hpt_sync.sv",
      "rtl/common/hpt_reset_sync.sv",
      "rtl/common/hpt_cdc_handshake.sv",
      "rtl/spine/hpt_snoop_reg.sv",
      "rtl/spine/hpt_link_rx.sv",
      "rtl/spine/hpt_staging_ram.sv",
      "rtl/spine/hpt_packer.sv",
      "rtl/spine/hpt_staging.sv",
      "rtl/spine/hpt_axi_writer.sv",
      "rtl/spine/hpt_control.sv",
      "rtl/spine/hpt_regs.sv",
      "rtl/spine/hpt_bist_ctrl.sv",
      "rtl/spine/hpt_top.sv",
      "tb/hpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_snoops.hex",
      "tests/cases/model_records.hex",
      "tests/cases/model_saturation.hex",
      "tests/cases/bist.faults"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=bist +ram_faults=bist +bist_expect=34b4a:4b4b4:00010",
      "+test=bist_traffic",
      "+test=harvest_streams",
      "+test=harvest_hot",
      "+test=blatency",
      "+test=stall",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=axi_error",
      "+test=parity",
      "+test=model"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hpt_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hpt_slice.func.sdc"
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
