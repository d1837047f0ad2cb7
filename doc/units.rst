Units and their interfaces
==========================

The RTL is one module per file in ``rtl/``. Units meet on the ports below.
Every bus is a packed vector, lane arrays are ``[LANES-1:0][W-1:0]``, every
reset is an active-low asynchronous clear that has already passed its
domain's reset synchroniser, and every register is rising-edge.

Hierarchy
---------

``LANES`` is 6 in release 2.0 and may be set from 3 to 8. Lane ``l`` runs
from 0 to ``LANES - 1`` and delay line ``i`` from 0 to ``ceil(LANES/2) - 1``,
that is lanes 0 to 5 and delay lines 0 to 2. A lane number is 3 bits wide
on every port whatever ``LANES`` is, which sets the limit of 8, and lane
bits 2:1 choose the delay line.

================================ ====================================== ========================
instance                         module                                 clock
================================ ====================================== ========================
u_rst_smp, u_rst_fab, u_rst_ring reset_sync                             own domain
u_adc                            adc_if                                 clk_smp
u_sched                          sweep_sched                            clk_smp
g_lane[l].u_lane                 dechirp_lane (chirp_nco with two       clk_smp, own gate
                                 sine_table, lane_mixer, cic_decimator,
                                 lane_staging)
u_chan                           channelizer (chan_queue, chan_mac,     clk_smp, own gate
                                 fft32)
u_chan.u_mac.g_line[i].u_line    sram_512x32, delay line of lanes       clk_smp, gated
                                 ``2i`` and ``2i + 1``
u_chan.u_mac.u_coef              sram_256x32 with port 1 off,           clk_smp, gated
                                 coefficients
u_exc                            excision (noise_floor)                 clk_smp, own gate
u_exc.u_power                    sram_256x32, sub-band power at         clk_smp, gated
                                 ``{lane, subband}``
u_range                          range_compress (fft16 of four          clk_smp, FFT gated
                                 range_sdf_stage)
u_range.g_buffer[l].u_buffer     sram_512x32, range buffer of lane l    clk_smp
u_fifo                           out_fifo                               clk_smp to clk_fab
u_ring                           ring_if                                clk_ring
u_map                            reg_map                                clk_ring
u_cfg                            cfg_smp                                clk_smp
================================ ====================================== ========================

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
  ``lane_staging`` has one for each storage word, ``cic_decimator`` one for
  the comb values and one for the comb delays, ``out_fifo`` one for each
  word, and ``cfg_smp`` one for the global and slot settings. The lane's units take
  the lane's ungated clock and the lane gate's enable for these
  (``clk_free``, ``lane_enable``). Each staging and output FIFO word is a
  register of its own generate block (``g_word[i].word``) beside its gate
  (``g_word[i].u_gate``); ``storage`` and ``words`` are the packed wires
  that the read multiplexers take.

``sram_512x32``
  ``clk, enable, write, address[8:0], write_data[31:0], read_data[31:0]``.
  One ``sky130_sram_2kbyte_1rw1r_32x512_8`` on port 0, port 1 tied off. A
  read presented in cycle c is in the capture register at the macro's pins,
  and so on ``read_data``, in cycle c + 2.

``sram_256x32 #(READ_PORT1)``
  Port 0 as above (``enable0, write0, address0[7:0], write_data0,
  read_data0``) and read port 1 (``enable1, address1[7:0], read_data1``),
  both with the latency of ``sram_512x32``. One
  ``sky130_sram_1kbyte_1rw1r_32x256_8``. With ``READ_PORT1`` at 0, port 1
  gets no clock and is never selected.

Sample front
------------

``adc_if``
  in: ``clk, rst_n, adc_data[13:0], adc_ovr, gain_hold[7:0],
  gain_decay[4:0], gain_enable, gain_headroom[1:0]``;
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
  the cycle that pops the block's first word).

``excision``
  in: ``clk, rst_n, scan_en``, the bin stream, ``ashift[3:0],
  threshold[3:0], blank_enable``, ``block_taken``;
  out: the word stream ``word_valid, word_lane[2:0], word_frame[3:0],
  word_first, word_subband[4:0], word_position[4:0], word_data[31:0]``
  (``word_first`` is tag bit 4), and ``block_cycles_max[15:0]``, the worst
  number of cycles from ``block_taken`` to the range buffer's write of the
  block's last word, both cycles included.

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
