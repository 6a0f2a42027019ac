{
  "top": "onehunga_bf",
  "files": [
    "rtl/onehunga_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_divider.sv",
    "rtl/control_regs.sv",
    "rtl/element_loader.sv",
    "rtl/sram_256x64.sv",
    "rtl/element_store.sv",
    "rtl/element_feed.sv",
    "rtl/kernel_store.sv",
    "rtl/kernel_feed.sv",
    "rtl/coefficient_unit.sv",
    "rtl/pass_sequencer.sv",
    "rtl/transpose_slice.sv",
    "rtl/transpose_buffer.sv",
    "rtl/beam_output.sv",
    "rtl/lane_port.sv",
    "rtl/lane_control.sv",
    "rtl/input_aligner.sv",
    "rtl/phase_generator.sv",
    "rtl/sram_256x32.sv",
    "rtl/sine_table.sv",
    "rtl/sample_delay.sv",
    "rtl/complex_multiplier.sv",
    "rtl/fft_butterfly.sv",
    "rtl/twiddle_rom.sv",
    "rtl/twiddle16_multiplier.sv",
    "rtl/fft_twiddle.sv",
    "rtl/rounding_shifter.sv",
    "rtl/fft64.sv",
    "rtl/bit_exchange.sv",
    "rtl/frame_reorder.sv",
    "rtl/lane.sv",
    "rtl/onehunga_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
    "top": "onehunga_bf_tb",
    "files": [
      "tb/axi_lite_master.sv",
      "tb/element_source.sv",
      "tb/beam_sink.sv",
      "tb/stream_checker.sv",
      "tb/onehunga_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=control_reset",
      "+test=header_errors +then=discard",
      "+test=backpressure",
      "+test=corners",
      "+test=bin_edges",
      "+test=table_writes +then=status_start",
      "+test=late_last",
      "+test=registers +then=short_resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/onehunga_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/onehunga_bf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
