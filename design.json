{
 "top": "msr",
 "files": [
  "rtl/msr_pkg.sv",
  "rtl/msr_bank.sv",
  "rtl/msr_bank_ports.sv",
  "rtl/msr_clock_gate.sv",
  "rtl/msr_config_cdc.sv",
  "rtl/msr_decimator.sv",
  "rtl/msr_engine.sv",
  "rtl/msr_exp2.sv",
  "rtl/msr_histogram.sv",
  "rtl/msr_lane.sv",
  "rtl/msr_log2.sv",
  "rtl/msr_luma.sv",
  "rtl/msr_regs.sv",
  "rtl/msr_reset_sync.sv",
  "rtl/msr_restore.sv",
  "rtl/msr_retinex.sv",
  "rtl/msr_section.sv",
  "rtl/msr_sram_256x32.sv",
  "rtl/msr_sram_512x64.sv",
  "rtl/msr_stats.sv",
  "rtl/msr_status_cdc.sv",
  "rtl/msr_sync.sv",
  "rtl/msr_upsampler.sv",
  "rtl/msr_video_in.sv",
  "rtl/msr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.68,
   "target_ns": 8.68
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "msr_tb",
  "files": [
   "tb/msr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/vectors"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=commits",
   "+test=flat",
   "+test=gaps",
   "+test=heights",
   "+test=overrun",
   "+test=pixel_reset",
   "+test=powerup",
   "+test=presetn",
   "+test=presetn_commit",
   "+test=short_frames",
   "+test=stream_errors"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/msr_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/msr/setup.tcl",
  "sdc": [
   "constraints/msr_clocks.sdc",
   "constraints/msr_ports.sdc",
   "constraints/msr_crossings.sdc",
   "constraints/msr_flow.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pixels_per_clock",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
