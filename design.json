{
  "top": "position_decoder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_control.sv",
    "rtl/signature_crc.sv",
    "rtl/frame_bank.sv",
    "rtl/map_bank.sv",
    "rtl/log_bank.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/control_registers.sv",
    "rtl/pixel_ingest.sv",
    "rtl/frame_control.sv",
    "rtl/template_tile.sv",
    "rtl/correlator.sv",
    "rtl/peak_finder.sv",
    "rtl/corner_queue.sv",
    "rtl/serial_multiplier.sv",
    "rtl/serial_divider.sv",
    "rtl/lattice_indexer.sv",
    "rtl/normal_sums.sv",
    "rtl/lattice_solver.sv",
    "rtl/lattice_fitter.sv",
    "rtl/sample_axis.sv",
    "rtl/bit_sampler.sv",
    "rtl/log_table_builder.sv",
    "rtl/window_decoder.sv",
    "rtl/position_output.sv",
    "rtl/position_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "axi_clk",
      "period_ns": 19.23,
      "target_ns": 19.23
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "position_decoder_tb",
    "files": [
      "tb/position_decoder_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=reset_core +seed=5",
      "+test=reset_axi +seed=7",
      "+test=reset_short",
      "+test=registers",
      "+test=templates",
      "+test=bad_frames",
      "+test=settings",
      "+test=disable",
      "+test=vote",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/position_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
