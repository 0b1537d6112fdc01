// ============================================================================
// sample_cdc.f : files of the sample FIFO bench
// ============================================================================
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sample_cdc.sv
tests/unit/infra/sample_cdc_tb.sv
