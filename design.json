{
  "top": "buea_crx",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/adc_if.sv",
    "rtl/sweep_sched.sv",
    "rtl/sine_table.sv",
    "rtl/chirp_nco.sv",
    "rtl/lane_mixer.sv",
    "rtl/cic_decimator.sv",
    "rtl/lane_staging.sv",
    "rtl/dechirp_lane.sv",
    "rtl/chan_queue.sv",
    "rtl/chan_mac.sv",
    "rtl/fft32.sv",
    "rtl/channelizer.sv",
    "rtl/noise_floor.sv",
    "rtl/excision.sv",
    "rtl/range_sdf_stage.sv",
    "rtl/fft16.sv",
    "rtl/range_compress.sv",
    "rtl/out_fifo.sv",
    "rtl/ring_if.sv",
    "rtl/reg_map.sv",
    "rtl/cfg_smp.sv",
    "rtl/buea_crx.sv"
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
      "tb/buea_crx_tb_pkg.sv",
      "tb/ring_host.sv",
      "tb/range_sink.sv",
      "tb/buea_crx_tb.sv"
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
  "model": "model/buea_model.py",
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
