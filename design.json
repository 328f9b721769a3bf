{
 "top": "wss_top",
 "files": [
  "rtl/wss_pkg.sv",
  "rtl/wss_sync.sv",
  "rtl/wss_reset_sync.sv",
  "rtl/wss_clock_gate.sv",
  "rtl/wss_sram_128x64.sv",
  "rtl/wss_bist_engine.sv",
  "rtl/wss_class_queue.sv",
  "rtl/wss_queues.sv",
  "rtl/wss_issue.sv",
  "rtl/wss_input_buffer.sv",
  "rtl/wss_output_buffer.sv",
  "rtl/wss_dispatch.sv",
  "rtl/wss_retire.sv",
  "rtl/wss_steal_request.sv",
  "rtl/wss_status.sv",
  "rtl/wss_cluster.sv",
  "rtl/wss_intake.sv",
  "rtl/wss_steal_arbiter.sv",
  "rtl/wss_batch_xbar.sv",
  "rtl/wss_cpl_xbar.sv",
  "rtl/wss_ahb_slave.sv",
  "rtl/wss_regfile.sv",
  "rtl/wss_tap.sv",
  "rtl/wss_bist_control.sv",
  "rtl/wss_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "wss_tb",
  "files": [
   "tb/wss_ahb_master.sv",
   "tb/wss_classifier.sv",
   "tb/wss_jtag.sv",
   "tb/wss_processors.sv",
   "tb/wss_scoreboard.sv",
   "tb/wss_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=steal +seed=1",
   "+test=order +seed=2",
   "+test=refuse +seed=3",
   "+test=align +seed=4",
   "+test=backpressure +seed=5",
   "+test=registers +seed=6 +sram_defect=5",
   "+test=bist +seed=7 +sram_defect",
   "+test=reset_core +seed=8 +sram_defect=31",
   "+test=reset_fabric +seed=9 +sram_defect=32",
   "+test=reset_tap +seed=10 +sram_defect=47",
   "+test=directed +seed=11 +sram_defect=0"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/wss_model.py",
 "macros": [
  "fakeregfile_128x64",
  "wss_cluster"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/wss_top/setup.tcl",
  "sdc": [
   "constraints/wss_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_dispatch_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
