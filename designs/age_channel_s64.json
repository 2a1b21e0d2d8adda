{
  "top": "age_channel",
  "files": [
    "build/s64/src/rtl/age_pkg.sv",
    "build/s64/src/rtl/age_ram_regfile_64x64.sv",
    "build/s64/src/rtl/age_bitmap.sv",
    "build/s64/src/rtl/age_skid_buffer.sv",
    "build/s64/src/rtl/age_control.sv",
    "build/s64/src/rtl/age_clock_gate.sv",
    "build/s64/src/rtl/age_credit.sv",
    "build/s64/src/rtl/age_ram_64x28.sv",
    "build/s64/src/rtl/age_desc_queue.sv",
    "build/s64/src/rtl/age_fork.sv",
    "build/s64/src/rtl/age_output_buffer.sv",
    "build/s64/src/rtl/age_forward.sv",
    "build/s64/src/rtl/age_ingest.sv",
    "build/s64/src/rtl/age_flight_list.sv",
    "build/s64/src/rtl/age_landing.sv",
    "build/s64/src/rtl/age_report.sv",
    "build/s64/src/rtl/age_sideband.sv",
    "build/s64/src/rtl/age_ram_regfile_128x64.sv",
    "build/s64/src/rtl/age_stage.sv",
    "build/s64/src/rtl/age_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "age_tb",
    "files": [
      "build/s64/src/rtl/age_completion.sv",
      "build/s64/src/rtl/age_config.sv",
      "build/s64/src/rtl/age_ram_256x64.sv",
      "build/s64/src/rtl/age_context.sv",
      "build/s64/src/rtl/age_lane.sv",
      "build/s64/src/rtl/age_skid.sv",
      "build/s64/src/rtl/age_write_queue.sv",
      "build/s64/src/rtl/age_port.sv",
      "build/s64/src/rtl/age_reset.sv",
      "build/s64/src/rtl/age_xbar.sv",
      "build/s64/src/rtl/age_top.sv",
      "build/s64/src/rtl/macros/fakeram_256x64.sv",
      "build/s64/src/model/age_model_pkg.sv",
      "build/s64/src/tb/age_tb_pkg.sv",
      "build/s64/src/tb/age_tb.sv"
    ],
    "inc": [
      "build/s64/src/tb"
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
      "+test=drops,slots,landing_order +seed=6 +seed_landing_order=12",
      "+test=reset +seed=7",
      "+test=framing,two_entry +seed=8",
      "+test=backlog,landing_map +seed=9 +seed_landing_map=13",
      "+test=ring,merge +seed=10",
      "+test=cq_hold,cq_wait +seed=11",
      "+test=crossing +seed=5"
    ],
    "instance": "dut.u_ch0"
  },
  "spec": "doc/interface.rst",
  "model": "build/s64/src/model/age_model_pkg.sv",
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
