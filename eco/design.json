{
  "top": "buea_crx",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/adc_if.sv",
    "build/eco/src/rtl/sweep_sched.sv",
    "build/eco/src/rtl/sine_table.sv",
    "build/eco/src/rtl/chirp_nco.sv",
    "build/eco/src/rtl/lane_mixer.sv",
    "build/eco/src/rtl/cic_decimator.sv",
    "build/eco/src/rtl/lane_staging.sv",
    "build/eco/src/rtl/dechirp_lane.sv",
    "build/eco/src/rtl/chan_queue.sv",
    "build/eco/src/rtl/chan_mac.sv",
    "build/eco/src/rtl/fft32.sv",
    "build/eco/src/rtl/channelizer.sv",
    "build/eco/src/rtl/noise_floor.sv",
    "build/eco/src/rtl/excision.sv",
    "build/eco/src/rtl/range_sdf_stage.sv",
    "build/eco/src/rtl/fft16.sv",
    "build/eco/src/rtl/range_compress.sv",
    "build/eco/src/rtl/out_fifo.sv",
    "build/eco/src/rtl/ring_if.sv",
    "build/eco/src/rtl/reg_map.sv",
    "build/eco/src/rtl/cfg_smp.sv",
    "build/eco/src/rtl/buea_crx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "clk_fab",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "buea_crx_tb",
    "files": [
      "build/eco/src/tb/buea_crx_tb_pkg.sv",
      "build/eco/src/tb/ring_host.sv",
      "build/eco/src/tb/range_sink.sv",
      "build/eco/src/tb/buea_crx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate_min",
      "+test=holdoff",
      "+test=resweep",
      "+test=reset_smp",
      "+test=reset_cic",
      "+test=reset_fab",
      "+test=reset_ring",
      "+test=resets_all",
      "+test=pps",
      "+test=gain",
      "+test=regmap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/buea_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
