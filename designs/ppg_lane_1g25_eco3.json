{
  "top": "ppg_lane",
  "files": [
    "build/1g25/eco3/src/rtl/common/ppg_clock_delay.v",
    "build/1g25/eco3/src/rtl/common/ppg_clock_gate.v",
    "build/1g25/eco3/src/rtl/common/ppg_clock_mux.v",
    "build/1g25/eco3/src/rtl/common/ppg_reset_sync.v",
    "build/1g25/eco3/src/rtl/common/ppg_sram_256x64.v",
    "build/1g25/eco3/src/rtl/common/ppg_sync2.v",
    "build/1g25/eco3/src/rtl/lane/ppg_elastic_buffer.v",
    "build/1g25/eco3/src/rtl/lane/ppg_fir.v",
    "build/1g25/eco3/src/rtl/lane/ppg_lane.v",
    "build/1g25/eco3/src/rtl/lane/ppg_lane_config.v",
    "build/1g25/eco3/src/rtl/lane/ppg_lane_error.v",
    "build/1g25/eco3/src/rtl/lane/ppg_lane_input.v",
    "build/1g25/eco3/src/rtl/lane/ppg_lane_output.v",
    "build/1g25/eco3/src/rtl/lane/ppg_mapper.v",
    "build/1g25/eco3/src/rtl/lane/ppg_prbs.v",
    "build/1g25/eco3/src/rtl/lane/ppg_rotator.v"
  ],
  "inc": [
    "build/1g25/eco3/src/rtl/common"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "tx_wclk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_wclk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppg_tb",
    "files": [
      "build/1g25/eco3/src/rtl/top/ppg_axi_slave.v",
      "build/1g25/eco3/src/rtl/top/ppg_broadcast.v",
      "build/1g25/eco3/src/rtl/top/ppg_clocks.v",
      "build/1g25/eco3/src/rtl/top/ppg_pattern_store.v",
      "build/1g25/eco3/src/rtl/top/ppg_regfile.v",
      "build/1g25/eco3/src/rtl/top/ppg_run_control.v",
      "build/1g25/eco3/src/rtl/top/ppg_seed_jump.v",
      "build/1g25/eco3/src/rtl/top/ppg_top.v",
      "build/1g25/eco3/src/model/ppg_model_pkg.sv",
      "build/1g25/eco3/src/tb/ppg_bench_pkg.sv",
      "build/1g25/eco3/src/tb/ppg_axi_master.sv",
      "build/1g25/eco3/src/tb/fakeram_256x64.sv",
      "build/1g25/eco3/src/tb/ppg_tb.sv"
    ],
    "inc": [
      "build/1g25/eco3/src/rtl/common"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=rotation",
      "+test=fir",
      "+test=seeds",
      "+test=axi",
      "+test=repeat",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_wclk",
      "+test=phase",
      "+test=errors,seed_guard,first_update"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/1g25/eco3/src/model/ppg_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ppg_lane_1g25_eco3.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_wclk",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
