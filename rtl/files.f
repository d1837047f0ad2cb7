rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/adc_if.sv
rtl/sweep_sched.sv
rtl/sine_table.sv
rtl/chirp_nco.sv
rtl/lane_mixer.sv
rtl/cic_decimator.sv
rtl/lane_staging.sv
rtl/dechirp_lane.sv
rtl/chan_queue.sv
rtl/chan_mac.sv
rtl/fft32.sv
rtl/channelizer.sv
rtl/noise_floor.sv
rtl/excision.sv
rtl/range_sdf_stage.sv
rtl/fft16.sv
rtl/range_compress.sv
rtl/out_fifo.sv
rtl/ring_if.sv
rtl/reg_map.sv
rtl/cfg_smp.sv
rtl/buea_crx.sv
