{
  "top": "danube_acq",
  "files": [
    "build/metal/src/rtl/acq_sync.sv",
    "build/metal/src/rtl/acq_reset_sync.sv",
    "build/metal/src/rtl/acq_clock_gate.sv",
    "build/metal/src/rtl/acq_sram_fold.sv",
    "build/metal/src/rtl/acq_sram_power.sv",
    "build/metal/src/rtl/acq_input.sv",
    "build/metal/src/rtl/acq_fold.sv",
    "build/metal/src/rtl/acq_dft.sv",
    "build/metal/src/rtl/acq_lane.sv",
    "build/metal/src/rtl/acq_beam.sv",
    "build/metal/src/rtl/acq_seq.sv",
    "build/metal/src/rtl/acq_power.sv",
    "build/metal/src/rtl/acq_cfar.sv",
    "build/metal/src/rtl/acq_regs.sv",
    "build/metal/src/rtl/acq_regport.sv",
    "build/metal/src/rtl/danube_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 1.0016,
      "target_ns": 1.0016
    },
    {
      "port": "clk_reg",
      "period_ns": 8.0128,
      "target_ns": 8.0128
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "danube_acq_tb",
    "files": [
      "build/metal/src/tb/danube_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/metal/src/tests/cases",
      "+test=basic,floor_none +cases=build/metal/src/tests/cases",
      "+test=ready,floor_between,gap_single +cases=build/metal/src/tests/cases",
      "+test=plateau,floor_plateau +cases=build/metal/src/tests/cases",
      "+test=equal_beams,floor_unity +cases=build/metal/src/tests/cases",
      "+test=mask +cases=build/metal/src/tests/cases",
      "+test=wrap,floor_beams +cases=build/metal/src/tests/cases",
      "+test=reset_smp,floor_register,gap_reset_smp +cases=build/metal/src/tests/cases",
      "+test=reset_reg,gap_reset_reg +cases=build/metal/src/tests/cases",
      "+test=busy +cases=build/metal/src/tests/cases",
      "+test=drop,gap_held,gap_edges +cases=build/metal/src/tests/cases",
      "+test=crowded,floor_tied +cases=build/metal/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/metal/src/model/acq_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_surface_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of a Direct-Imaging and FX Correlator for the BEST-2 Array"
    ]
  }
}
