{
  "top": "acq",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sincos_table.sv",
    "rtl/derotator.sv",
    "rtl/rrc_filter.sv",
    "rtl/sample_cdc.sv",
    "rtl/capture_ctrl.sv",
    "rtl/capture_ram.sv",
    "rtl/replay_bus.sv",
    "rtl/grid_lane.sv",
    "rtl/search_ctrl.sv",
    "rtl/metric_ram.sv",
    "rtl/track_nco.sv",
    "rtl/carrier_detector.sv",
    "rtl/timing_interpolator.sv",
    "rtl/timing_recovery.sv",
    "rtl/lock_detector.sv",
    "rtl/soft_quantizer.sv",
    "rtl/track_loop.sv",
    "rtl/axi_channel.sv",
    "rtl/register_file.sv",
    "rtl/axi_regs.sv",
    "rtl/acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "axi_aclk",
      "period_ns": 26.667,
      "target_ns": 26.667
    },
    {
      "port": "ddc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ddc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/models/sky130_fd_sc_hd__sdlclkp_2.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/reset_model.sv",
      "tb/axi_protocol_checker.sv",
      "tb/axi_master.sv",
      "tb/sample_driver.sv",
      "tb/symbol_monitor.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=track_exact",
      "+test=span",
      "+test=sum",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=ddc_reset",
      "+test=overrun",
      "+test=holdoff",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
