{
  "top": "kerava_srt",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/regfile_128x64.sv",
    "rtl/ingress_port.sv",
    "rtl/ingress_fifo.sv",
    "rtl/packet_parser.sv",
    "rtl/despreader.sv",
    "rtl/idft.sv",
    "rtl/symbol_store.sv",
    "rtl/doppler_lane.sv",
    "rtl/doppler_array.sv",
    "rtl/phasor_builder.sv",
    "rtl/detector.sv",
    "rtl/track_controller.sv",
    "rtl/report_port.sv",
    "rtl/kerava_srt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.7092, "target_ns": 0.7092},
    {"port": "clk_ingress", "period_ns": 2.0345, "target_ns": 2.0345}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ingress_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kerava_srt_tb",
    "files": ["tb/axis_monitor.sv", "tb/kerava_srt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 95,
    "plusargs": [
      "+test=workload",
      "+test=doppler",
      "+test=reset_ingress",
      "+test=reset_core",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_table,reset_waiting",
      "+test=interleaved",
      "+test=missing,skipped",
      "+test=reinit",
      "+test=bad_packets +seed=3",
      "+test=crossing",
      "+test=recentre"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kerava_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeram7_64x28", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_update_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
