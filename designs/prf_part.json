{
  "top": "prf_part",
  "files": [
    "rtl/milo_prf_pkg.sv",
    "rtl/milo_clock_gate.sv",
    "rtl/milo_revision_bit.sv",
    "rtl/milo_ram_regfile.sv",
    "rtl/prf_wb_stage.sv",
    "rtl/prf_read_port.sv",
    "rtl/prf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "milo_prf_tb",
    "files": [
      "rtl/milo_ram_ckpt.sv",
      "rtl/rn_input_stage.sv",
      "rtl/rn_spec_map.sv",
      "rtl/rn_resolve.sv",
      "rtl/rn_free_list.sv",
      "rtl/rn_commit_map.sv",
      "rtl/rn_bank_select.sv",
      "rtl/rn_ckpt_ctrl.sv",
      "rtl/rn_restore.sv",
      "rtl/rn_output_stage.sv",
      "rtl/rn_debug_read.sv",
      "rtl/milo_rename.sv",
      "rtl/milo_reset_pipe.sv",
      "rtl/milo_wb_input.sv",
      "rtl/milo_axi_debug.sv",
      "rtl/milo_prf.sv",
      "tb/prf_rf_checker.sv",
      "tb/milo_prf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=restore",
      "+test=flush",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=rf_directed",
      "+test=rf_random",
      "+test=rf_rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/milo_prf_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/prf_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
