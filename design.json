{
  "top": "reggiano",
  "files": [
    "rtl/axi_registers.sv",
    "rtl/carry_save_adder.sv",
    "rtl/clock_gate.sv",
    "rtl/complex_multiplier.sv",
    "rtl/cordic_engine.sv",
    "rtl/cosine_table.sv",
    "rtl/coupling_access.sv",
    "rtl/coupling_bank.sv",
    "rtl/fft1024.sv",
    "rtl/fft_counter.sv",
    "rtl/fft_delay.sv",
    "rtl/fft_delay_flops.sv",
    "rtl/fft_delay_paired.sv",
    "rtl/fft_delay_single.sv",
    "rtl/fft_multiply.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_twiddle_table.sv",
    "rtl/halfband_decimator.sv",
    "rtl/history_bank.sv",
    "rtl/history_guard.sv",
    "rtl/history_spans.sv",
    "rtl/offset_oscillator.sv",
    "rtl/phase_generator.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_register.sv",
    "rtl/serial_complex_multiplier.sv",
    "rtl/shift_saturate.sv",
    "rtl/spectrum_bank.sv",
    "rtl/split_multiplier.sv",
    "rtl/spt_product.sv",
    "rtl/spt_tap.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/symbol_scheduler.sv",
    "rtl/term_expander.sv",
    "rtl/tone_equalizer.sv",
    "rtl/transmit_input.sv",
    "rtl/window_feed.sv",
    "rtl/reggiano.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "reggiano_tb",
    "files": [
      "tests/bench/reggiano_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=core_reset",
      "+case=axi_reset",
      "+case=r1_lanes",
      "+case=r3_silence",
      "+case=r4_skip",
      "+case=r5_sifs",
      "+case=tag_reuse",
      "+case=drop_busy",
      "+case=long_wrap",
      "+case=offset_phase,history_overwrite,history_rate",
      "+case=term_off,lms_hold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/reggiano_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_cycles",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}