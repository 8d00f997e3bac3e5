{
 "top": "ftm_top",
 "files": [
  "rtl/*.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.888889,
   "target_ns": 0.888889
  },
  {
   "port": "ctl_clk",
   "period_ns": 1.777778,
   "target_ns": 1.777778
  },
  {
   "port": "phy_clk",
   "period_ns": 1.5625,
   "target_ns": 1.5625
  },
  {
   "port": "mac_clk",
   "period_ns": 2.083333,
   "target_ns": 2.083333
  },
  {
   "port": "fab_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ctl_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "mac_rst_n",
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
  "top": "ftm_tb",
  "files": [
   "tb/ftm_tb_phy.sv",
   "tb/ftm_tb_desc.sv",
   "tb/ftm_tb_axi.sv",
   "tb/ftm_tb_fabric.sv",
   "tb/ftm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_ctl",
   "+test=reset_phy",
   "+test=reset_mac",
   "+test=reset_fab",
   "+test=errors",
   "+test=review",
   "+test=datapath",
   "+test=corners",
   "+test=pairing",
   "+test=timing"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/ftm_model/top.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "fakeram7_256x32",
  "fakeram_256x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/ftm_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_max_report_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Design of Spectrum Processing Chiplet Based on FFT Algorithm, Micromachines 14(2), 402, Sections 3.2 and 3.3"
  ]
 }
}