{
  "top": "age_channel",
  "files": [
    "build/eco/src/rtl/age_pkg.sv",
    "build/eco/src/rtl/age_ram_regfile_64x64.sv",
    "build/eco/src/rtl/age_bitmap.sv",
    "build/eco/src/rtl/age_skid_buffer.sv",
    "build/eco/src/rtl/age_control.sv",
    "build/eco/src/rtl/age_clock_gate.sv",
    "build/eco/src/rtl/age_credit.sv",
    "build/eco/src/rtl/age_ram_64x28.sv",
    "build/eco/src/rtl/age_desc_queue.sv",
    "build/eco/src/rtl/age_fork.sv",
    "build/eco/src/rtl/age_output_buffer.sv",
    "build/eco/src/rtl/age_forward.sv",
    "build/eco/src/rtl/age_ingest.sv",
    "build/eco/src/rtl/age_flight_list.sv",
    "build/eco/src/rtl/age_landing.sv",
    "build/eco/src/rtl/age_report.sv",
    "build/eco/src/rtl/age_sideband.sv",
    "build/eco/src/rtl/age_ram_regfile_128x64.sv",
    "build/eco/src/rtl/age_stage.sv",
    "build/eco/src/rtl/age_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "age_tb",
    "files": [
      "build/eco/src/rtl/age_completion.sv",
      "build/eco/src/rtl/age_config.sv",
      "build/eco/src/rtl/age_ram_256x64.sv",
      "build/eco/src/rtl/age_context.sv",
      "build/eco/src/rtl/age_lane.sv",
      "build/eco/src/rtl/age_skid.sv",
      "build/eco/src/rtl/age_write_queue.sv",
      "build/eco/src/rtl/age_port.sv",
      "build/eco/src/rtl/age_reset.sv",
      "build/eco/src/rtl/age_xbar.sv",
      "build/eco/src/rtl/age_top.sv",
      "build/eco/src/rtl/macros/fakeram_256x64.sv",
      "build/eco/src/model/age_model_pkg.sv",
      "build/eco/src/tb/age_tb_pkg.sv",
      "build/eco/src/tb/age_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=config +seed=3",
      "+test=multipart,large_entry +seed=4",
      "+test=credit +seed=5",
      "+test=drops +seed=6",
      "+test=reset +seed=7",
      "+test=framing,two_entry +seed=8",
      "+test=backlog +seed=9",
      "+test=ring,merge +seed=10",
      "+test=cq_hold +seed=11",
      "+test=crossing +seed=5"
    ],
    "instance": "dut.u_ch0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/age_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/age_channel.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
