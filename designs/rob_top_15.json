{
 "top": "rob_top",
 "files": [
  "build/r15/src/rtl/rob_pkg.sv",
  "build/r15/src/rtl/rob_sync.sv",
  "build/r15/src/rtl/rob_reset_sync.sv",
  "build/r15/src/rtl/rob_clock_gate.sv",
  "build/r15/src/rtl/rob_sram_512x32.sv",
  "build/r15/src/rtl/rob_sram_512x16.sv",
  "build/r15/src/rtl/rob_crc16.sv",
  "build/r15/src/rtl/rob_pulse_counter.sv",
  "build/r15/src/rtl/rob_round_robin.sv",
  "build/r15/src/rtl/rob_skid_buffer.sv",
  "build/r15/src/rtl/rob_write_port.sv",
  "build/r15/src/rtl/rob_slot_table.sv",
  "build/r15/src/rtl/rob_slot_buffer.sv",
  "build/r15/src/rtl/rob_arrival_check.sv",
  "build/r15/src/rtl/rob_write_queue.sv",
  "build/r15/src/rtl/rob_scoreboard.sv",
  "build/r15/src/rtl/rob_row_select.sv",
  "build/r15/src/rtl/rob_command_table.sv",
  "build/r15/src/rtl/rob_scanner.sv",
  "build/r15/src/rtl/rob_out_fifo.sv",
  "build/r15/src/rtl/rob_release.sv",
  "build/r15/src/rtl/rob_slice.sv",
  "build/r15/src/rtl/rob_channel_reg.sv",
  "build/r15/src/rtl/rob_crossbar.sv",
  "build/r15/src/rtl/rob_merge.sv",
  "build/r15/src/rtl/rob_completion_fifo.sv",
  "build/r15/src/rtl/rob_apb_regs.sv",
  "build/r15/src/rtl/rob_cmd_fifo.sv",
  "build/r15/src/rtl/rob_dispatch.sv",
  "build/r15/src/rtl/rob_counter_cdc.sv",
  "build/r15/src/rtl/rob_passthrough.sv",
  "build/r15/src/rtl/rob_reset_ctrl.sv",
  "build/r15/src/rtl/rob_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.5,
   "target_ns": 7.5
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
  "top": "rob_tb",
  "files": [
   "build/r15/src/rtl/rob_pkg.sv",
   "build/r15/src/rtl/rob_apb_regs.sv",
   "build/r15/src/rtl/rob_arrival_check.sv",
   "build/r15/src/rtl/rob_channel_reg.sv",
   "build/r15/src/rtl/rob_clock_gate.sv",
   "build/r15/src/rtl/rob_cmd_fifo.sv",
   "build/r15/src/rtl/rob_command_table.sv",
   "build/r15/src/rtl/rob_completion_fifo.sv",
   "build/r15/src/rtl/rob_counter_cdc.sv",
   "build/r15/src/rtl/rob_crc16.sv",
   "build/r15/src/rtl/rob_crossbar.sv",
   "build/r15/src/rtl/rob_dispatch.sv",
   "build/r15/src/rtl/rob_merge.sv",
   "build/r15/src/rtl/rob_out_fifo.sv",
   "build/r15/src/rtl/rob_passthrough.sv",
   "build/r15/src/rtl/rob_pulse_counter.sv",
   "build/r15/src/rtl/rob_release.sv",
   "build/r15/src/rtl/rob_reset_ctrl.sv",
   "build/r15/src/rtl/rob_reset_sync.sv",
   "build/r15/src/rtl/rob_round_robin.sv",
   "build/r15/src/rtl/rob_row_select.sv",
   "build/r15/src/rtl/rob_scanner.sv",
   "build/r15/src/rtl/rob_scoreboard.sv",
   "build/r15/src/rtl/rob_skid_buffer.sv",
   "build/r15/src/rtl/rob_slice.sv",
   "build/r15/src/rtl/rob_slot_buffer.sv",
   "build/r15/src/rtl/rob_slot_table.sv",
   "build/r15/src/rtl/rob_sram_512x16.sv",
   "build/r15/src/rtl/rob_sram_512x32.sv",
   "build/r15/src/rtl/rob_sync.sv",
   "build/r15/src/rtl/rob_top.sv",
   "build/r15/src/rtl/rob_write_port.sv",
   "build/r15/src/rtl/rob_write_queue.sv",
   "build/r15/src/tb/rob_tb_pkg.sv",
   "build/r15/src/tb/rob_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=latency_spacing",
   "+test=errors",
   "+test=backpressure",
   "+test=races",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=reset_both",
   "+test=apb",
   "+test=clear"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/reference.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x16_c2_bm_bist",
  "rob_slice"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/rob_top_15/config.mk",
  "sdc": [
   "constraints/grade133/rob_top_133.flow.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
