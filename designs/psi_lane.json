{
  "top": "psi_lane",
  "files": [
    "rtl/psi_pkg.sv",
    "rtl/psi_seed_pkg.sv",
    "rtl/psi_schedule_pkg.sv",
    "rtl/psi_clock_gate.sv",
    "rtl/psi_fmul.sv",
    "rtl/psi_fadd.sv",
    "rtl/psi_fcmp.sv",
    "rtl/psi_regfile.sv",
    "rtl/psi_operands.sv",
    "rtl/psi_sequencer.sv",
    "rtl/psi_hit_queue.sv",
    "rtl/psi_lane_intake.sv",
    "rtl/psi_lane_record.sv",
    "rtl/psi_lane.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "psi_top_tb",
    "files": [
      "rtl/psi_pkg.sv",
      "rtl/psi_sync.sv",
      "rtl/psi_reset_pipe.sv",
      "rtl/psi_clock_div.sv",
      "rtl/psi_ray_intake.sv",
      "rtl/psi_particle_intake.sv",
      "rtl/psi_load_bus.sv",
      "rtl/psi_hit_collect.sv",
      "rtl/psi_status.sv",
      "rtl/psi_axil.sv",
      "rtl/psi_top.sv",
      "tb/psi_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.gen_lane[0].u_lane",
    "plusargs": [
      "+test=smoke,special,products",
      "+test=workload",
      "+test=random",
      "+test=errors,backpressure,registers",
      "+test=review,tag_reuse",
      "+test=reset_core,reset_control,reset_release",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=reset_in_flight",
      "+test=spine_grants,stale_beat,outer_workload",
      "+test=record_rate +record_rate_min=0.1711 +record_rate_steady_min=0.2142"
    ]
  },
  "flow": {
    "config": "flow/lane.mk",
    "sdc": [
      "constraints/psi_lane/func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/psi_model.py",
  "macros": [],
  "platform": "asap7",
  "goal": {
    "figure": "bench_cycles_per_lane_test",
    "claimed": 24
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
