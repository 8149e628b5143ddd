{
  "top": "stage2_checker",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/clock_reset.v",
    "build/eco/src/rtl/config_regs.v",
    "build/eco/src/rtl/credit_counter.v",
    "build/eco/src/rtl/credit_queue.v",
    "build/eco/src/rtl/fault_queue.v",
    "build/eco/src/rtl/inval_engine.v",
    "build/eco/src/rtl/lane_port.v",
    "build/eco/src/rtl/owner_bank.v",
    "build/eco/src/rtl/owner_crossbar.v",
    "build/eco/src/rtl/read_master.v",
    "build/eco/src/rtl/regfile_64x64.v",
    "build/eco/src/rtl/request_crossbar.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/response_crossbar.v",
    "build/eco/src/rtl/round_robin.v",
    "build/eco/src/rtl/sram_256x128.v",
    "build/eco/src/rtl/sram_256x32.v",
    "build/eco/src/rtl/sram_64x256.v",
    "build/eco/src/rtl/tlb_bank.v",
    "build/eco/src/rtl/walk_cache.v",
    "build/eco/src/rtl/walker.v",
    "build/eco/src/rtl/stage2_checker.v"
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
      "build/eco/src/tb/reference_model.sv",
      "tests/cases/stage2_tables.sv",
      "build/eco/src/tb/axi_memory.sv",
      "build/eco/src/tb/stage2_checker_tb.sv"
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
  "model": "build/eco/src/tb/reference_model.sv",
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
