{
  "top": "carronade_ta",
  "files": [
    "rtl/carronade_ta_pkg.sv",
    "rtl/arbiter.sv",
    "rtl/bus_scheduler.sv",
    "rtl/byte_select.sv",
    "rtl/check_enable.sv",
    "rtl/carronade_ta.sv",
    "rtl/clock_gate.sv",
    "rtl/gather.sv",
    "rtl/intake.sv",
    "rtl/issue.sv",
    "rtl/operand_out.sv",
    "rtl/regfile.sv",
    "rtl/regfile_bank.sv",
    "rtl/reset_sync.sv",
    "rtl/return_port.sv",
    "rtl/scoreboard.sv",
    "rtl/source_span.sv",
    "rtl/sram_64x256.sv",
    "rtl/thread_mux.sv",
    "rtl/write_buffer.sv",
    "rtl/write_scheduler.sv",
    "rtl/writeback_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "carronade_ta_tb",
    "files": [
      "model/carronade_ta_model_pkg.sv",
      "tb/carronade_ta_tb_pkg.sv",
      "tb/ta_dispatcher.sv",
      "tb/ta_pipe.sv",
      "tb/ta_message_unit.sv",
      "tb/ta_checker.sv",
      "tb/carronade_ta_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=writes +seed=1",
      "+test=sends +seed=1",
      "+test=intake +seed=1",
      "+test=credits +seed=1",
      "+test=reset +seed=1",
      "+test=regions +seed=1",
      "+test=shift +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/carronade_ta_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/carronade_ta_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gather_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
