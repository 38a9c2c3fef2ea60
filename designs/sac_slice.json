{
  "top": "sac_slice",
  "files": [
    "rtl/sac_pkg.sv",
    "rtl/sac_clock_gate.sv",
    "rtl/sac_rf_128x64.sv",
    "rtl/sac_slice_config.sv",
    "rtl/sac_slice_input.sv",
    "rtl/sac_slice_matrix.sv",
    "rtl/sac_slice_compare.sv",
    "rtl/sac_slice_merge.sv",
    "rtl/sac_slice_own_table.sv",
    "rtl/sac_slice_record.sv",
    "rtl/sac_slice_sweep.sv",
    "rtl/sac_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "sac_tb",
    "files": [
      "rtl/sac_sync.sv",
      "rtl/sac_reset.sv",
      "rtl/sac_port.sv",
      "rtl/sac_capture.sv",
      "rtl/sac_flag_queue.sv",
      "rtl/sac_log_writer.sv",
      "rtl/sac_ram_256x64.sv",
      "rtl/sac_log.sv",
      "rtl/sac_trigger.sv",
      "rtl/sac_counters.sv",
      "rtl/sac_regfile.sv",
      "rtl/sac_apb_slave.sv",
      "rtl/sac_apb_target.sv",
      "rtl/sac_top.sv",
      "tb/sac_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "data": ["tests/cases/*.hex"],
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=flood",
      "+test=map",
      "+test=clear",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+16",
      "+test=reset_start +verilator+rand+reset+2 +verilator+seed+24",
      "+test=trigger",
      "+test=registers",
      "+test=review",
      "+test=apb",
      "+test=port"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sac_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/sac_slice/config.tcl", "sdc": ["constraints/sac_slice.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
