{
  "top": "hogfish_cmr",
  "files": [
    "build/eco2/src/rtl/cmr_sync.sv",
    "build/eco2/src/rtl/cmr_reset_sync.sv",
    "build/eco2/src/rtl/cmr_clock_gate.sv",
    "build/eco2/src/rtl/cmr_clock_mux.sv",
    "build/eco2/src/rtl/cmr_ram_1r1w_128x64.sv",
    "build/eco2/src/rtl/cmr_ram_1rw_128x64.sv",
    "build/eco2/src/rtl/cmr_packet_in.sv",
    "build/eco2/src/rtl/cmr_resolver.sv",
    "build/eco2/src/rtl/cmr_crossbar.sv",
    "build/eco2/src/rtl/cmr_counter_lane.sv",
    "build/eco2/src/rtl/cmr_meter_multiplier.sv",
    "build/eco2/src/rtl/cmr_meter_threshold.sv",
    "build/eco2/src/rtl/cmr_meter_bucket.sv",
    "build/eco2/src/rtl/cmr_meter_lane.sv",
    "build/eco2/src/rtl/cmr_time_base.sv",
    "build/eco2/src/rtl/cmr_time_sync.sv",
    "build/eco2/src/rtl/cmr_config_request.sv",
    "build/eco2/src/rtl/cmr_config_response.sv",
    "build/eco2/src/rtl/cmr_mbist.sv",
    "build/eco2/src/rtl/cmr_tap.sv",
    "build/eco2/src/rtl/hogfish_cmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "tb_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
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
      "port": "tb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hogfish_cmr_tb",
    "files": [
      "build/eco2/src/tb/cmr_tb_pkg.sv",
      "build/eco2/src/tb/hogfish_cmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors_eco2"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=reset_core",
      "+test=reset_time",
      "+test=reset_tap",
      "+test=reset_all",
      "+test=mbist +mem_fault0=g_lane[6].u_counter_lane.g_bank[1],77,40,1,8000,10000 +mem_fault1=g_meter[0].u_meter_lane.u_rates,0,63,0,11600,13600 +mem_fault2=g_meter[1].u_meter_lane.u_state,127,0,1,15200,17200 +mem_fault3=g_meter[0].u_meter_lane.u_last,45,31,0,18800,20800 +mem_fault4=g_meter[1].u_meter_lane.u_bursts,100,7,1,22400,24400 +mem_fault5=all,64,32,0,26000,28000",
      "+test=remap",
      "+test=busy",
      "+test=meter_same",
      "+test=config",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hogfish_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packets_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
