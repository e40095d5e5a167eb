{
  "top": "danube_acq",
  "files": [
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_fold.sv",
    "rtl/acq_sram_power.sv",
    "rtl/acq_input.sv",
    "rtl/acq_fold.sv",
    "rtl/acq_dft.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_beam.sv",
    "rtl/acq_seq.sv",
    "rtl/acq_power.sv",
    "rtl/acq_cfar.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_regport.sv",
    "rtl/danube_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 1.0016, "target_ns": 1.0016},
    {"port": "clk_reg", "period_ns": 8.0128, "target_ns": 8.0128}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "danube_acq_tb",
    "files": ["tb/danube_acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic,floor_none",
      "+test=ready,floor_between,gap_single,single_stop_write",
      "+test=plateau,floor_plateau",
      "+test=equal_beams,floor_unity,trim_extreme",
      "+test=mask",
      "+test=wrap,floor_beams",
      "+test=reset_smp,floor_register,gap_reset_smp,reset_read",
      "+test=reset_reg,gap_reset_reg",
      "+test=busy",
      "+test=drop,gap_held,gap_edges",
      "+test=crowded,floor_tied"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_surface_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Implementation of a Direct-Imaging and FX Correlator for the BEST-2 Array"]}
}
