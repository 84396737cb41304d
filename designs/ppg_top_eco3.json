{
  "top": "ppg_top",
  "files": [
    "build/eco3/src/rtl/common/ppg_clock_delay.v",
    "build/eco3/src/rtl/common/ppg_clock_gate.v",
    "build/eco3/src/rtl/common/ppg_clock_mux.v",
    "build/eco3/src/rtl/common/ppg_reset_sync.v",
    "build/eco3/src/rtl/common/ppg_sram_256x64.v",
    "build/eco3/src/rtl/common/ppg_sync2.v",
    "build/eco3/src/rtl/lane/ppg_elastic_buffer.v",
    "build/eco3/src/rtl/lane/ppg_fir.v",
    "build/eco3/src/rtl/lane/ppg_lane.v",
    "build/eco3/src/rtl/lane/ppg_lane_config.v",
    "build/eco3/src/rtl/lane/ppg_lane_error.v",
    "build/eco3/src/rtl/lane/ppg_lane_input.v",
    "build/eco3/src/rtl/lane/ppg_lane_output.v",
    "build/eco3/src/rtl/lane/ppg_mapper.v",
    "build/eco3/src/rtl/lane/ppg_prbs.v",
    "build/eco3/src/rtl/lane/ppg_rotator.v",
    "build/eco3/src/rtl/top/ppg_axi_slave.v",
    "build/eco3/src/rtl/top/ppg_broadcast.v",
    "build/eco3/src/rtl/top/ppg_clocks.v",
    "build/eco3/src/rtl/top/ppg_pattern_store.v",
    "build/eco3/src/rtl/top/ppg_regfile.v",
    "build/eco3/src/rtl/top/ppg_run_control.v",
    "build/eco3/src/rtl/top/ppg_seed_jump.v",
    "build/eco3/src/rtl/top/ppg_top.v"
  ],
  "inc": [
    "build/eco3/src/rtl/common"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.857,
      "target_ns": 0.857
    },
    {
      "port": "tx_wclk0",
      "period_ns": 0.857,
      "target_ns": 0.857
    },
    {
      "port": "tx_wclk1",
      "period_ns": 0.857,
      "target_ns": 0.857
    },
    {
      "port": "tx_wclk2",
      "period_ns": 0.857,
      "target_ns": 0.857
    },
    {
      "port": "tx_wclk3",
      "period_ns": 0.857,
      "target_ns": 0.857
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wclk0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wclk1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wclk2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wclk3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppg_tb",
    "files": [
      "build/eco3/src/model/ppg_model_pkg.sv",
      "build/eco3/src/tb/ppg_bench_pkg.sv",
      "build/eco3/src/tb/ppg_axi_master.sv",
      "build/eco3/src/tb/fakeram_256x64.sv",
      "build/eco3/src/tb/ppg_tb.sv"
    ],
    "inc": [
      "build/eco3/src/rtl/common"
    ],
    "data": [],
    "seconds": 40,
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
      "+test=errors,markers,seed_guard,first_update,divided_clock"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco3/src/model/ppg_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "ppg_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ppg_top_eco3.func.sdc"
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
