{
 "top": "fetx",
 "files": [
  "rtl/fetx_pkg.sv",
  "rtl/fetx.sv",
  "rtl/fetx_ahb_slave.sv",
  "rtl/fetx_am_gap.sv",
  "rtl/fetx_clock_gate.sv",
  "rtl/fetx_clock_mux.sv",
  "rtl/fetx_clock_reset.sv",
  "rtl/fetx_core_regs.sv",
  "rtl/fetx_counters.sv",
  "rtl/fetx_crc16.sv",
  "rtl/fetx_encoder.sv",
  "rtl/fetx_encoder_format.sv",
  "rtl/fetx_encoder_rotate.sv",
  "rtl/fetx_ingress.sv",
  "rtl/fetx_lane_fifo.sv",
  "rtl/fetx_lane_launch.sv",
  "rtl/fetx_launch_xor.sv",
  "rtl/fetx_overhead.sv",
  "rtl/fetx_placement.sv",
  "rtl/fetx_queues.sv",
  "rtl/fetx_read_path.sv",
  "rtl/fetx_refill.sv",
  "rtl/fetx_reg_handshake.sv",
  "rtl/fetx_regs.sv",
  "rtl/fetx_reset_sync.sv",
  "rtl/fetx_select.sv",
  "rtl/fetx_sram_bank.sv",
  "rtl/fetx_sram_wrap.sv",
  "rtl/fetx_sync.sv",
  "rtl/fetx_walk.sv",
  "rtl/fetx_writer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "phy_tx_clk",
   "period_ns": 1.28,
   "target_ns": 1.28
  },
  {
   "port": "fab_clk",
   "period_ns": 1.6666,
   "target_ns": 1.6666
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "phy_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fetx_tb",
  "files": [
   "tb/fetx_tb_pkg.sv",
   "tb/fetx_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=idle,amphase +seed=1",
   "+test=client400,framewait +seed=1",
   "+test=client200 +seed=1",
   "+test=mix300 +seed=1",
   "+test=load50 +seed=1",
   "+test=load80 +seed=1",
   "+test=short +seed=1",
   "+test=calswitch +seed=1",
   "+test=region,damaged +seed=1",
   "+test=lanes,lanejoin,joinchain,lanestart,lanehandover +seed=1",
   "+test=resets,lanequiet,fabflag +seed=1"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/fetx_model.py",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "tools/tools.mk",
  "sdc": [
   "constraints/fetx_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_client_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}