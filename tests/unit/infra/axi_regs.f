// ============================================================================
// axi_regs.f : files of the control port bench
// ============================================================================
rtl/reset_sync.sv
rtl/axi_channel.sv
rtl/register_file.sv
rtl/axi_regs.sv
tests/unit/infra/axi_regs_tb.sv
