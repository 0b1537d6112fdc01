rtl/sincos_table.sv
rtl/derotator.sv
rtl/rrc_filter.sv
rtl/timing_interpolator.sv
rtl/timing_recovery.sv
rtl/carrier_detector.sv
rtl/lock_detector.sv
rtl/soft_quantizer.sv
rtl/track_nco.sv
rtl/track_loop.sv
tests/unit/track/track_loop_tb.sv
