{
  "top": "hcp_top",
  "files": [
    "rtl/hcp_sync.sv",
    "rtl/hcp_clock_gate.sv",
    "rtl/hcp_sram_128x64.sv",
    "rtl/hcp_lane_in.sv",
    "rtl/hcp_ctx_lookup.sv",
    "rtl/hcp_compress.sv",
    "rtl/hcp_rec_fifo.sv",
    "rtl/hcp_lane.sv",
    "rtl/hcp_ingress.sv",
    "rtl/hcp_steer.sv",
    "rtl/hcp_merge.sv",
    "rtl/hcp_packer.sv",
    "rtl/hcp_framebuf.sv",
    "rtl/hcp_egress.sv",
    "rtl/hcp_cfg.sv",
    "rtl/hcp_top.sv"
  ],
  "inc": [],
  "macros": [
    "fakeregfile_128x64",
    "hcp_lane"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hcp_tb",
    "files": [
      "tb/hcp_ref_pkg.sv",
      "tb/hcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload,compress,latency,order,merge,stall,clear,config,random",
      "+test=soak,first_use,size_step,stall_return,size_groups +seeds=3,11,19,27,35,43,51,59",
      "+test=burst +seeds=3,11,19,27,35,43,51,59",
      "+test=size_mix,size_latency,flush_short,size_runs,size_return,close_pause +seed=21",
      "+test=reset_core +seeds=1,2 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_cfg +cfg_phase_ns=0.81 +seeds=3,4 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +cfg_phase_ns=0.13 +seeds=5,6 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_core +cfg_period_ns=5.23 +seeds=7,8 +verilator+rand+reset+2 +verilator+seed+14",
      "+test=reset_cfg +cfg_period_ns=5.23 +seeds=9,10 +verilator+rand+reset+2 +verilator+seed+15",
      "+test=reset_both +cfg_period_ns=5.23 +seeds=11,12 +verilator+rand+reset+2 +verilator+seed+16",
      "+test=reset_cfg,reset_core +cfg_period_ns=4.87 +seeds=13,14 +verilator+rand+reset+2 +verilator+seed+17",
      "+test=reset_both +cfg_period_ns=4.87 +seeds=15,16 +verilator+rand+reset+2 +verilator+seed+18"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hcp_ref_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/hcp_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}