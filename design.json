{
  "top": "tic",
  "files": [
    "rtl/tic_clock_gate.v",
    "rtl/tic_sram_1p.v",
    "rtl/tic_sram_2p.v",
    "rtl/tic_reset.v",
    "rtl/tic_diff.v",
    "rtl/tic_lane.v",
    "rtl/tic_tx.v",
    "rtl/tic_obs_port.v",
    "rtl/tic_fft_butterfly.v",
    "rtl/tic_fft_carry_save.v",
    "rtl/tic_fft_stage.v",
    "rtl/tic_fft_split_stage.v",
    "rtl/tic_fft_memory_stage.v",
    "rtl/tic_fft_twiddle.v",
    "rtl/tic_fft_twiddles.v",
    "rtl/tic_fft.v",
    "rtl/tic_packet_port.v",
    "rtl/tic_registers.v",
    "rtl/tic_power.v",
    "rtl/tic_classifier.v",
    "rtl/tic_update.v",
    "rtl/tic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tic_tb",
    "files": [
      "build/bench/tb/tic_tb_chain.sv",
      "build/bench/tb/tic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=transmit",
      "+test=transmit +case=fine_skew",
      "+test=fft",
      "+test=frames",
      "+test=registers",
      "+test=reset",
      "+test=classify",
      "+test=adapt",
      "+test=adapt +case=limits",
      "+test=collisions",
      "+test=alarm_mask"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tic_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/tic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
