rtl/common/hpt_pkg.sv
rtl/common/hpt_sync.sv
rtl/common/hpt_reset_sync.sv
rtl/common/hpt_clock_gate.sv
rtl/common/hpt_cdc_handshake.sv
rtl/slice/hpt_slice_input.sv
rtl/slice/hpt_invalidate.sv
rtl/slice/hpt_sweep.sv
rtl/slice/hpt_way_ram.sv
rtl/slice/hpt_update.sv
rtl/slice/hpt_victim_queue.sv
rtl/slice/hpt_link_tx.sv
rtl/slice/hpt_slice.sv
rtl/spine/hpt_snoop_reg.sv
rtl/spine/hpt_link_rx.sv
rtl/spine/hpt_staging_ram.sv
rtl/spine/hpt_packer.sv
rtl/spine/hpt_staging.sv
rtl/spine/hpt_axi_writer.sv
rtl/spine/hpt_control.sv
rtl/spine/hpt_regs.sv
rtl/spine/hpt_bist_ctrl.sv
rtl/spine/hpt_top.sv
