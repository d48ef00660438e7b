{
  "top": "tcr",
  "files": [
    "rtl/tcr_pkg.sv",
    "rtl/tcr_sync.sv",
    "rtl/tcr_reset_sync.sv",
    "rtl/tcr_clock_gate.sv",
    "rtl/tcr_sram_256x32.sv",
    "rtl/tcr_sram_512x32.sv",
    "rtl/tcr_in_fifo.sv",
    "rtl/tcr_loop_derotator.sv",
    "rtl/tcr_loop_interpolator.sv",
    "rtl/tcr_loop_correlator.sv",
    "rtl/tcr_loop_update.sv",
    "rtl/tcr_loop.sv",
    "rtl/tcr_symbuf.sv",
    "rtl/tcr_llr.sv",
    "rtl/tcr_dec_schedule.sv",
    "rtl/tcr_dec_rotator.sv",
    "rtl/tcr_dec_lane.sv",
    "rtl/tcr_dec_writeback.sv",
    "rtl/tcr_dec.sv",
    "rtl/tcr_reest.sv",
    "rtl/tcr_seq.sv",
    "rtl/tcr_packer.sv",
    "rtl/tcr_regs.sv",
    "rtl/tcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_reg",
      "period_ns": 25,
      "target_ns": 25
    },
    {
      "port": "clk_sample",
      "period_ns": 62.5,
      "target_ns": 62.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcr_tb",
    "files": [
      "tb/tcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload_caps",
      "+test=stream +case=n128_caps",
      "+test=stream +case=timing +test_mode",
      "+test=stream +case=fullscale_mixed +flips +threshold=32 +clock_stops",
      "+test=stream +case=stoprule +reference",
      "+test=stream +case=lane_phase",
      "+test=lock +case=lock",
      "+test=reset_core +case=resets256",
      "+test=reset_reg +case=reset512",
      "+test=reset_sample +case=resets256",
      "+test=backpressure +case=workload_caps",
      "+test=registers +case=settings +clean"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
