{
 "top": "rob_top",
 "files": [
  "rtl/rob_pkg.sv",
  "rtl/rob_sync.sv",
  "rtl/rob_reset_sync.sv",
  "rtl/rob_clock_gate.sv",
  "rtl/rob_sram_512x32.sv",
  "rtl/rob_sram_512x16.sv",
  "rtl/rob_slice.sv",
  "rtl/rob_top.sv"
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
 "bench": null,
 "spec": "doc/interface.rst",
 "model": "model/reference.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/rob_top.flow.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}