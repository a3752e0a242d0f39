{
  "top": "bhangradrum",
  "files": [
    "rtl/sync.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sram_1024x64.v",
    "rtl/sine_table.v",
    "rtl/cordic_iterative.v",
    "rtl/cordic_pipeline.v",
    "rtl/focus_unit.v",
    "rtl/element_unit.v",
    "rtl/lane.v",
    "rtl/lane_combine.v",
    "rtl/bank.v",
    "rtl/sequencer.v",
    "rtl/spi_slave.v",
    "rtl/regs.v",
    "rtl/channel_slice.v",
    "rtl/channel_unit.v",
    "rtl/bhangradrum_core.v",
    "rtl/bhangradrum.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bhangradrum_tb",
    "files": [
      "tb/bhangradrum_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi +seed=1",
      "+test=burst+carrier_zero+carrier_trig+burst_write+swap_trig+swap_burst +seed=2",
      "+test=interlock +seed=3",
      "+test=bist +seed=4",
      "+test=solve +seed=5",
      "+test=long +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=testmode+testmode_ilock +seed=10",
      "+test=trig_missed+burst_meet+ilock_race +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/*.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/mission.sdc",
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
