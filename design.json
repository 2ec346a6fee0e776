{
  "top": "aarhus_eq",
  "files": [
    "rtl/eq_config.sv",
    "rtl/eq_clock_mux.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_axi_slave.sv",
    "rtl/eq_register_file.sv",
    "rtl/eq_pbus_arbiter.sv",
    "rtl/eq_transfer_engine.sv",
    "rtl/eq_bank_collar.sv",
    "rtl/eq_ram_128x64.sv",
    "rtl/eq_tap_banks.sv",
    "rtl/eq_mbist.sv",
    "rtl/eq_est_sine_table.sv",
    "rtl/eq_nco.sv",
    "rtl/eq_est_mixer.sv",
    "rtl/eq_est_leaky_step.sv",
    "rtl/eq_est_lowpass.sv",
    "rtl/eq_est_average.sv",
    "rtl/eq_est_derotator.sv",
    "rtl/eq_cordic.sv",
    "rtl/eq_est_gain.sv",
    "rtl/eq_jitter_est.sv",
    "rtl/eq_pipeline.sv",
    "rtl/eq_channel.sv",
    "rtl/eq_scan_lockup.sv",
    "rtl/sc_control.sv",
    "rtl/sc_align_line.sv",
    "rtl/sc_bist_collar.sv",
    "rtl/eq_regfile_64x64.sv",
    "rtl/sc_csa_tree.sv",
    "rtl/sc_dot_csa.sv",
    "rtl/sc_fir_butterfly.sv",
    "rtl/sc_tau_scale.sv",
    "rtl/sc_slicer.sv",
    "rtl/sc_blind_bound.sv",
    "rtl/sc_regressor_line.sv",
    "rtl/sc_round_shift.sv",
    "rtl/sc_step_terms.sv",
    "rtl/sc_renorm.sv",
    "rtl/sc_tap_cell.sv",
    "rtl/sc_tap_array.sv",
    "rtl/subcarrier_eq.sv",
    "rtl/aarhus_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aarhus_eq_tb",
    "files": [
      "tb/aarhus_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=blind_qpsk",
      "+test=blind_qam16",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=transfers",
      "+test=bist",
      "+test=bist_fault +bist_fault=u_tap_banks.u_bank_p.u_macro,u_sc2.u_regressor_line.u_macro",
      "+test=one_component",
      "+test=align",
      "+test=tone_phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "tb/models/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "tb/models/fakeram7_128x64.sv"
      ]
    },
    {
      "name": "subcarrier_eq",
      "model": []
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/aarhus_eq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
