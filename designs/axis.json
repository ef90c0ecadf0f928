{
 "top": "axis",
 "files": [
  "rtl/axis.sv",
  "rtl/axis_registers.sv",
  "rtl/beat_channel.sv",
  "rtl/beat_conditioner.sv",
  "rtl/clock_gate.sv",
  "rtl/crossing_detector.sv",
  "rtl/crossing_divider.sv",
  "rtl/crossing_fit.sv",
  "rtl/gain_ram.sv",
  "rtl/kalman_filter.sv",
  "rtl/period_accumulator.sv",
  "rtl/strobe_sampler.sv",
  "rtl/timestamp_ram.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.5,
   "target_ns": 7.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "phase_meter_tb",
  "files": [
   "rtl/capture_buffer.sv",
   "rtl/capture_ram.sv",
   "rtl/config_decoder.sv",
   "rtl/phase_meter.sv",
   "rtl/reference_accumulator.sv",
   "rtl/reset_synchronizer.sv",
   "rtl/strobe_synchronizer.sv",
   "rtl/synchronizer.sv",
   "rtl/timebase.sv",
   "rtl/top_registers.sv",
   "tb/phase_meter_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/bench"
  ],
  "seconds": 40,
  "instance": "dut.u_axis0",
  "plusargs": [
   "+test=workload",
   "+test=hard_reset",
   "+test=soft_reset",
   "+test=config",
   "+test=backpressure",
   "+test=fit_sweep",
   "+test=common_beat",
   "+test=doppler",
   "+test=beat_lost",
   "+test=early_crossing",
   "+test=reference_lost",
   "+test=dropout"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/axis.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/axis/config.mk",
  "sdc": [
   "constraints/axis.func.sdc"
  ]
 },
 "goal": {
  "figure": "logic_cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
