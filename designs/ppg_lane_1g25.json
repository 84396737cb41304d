{
  "top": "ppg_lane",
  "files": [
    "rtl/common/ppg_clock_delay.v",
    "rtl/common/ppg_clock_gate.v",
    "rtl/common/ppg_clock_mux.v",
    "rtl/common/ppg_reset_sync.v",
    "rtl/common/ppg_sram_256x64.v",
    "rtl/common/ppg_sync2.v",
    "rtl/lane/ppg_elastic_buffer.v",
    "rtl/lane/ppg_fir.v",
    "rtl/lane/ppg_lane.v",
    "rtl/lane/ppg_lane_config.v",
    "rtl/lane/ppg_lane_input.v",
    "rtl/lane/ppg_lane_output.v",
    "rtl/lane/ppg_mapper.v",
    "rtl/lane/ppg_prbs.v",
    "rtl/lane/ppg_rotator.v"
  ],
  "inc": [
    "rtl/common"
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
      "rtl/top/ppg_axi_slave.v",
      "rtl/top/ppg_broadcast.v",
      "rtl/top/ppg_clocks.v",
      "rtl/top/ppg_pattern_store.v",
      "rtl/top/ppg_regfile.v",
      "rtl/top/ppg_run_control.v",
      "rtl/top/ppg_seed_jump.v",
      "rtl/top/ppg_top.v",
      "model/ppg_model_pkg.sv",
      "tb/ppg_bench_pkg.sv",
      "tb/ppg_axi_master.sv",
      "tb/fakeram_256x64.sv",
      "tb/ppg_tb.sv"
    ],
    "inc": [
      "rtl/common"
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
      "+test=phase"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ppg_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ppg_lane_1g25.func.sdc"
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
