// ============================================================================
// reset_sync.f : files of the reset and data synchronizer bench
// ============================================================================
rtl/reset_sync.sv
rtl/sync_2ff.sv
tests/unit/infra/reset_sync_tb.sv
