{
 "top": "spx",
 "files": [
  "rtl/spx.sv",
  "rtl/spx_clock_gate.sv",
  "rtl/spx_control.sv",
  "rtl/spx_correlator.sv",
  "rtl/spx_delay_buffer.sv",
  "rtl/spx_fft.sv",
  "rtl/spx_fir.sv",
  "rtl/spx_input.sv",
  "rtl/spx_lms.sv",
  "rtl/spx_peak.sv",
  "rtl/spx_power.sv",
  "rtl/spx_regs.sv",
  "rtl/spx_reset_sync.sv",
  "rtl/spx_residual_out.sv",
  "rtl/spx_spur_out.sv",
  "rtl/spx_sram_256x32.sv",
  "rtl/spx_sram_512x32.sv",
  "rtl/spx_twiddle.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 12.82,
   "target_ns": 12.82
  },
  {
   "port": "reg_clk",
   "period_ns": 25.64,
   "target_ns": 25.64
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
  }
 ],
 "bench": {
  "top": "spx_tb",
  "files": [
   "tb/spx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=backpressure",
   "+test=rates",
   "+test=lms",
   "+test=fft_tones",
   "+test=accumulate",
   "+test=irq",
   "+test=correlator",
   "+test=registers",
   "+test=reset_window"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/spx_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
