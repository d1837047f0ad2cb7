Units and their interfaces
==========================

The RTL is one module per file in ``rtl/``. Units meet on the ports below.
Every bus is a packed vector, lane arrays are ``[LANES-1:0][W-1:0]``, every
reset is an active-low asynchronous clear that has already passed its
domain's reset synchroniser, and every register is rising-edge.

Hierarchy
---------

=================== ================================= ========================
instance            module                            clock
=================== ================================= ========================
u_rst_smp/fab/ring  reset_sync                        own domain
u_adc               adc_if                            clk_smp
u_sched             sweep_sched                       clk_smp
u_lane[l]           dechirp_lane (chirp_nco,          clk_smp, own gate
                    sine_table, cic_decimator,
                    lane_staging)
u_chan              channelizer (polyphase_mac,       clk_smp, own gate
                    fft32, sram_512x32 x
                    ceil(LANES/2), sram_256x32)
u_exc               excision (noise_floor,            clk_smp, own gate
                    sram_256x32)
u_range             range_compress (fft16,            clk_smp, FFT gated
                    sram_512x32 x LANES)
u_fifo              out_fifo                          clk_smp to clk_fab
u_ring              ring_if                           clk_ring
u_map               reg_map                           clk_ring
u_cfg               cfg_smp                           clk_smp
=================== ================================= ========================

Shared cells
------------

``sync_2ff #(WIDTH)``
  ``clk, rst_n, d, q``. Two flip-flops, reset to 0.

``reset_sync``
  ``clk, rst_n_in, test_mode, rst_n_out``. Asynchronous assertion,
  release after two edges; ``test_mode`` passes ``rst_n_in`` through.

``clock_gate``
  ``clk, enable, test_enable, gated_clk``. One
  ``sky130_fd_sc_hd__sdlclkp_2`` (``CLK``, ``GATE``, ``SCE``, ``GCLK``).

``sram_512x32``
  ``clk, enable, write, address[8:0], write_data[31:0], read_data[31:0]``.
  One ``sky130_sram_2kbyte_1rw1r_32x512_8`` on port 0, port 1 tied off. A
  read presented in cycle c is in the capture register at the macro's pins,
  and so on ``read_data``, in cycle c + 2.

``sram_256x32``
  Port 0 as above (``enable0, write0, address0[7:0], write_data0,
  read_data0``) and read port 1 (``enable1, address1[7:0], read_data1``),
  both with the latency of ``sram_512x32``. One
  ``sky130_sram_1kbyte_1rw1r_32x256_8``.

Sample front
------------

``adc_if``
  in: ``clk, rst_n, adc_data[13:0], adc_ovr, gain_hold[7:0],
  gain_decay[4:0], gain_enable``;
  out: ``adc_atten[4:0], adc_blank, lane_sample[LANES-1:0][13:0],
  overrange_seen``. ``lane_sample`` carries the sample taken at edge E
  after edge E + 2 (port register, one register per pair of lanes, one
  register per lane).

``sweep_sched``
  in: ``clk, rst_n, pps_in`` (raw port), settings ``slot_armed[LANES-1:0],
  slot_length[LANES-1:0][7:0], slot_start[LANES-1:0][26:0],
  pps_period[26:0], pps_tolerance[15:0]``, ``lane_busy[LANES-1:0]``;
  out: ``lane_start[LANES-1:0]`` (one-cycle pulse, aligned so that the lane
  mixes the sample of the start edge first), ``time_valid,
  pps_ignored[15:0], pps_missed[15:0]``.

``dechirp_lane``
  in: ``clk, rst_n, scan_en, start, start_freq[31:0], rate[31:0],
  length[7:0], sample[13:0], block_pop``;
  out: ``busy`` (sweeping or holding samples), ``block_ready``,
  ``block_tag[7:0]``, ``block_data[31:0]``. While ``block_ready`` is 1 the
  head of the staging holds a finished block; ``block_data`` is its next
  word ``{I16, Q16}`` and ``block_pop`` takes it, one word a cycle. The tag
  is valid with ``block_ready`` and describes the block at the head:
  bits 3:0 frame in the dwell, bit 4 first block of the sweep, bits 7:5
  blocks since the sweep started, held at 7.

Back end
--------

``channelizer``
  in: ``clk, rst_n, scan_en``, per lane ``block_ready, block_tag,
  block_data``, ``coef_write, coef_address[7:0], coef_data[17:0]``;
  out: per lane ``block_pop``; the bin stream ``bin_valid, bin_lane[2:0],
  bin_tag[7:0], bin_position[4:0], bin_data[35:0]`` (``{I18, Q18}``, 32
  consecutive cycles a frame, positions 0 to 31); ``block_taken`` (pulse in
  the cycle a block is taken).

``excision``
  in: ``clk, rst_n, scan_en``, the bin stream, ``ashift[3:0],
  threshold[3:0], blank_enable``, ``block_taken``;
  out: the word stream ``word_valid, word_lane[2:0], word_frame[3:0],
  word_first, word_subband[4:0], word_position[4:0], word_data[31:0]``
  (``word_first`` is tag bit 4), and ``block_cycles_max[15:0]``, the worst
  count from ``block_taken`` to the cycle after the last word of that block
  leaves the excision, plus 1 for the range buffer's write register.

``range_compress``
  in: ``clk, rst_n, scan_en``, the word stream, ``fifo_free[5:0]``,
  ``fab_reset_seen``;
  out: ``fifo_write, fifo_word[35:0]`` (``{lane[2:0], last, data[31:0]}``),
  ``bins_dropped[31:0]``. Each word is registered once and written into
  its lane's buffer at the next edge.

``out_fifo``
  in: ``clk_smp, rst_smp_n, clk_fab, rst_fab_n, write, write_word[35:0],
  rng_ready``;
  out: ``free_count[5:0]`` (``clk_smp``), ``fab_reset_seen`` (``clk_smp``
  pulse), ``rng_valid, rng_data[31:0], rng_lane[2:0], rng_last``.

Ring and settings
-----------------

``ring_if``
  in: ``clk, rst_n, ring_in_data[7:0], ring_in_valid``, from ``reg_map``
  ``read_data[31:0], write_reject``;
  out: ``ring_out_data[7:0], ring_out_valid``, to ``reg_map``
  ``address[15:0]`` (valid from byte 3), ``write, write_data[31:0]``
  (pulse when a served write's seventh byte arrives and it is not
  rejected), ``reject_seen``.

``reg_map``
  ``clk_ring`` side: the map, the write handshake's request side, the
  status receiver and the settings reload.

``cfg_smp``
  ``clk_smp`` side: the write handshake's acknowledge side, the working
  copies of every setting (the settings ports above), the coefficient write
  pulse, and the status sender.
