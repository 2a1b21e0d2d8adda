{
  "top": "age_top",
  "files": [
    "rtl/age_pkg.sv",
    "rtl/age_ram_regfile_64x64.sv",
    "rtl/age_bitmap.sv",
    "rtl/age_skid_buffer.sv",
    "rtl/age_control.sv",
    "rtl/age_clock_gate.sv",
    "rtl/age_credit.sv",
    "rtl/age_ram_64x28.sv",
    "rtl/age_desc_queue.sv",
    "rtl/age_fork.sv",
    "rtl/age_output_buffer.sv",
    "rtl/age_forward.sv",
    "rtl/age_ingest.sv",
    "rtl/age_flight_list.sv",
    "rtl/age_landing.sv",
    "rtl/age_report.sv",
    "rtl/age_sideband.sv",
    "rtl/age_ram_regfile_128x64.sv",
    "rtl/age_stage.sv",
    "rtl/age_channel.sv",
    "rtl/age_completion.sv",
    "rtl/age_config.sv",
    "rtl/age_ram_256x64.sv",
    "rtl/age_context.sv",
    "rtl/age_lane.sv",
    "rtl/age_skid.sv",
    "rtl/age_port.sv",
    "rtl/age_reset.sv",
    "rtl/age_xbar.sv",
    "rtl/age_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "age_tb",
    "files": [
      "model/age_model_pkg.sv",
      "tb/age_tb_pkg.sv",
      "tb/age_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=config +seed=3",
      "+test=multipart +seed=4",
      "+test=credit +seed=5",
      "+test=drops +seed=6",
      "+test=reset +seed=7",
      "+test=framing +seed=8",
      "+test=backlog +seed=9",
      "+test=ring +seed=10",
      "+test=cq_hold +seed=11",
      "+test=crossing +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/age_model_pkg.sv",
  "macros": [
    "age_channel",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/age_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
