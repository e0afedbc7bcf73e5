{
  "top": "amasya_chip",
  "files": [
    "build/tags128/rtl/amasya_sync.sv",
    "build/tags128/rtl/amasya_test_mux.sv",
    "build/tags128/rtl/amasya_reset_sync.sv",
    "build/tags128/rtl/amasya_clock_gate.sv",
    "build/tags128/rtl/amasya_reset_timer.sv",
    "build/tags128/rtl/amasya_reset_ctrl.sv",
    "build/tags128/rtl/amasya_event_counter.sv",
    "build/tags128/rtl/amasya_bist_collar.sv",
    "build/tags128/rtl/amasya_mbist.sv",
    "build/tags128/rtl/amasya_table_ram.sv",
    "build/tags128/rtl/amasya_gather_ram.sv",
    "build/tags128/rtl/amasya_context_ram.sv",
    "build/tags128/rtl/amasya_cmd_if.sv",
    "build/tags128/rtl/amasya_parser.sv",
    "build/tags128/rtl/amasya_dispatcher.sv",
    "build/tags128/rtl/amasya_engine_queue.sv",
    "build/tags128/rtl/amasya_engine.sv",
    "build/tags128/rtl/amasya_table_port.sv",
    "build/tags128/rtl/amasya_scoreboard.sv",
    "build/tags128/rtl/amasya_merge.sv",
    "build/tags128/rtl/amasya_rsp_if.sv",
    "build/tags128/rtl/amasya_spi_if.sv",
    "build/tags128/rtl/amasya_regs.sv",
    "build/tags128/rtl/amasya_core.sv",
    "build/tags128/rtl/amasya_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "cmd_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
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
    "top": "amasya_tb",
    "files": [
      "tb/amasya_tb.sv",
      "tb/amasya_pin_checks.sv",
      "tb/models/sram_cores.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +revision=2.0",
      "+test=latency +seed=1 +revision=2.0",
      "+test=search +seed=1 +revision=2.0",
      "+test=search +seed=2 +revision=2.0",
      "+test=tags +seed=1 +revision=2.0",
      "+test=spi +seed=1 +revision=2.0",
      "+test=pin_reset +seed=1 +revision=2.0",
      "+test=core_reset +seed=1 +revision=2.0",
      "+test=command_reset +seed=1 +revision=2.0",
      "+test=fast_cmd +seed=1 +revision=2.0",
      "+test=mbist +seed=1 +revision=2.0",
      "+test=mbist_fault +seed=1 +revision=2.0 +sram_fault"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/amasya_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
