{
  "top": "latur_sc",
  "files": [
    "build/background/src/rtl/latur_sc.sv",
    "build/background/src/rtl/latur_sc_address_stage.sv",
    "build/background/src/rtl/latur_sc_atan_base_rom.sv",
    "build/background/src/rtl/latur_sc_atan_delta_rom.sv",
    "build/background/src/rtl/latur_sc_clock_gate.sv",
    "build/background/src/rtl/latur_sc_compressor_4_2.sv",
    "build/background/src/rtl/latur_sc_config_decoder.sv",
    "build/background/src/rtl/latur_sc_dadda_multiplier.sv",
    "build/background/src/rtl/latur_sc_dadda_squarer.sv",
    "build/background/src/rtl/latur_sc_dadda_tree.sv",
    "build/background/src/rtl/latur_sc_delay_line.sv",
    "build/background/src/rtl/latur_sc_front_end.sv",
    "build/background/src/rtl/latur_sc_full_adder.sv",
    "build/background/src/rtl/latur_sc_gather.sv",
    "build/background/src/rtl/latur_sc_half_adder.sv",
    "build/background/src/rtl/latur_sc_interpolator.sv",
    "build/background/src/rtl/latur_sc_job_control.sv",
    "build/background/src/rtl/latur_sc_job_queue.sv",
    "build/background/src/rtl/latur_sc_leading_zeros.sv",
    "build/background/src/rtl/latur_sc_mapper.sv",
    "build/background/src/rtl/latur_sc_output_packer.sv",
    "build/background/src/rtl/latur_sc_prefix_adder.sv",
    "build/background/src/rtl/latur_sc_recip_seed_rom.sv",
    "build/background/src/rtl/latur_sc_skid_buffer.sv",
    "build/background/src/rtl/latur_sc_sqrt_recip_rom.sv",
    "build/background/src/rtl/latur_sc_sqrt_seed_rom.sv",
    "build/background/src/rtl/latur_sc_sram.sv",
    "build/background/src/rtl/latur_sc_start_position.sv",
    "build/background/src/rtl/latur_sc_stream_input.sv",
    "build/background/src/rtl/latur_sc_tile_buffer.sv",
    "build/background/src/rtl/latur_sc_tile_loader.sv",
    "build/background/src/rtl/latur_sc_walker.sv",
    "build/background/src/rtl/latur_sc_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "latur_sc_tb",
    "files": [
      "build/background/src/tb/latur_sc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +measure",
      "+case=random +seed=1 +gaps=25 +backpressure=25 +then=background_values",
      "+case=random +seed=2 +gaps=50 +backpressure=60 +then=background_random",
      "+case=halves +seed=3 +stall_long=800 +then=background_flight +require_full_held=4",
      "+case=edges +seed=4 +gaps=10 +backpressure=30 +pause_beat=1029 +pause=600 +hold_limit=2",
      "+case=geometry +seed=11 +backpressure=90 +then=background_values,background_flight +require_full_held=64",
      "+case=malformed +seed=5 +gaps=20 +backpressure=20 +then=background_values",
      "+case=reset_mid.a +after=reset_mid.b +reset=mid +reset_beat=end +seed=6 +then=background_flight,background_reset.a +then_reset=background_reset.b",
      "+case=reset_clean.a +after=reset_clean.b +reset=mid +reset_beat=end +seed=7 +gaps=20 +backpressure=20 +then=background_random",
      "+case=random +after=reset_clean.b +reset=mid +seed=8 +gaps=30 +backpressure=40 +then=background_reset.a +then_reset=background_reset.b",
      "+case=reset_mid.a +after=reset_mid.b +reset=held_in +seed=9 +stall_long=300 +then=background_flight +require_full_held=12",
      "+case=reset_mid.a +after=reset_mid.b +reset=held_out +seed=10 +backpressure=50 +then=background_values,background_reset.a +then_reset=background_reset.b"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/background/src/model/latur_sc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/latur_sc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
