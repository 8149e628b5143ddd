{
  "top": "stage2_checker",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_reset.v",
    "rtl/config_regs.v",
    "rtl/credit_counter.v",
    "rtl/credit_queue.v",
    "rtl/fault_queue.v",
    "rtl/inval_engine.v",
    "rtl/lane_port.v",
    "rtl/owner_bank.v",
    "rtl/owner_crossbar.v",
    "rtl/read_master.v",
    "rtl/regfile_64x64.v",
    "rtl/request_crossbar.v",
    "rtl/reset_sync.v",
    "rtl/response_crossbar.v",
    "rtl/round_robin.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/sram_64x256.v",
    "rtl/tlb_bank.v",
    "rtl/walk_cache.v",
    "rtl/walker.v",
    "rtl/stage2_checker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "stage2_checker_tb",
    "files": [
      "tb/reference_model.sv",
      "tests/cases/stage2_tables.sv",
      "build/bench/tb/axi_memory.sv",
      "build/bench/tb/stage2_checker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=miss_storm",
      "+test=conflicts",
      "+test=inval",
      "+test=faults",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=config",
      "+test=walks +seed=2",
      "+test=inval +seed=3",
      "+test=conflicts +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
