{
 "top": "rob_top",
 "files": [
  "rtl/rob_pkg.sv",
  "rtl/rob_sync.sv",
  "rtl/rob_reset_sync.sv",
  "rtl/rob_clock_gate.sv",
  "rtl/rob_sram_512x32.sv",
  "rtl/rob_sram_512x16.sv",
  "rtl/rob_crc16.sv",
  "rtl/rob_pulse_counter.sv",
  "rtl/rob_round_robin.sv",
  "rtl/rob_skid_buffer.sv",
  "rtl/rob_write_port.sv",
  "rtl/rob_slot_table.sv",
  "rtl/rob_slot_buffer.sv",
  "rtl/rob_arrival_check.sv",
  "rtl/rob_write_queue.sv",
  "rtl/rob_scoreboard.sv",
  "rtl/rob_row_select.sv",
  "rtl/rob_command_table.sv",
  "rtl/rob_scanner.sv",
  "rtl/rob_out_fifo.sv",
  "rtl/rob_release.sv",
  "rtl/rob_slice.sv",
  "rtl/rob_channel_reg.sv",
  "rtl/rob_crossbar.sv",
  "rtl/rob_merge.sv",
  "rtl/rob_completion_fifo.sv",
  "build/clear/src/rtl/rob_apb_regs.sv",
  "rtl/rob_cmd_fifo.sv",
  "rtl/rob_dispatch.sv",
  "build/clear/src/rtl/rob_counter_cdc.sv",
  "rtl/rob_passthrough.sv",
  "rtl/rob_reset_ctrl.sv",
  "build/clear/src/rtl/rob_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.47,
   "target_ns": 8.47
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
   "rtl/rob_pkg.sv",
   "build/clear/src/rtl/rob_apb_regs.sv",
   "rtl/rob_arrival_check.sv",
   "rtl/rob_channel_reg.sv",
   "rtl/rob_clock_gate.sv",
   "rtl/rob_cmd_fifo.sv",
   "rtl/rob_command_table.sv",
   "rtl/rob_completion_fifo.sv",
   "build/clear/src/rtl/rob_counter_cdc.sv",
   "rtl/rob_crc16.sv",
   "rtl/rob_crossbar.sv",
   "rtl/rob_dispatch.sv",
   "rtl/rob_merge.sv",
   "rtl/rob_out_fifo.sv",
   "rtl/rob_passthrough.sv",
   "rtl/rob_pulse_counter.sv",
   "rtl/rob_release.sv",
   "rtl/rob_reset_ctrl.sv",
   "rtl/rob_reset_sync.sv",
   "rtl/rob_round_robin.sv",
   "rtl/rob_row_select.sv",
   "rtl/rob_scanner.sv",
   "rtl/rob_scoreboard.sv",
   "rtl/rob_skid_buffer.sv",
   "rtl/rob_slice.sv",
   "rtl/rob_slot_buffer.sv",
   "rtl/rob_slot_table.sv",
   "rtl/rob_sram_512x16.sv",
   "rtl/rob_sram_512x32.sv",
   "rtl/rob_sync.sv",
   "build/clear/src/rtl/rob_top.sv",
   "rtl/rob_write_port.sv",
   "rtl/rob_write_queue.sv",
   "tb/rob_tb_pkg.sv",
   "build/clear/src/tb/rob_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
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
  "config": null,
  "sdc": [
   "constraints/rob_top_clear.flow.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}