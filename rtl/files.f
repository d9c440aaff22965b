rtl/plp_sync.sv
rtl/plp_reset_sync.sv
rtl/plp_clock_gate.sv
rtl/plp_sram_256x128.sv
rtl/plp_sram_256x64.sv
rtl/plp_egress_buffer.sv
rtl/plp_ingress.sv
rtl/plp_stream.sv
rtl/plp_parity.sv
rtl/plp_delta_log.sv
rtl/plp_die_context.sv
rtl/plp_scheduler.sv
rtl/plp_egress.sv
rtl/plp_apb_regs.sv
rtl/plp_cdc.sv
rtl/phrae_plp.sv
