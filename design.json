{
  "top": "karoo_fde",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde_block_buffer.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_coef_load.sv",
    "rtl/fde_coef_mult.sv",
    "rtl/fde_combine_stage.sv",
    "rtl/fde_delay_line.sv",
    "rtl/fde_dfe_constants.sv",
    "rtl/fde_dfe_engine.sv",
    "rtl/fde_dfe_multiplier.sv",
    "rtl/fde_feedback_stage.sv",
    "rtl/fde_fft.sv",
    "rtl/fde_input.sv",
    "rtl/fde_ram_1p.sv",
    "rtl/fde_ram_2p.sv",
    "rtl/fde_reset_sync.sv",
    "rtl/fde_ring.sv",
    "rtl/fde_sync.sv",
    "rtl/fde_twiddle_multiplier.sv",
    "rtl/fde_twiddle_rom_generated.sv",
    "rtl/fde_twiddle_stage.sv",
    "rtl/fde_twiddle_table.sv",
    "rtl/karoo_fde.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "karoo_fde_tb",
    "files": [
      "tb/karoo_fde_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=gaps",
      "+case=misaligned",
      "+case=timeout_inside",
      "+case=timeout_boundary",
      "+case=odd_packets",
      "+case=bpsk_guard",
      "+case=dispersive",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=coef_port",
      "+test=reset_sweep +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/karoo_fde_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}