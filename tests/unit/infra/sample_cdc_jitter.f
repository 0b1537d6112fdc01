// ============================================================================
// sample_cdc_jitter.f : files of the sample FIFO bench with unsettled synchronizers
// ============================================================================
tests/unit/infra/sync_2ff_jitter.sv
rtl/reset_sync.sv
rtl/sample_cdc.sv
tests/unit/infra/sample_cdc_tb.sv
