{
  "top": "outcrop_sch",
  "files": [
    "rtl/sch_reset_sync.sv",
    "rtl/sch_clock_gate.sv",
    "rtl/sch_ram_32x46.sv",
    "rtl/sch_scoreboard.sv",
    "rtl/sch_queue.sv",
    "rtl/sch_select.sv",
    "rtl/sch_shelf.sv",
    "rtl/sch_dispatch.sv",
    "rtl/sch_payload.sv",
    "rtl/outcrop_sch.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0667, "target_ns": 1.0667}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "outcrop_sch_tb",
    "files": ["tb/outcrop_sch_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=backtoback",
      "+test=hazard",
      "+test=wakeup",
      "+test=latency",
      "+test=flush",
      "+test=reset",
      "+test=config",
      "+test=full",
      "+test=wrap",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sch_model.py",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_sustained_issue_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Architecting a Workload-agnostic Heterogeneous Multi-core Processor"]}
}
