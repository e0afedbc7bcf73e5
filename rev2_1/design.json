{
  "top": "amasya_chip",
  "files": [
    "build/rev2_1/rtl/amasya_sync.sv",
    "build/rev2_1/rtl/amasya_test_mux.sv",
    "build/rev2_1/rtl/amasya_reset_sync.sv",
    "build/rev2_1/rtl/amasya_clock_gate.sv",
    "build/rev2_1/rtl/amasya_reset_timer.sv",
    "build/rev2_1/rtl/amasya_reset_ctrl.sv",
    "build/rev2_1/rtl/amasya_event_counter.sv",
    "build/rev2_1/rtl/amasya_bist_collar.sv",
    "build/rev2_1/rtl/amasya_mbist.sv",
    "build/rev2_1/rtl/amasya_table_ram.sv",
    "build/rev2_1/rtl/amasya_gather_ram.sv",
    "build/rev2_1/rtl/amasya_context_ram.sv",
    "build/rev2_1/rtl/amasya_cmd_if.sv",
    "build/rev2_1/rtl/amasya_parser.sv",
    "build/rev2_1/rtl/amasya_dispatcher.sv",
    "build/rev2_1/rtl/amasya_engine_queue.sv",
    "build/rev2_1/rtl/amasya_engine.sv",
    "build/rev2_1/rtl/amasya_table_port.sv",
    "build/rev2_1/rtl/amasya_scoreboard.sv",
    "build/rev2_1/rtl/amasya_merge.sv",
    "build/rev2_1/rtl/amasya_rsp_if.sv",
    "build/rev2_1/rtl/amasya_spi_if.sv",
    "build/rev2_1/rtl/amasya_regs.sv",
    "build/rev2_1/rtl/amasya_core.sv",
    "build/rev2_1/rtl/amasya_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cmd_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "+test=workload +seed=1 +revision=2.1",
      "+test=latency +seed=1 +revision=2.1",
      "+test=search +seed=1 +revision=2.1",
      "+test=search +seed=2 +revision=2.1",
      "+test=tags +seed=1 +revision=2.1",
      "+test=spi +seed=1 +revision=2.1",
      "+test=pin_reset +seed=1 +revision=2.1",
      "+test=core_reset +seed=1 +revision=2.1",
      "+test=command_reset +seed=1 +revision=2.1",
      "+test=fast_cmd +seed=1 +revision=2.1",
      "+test=mbist +seed=1 +revision=2.1",
      "+test=mbist_fault +seed=1 +revision=2.1 +sram_fault"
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
      "constraints/grade_2_1/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
