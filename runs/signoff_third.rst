Third whole sign-off
====================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean checkout of
commit ``8333017`` with an empty ``build/``. The flow built the layout from
the committed files in about 3 minutes, and its final DEF and ECO database
had the same SHA-256 as those of the working tree at ``095bae4``. The
sign-off took 27 minutes and the whole target 32 minutes. Verdict:
**SIGNOFF PASS**, 30 checks passed, and every own check after it passed.
``runs/signoff.csv`` was written by this run (commit ``7503968``).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 218 s
   PASS  clocks       22 of 22 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 423 s
   PASS  gatesim      24 of 24 items passed, 455 s
   PASS  equiv        6 of 6 items passed, 638 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  rtl          7 of 7 items passed, 950 s
   PASS  lvs          11 of 11 items passed, 1045 s
   PASS  drc          3 of 3 items passed, 1619 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 70 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=406 synth_cells=85021 die_area_um2=4.3493e+06
     core_area_um2=4.2569e+06 cell_area_um2=1.0611e+06 wire_length_um=4.3305e+06
     power_mw=194.85 period_ns=9.7656 setup_slack_ns=0.21671 hold_slack_ns=0.17632
   SIGNOFF PASS buea_crx: 30 passed; not applicable: frozen, rebuilt, levels, record

The own checks that followed in the same target (the placed-netlist
equivalence proof passed in 26 s, exit 0, between the floorplan and scan
checks):

.. code-block:: text

   RESETX PASS
   PASS utilization: 53.1% (1.016 mm2 of cells over 1.912 mm2 outside macros and halos), placed window 50.0..54.0%
   PASS utilization: 55.5% (1.061 mm2 of cells over 1.912 mm2 outside macros and halos), final window 54.0..56.0%
   scan flush: 17 passed, 0 failed
   PASS  hold buffers 2073 cells, 10646 um2, 1.00% of 1061063 um2 of standard cells, limit 2.0%
   PASS  ss_100C_1v60  insertion, limit 4.000 ns      3.600 ns
   PASS  ss_100C_1v60  skew of the free registers     0.330 ns
   PASS  ss_100C_1v60  0 failed
   PASS  tt_025C_1v80  0 failed
   PASS  ff_n40C_1v95  0 failed
   PASS  ff_n40C_1v95  abstract 0 failed       (check-views, every corner)

============================ ============================ ============================
figure                       second run (``75bd66f``)     this run (``8333017``)
============================ ============================ ============================
setup, func, ss / tt / ff    +0.313 / +1.832 / +2.311 ns  +0.217 / +1.795 / +2.289 ns
hold, func, ss / tt / ff     +0.544 / +0.277 / +0.160 ns  +0.576 / +0.301 / +0.176 ns
setup, shift, ss             not recorded                 +4.893 ns
clk_smp insertion, ss        5.056 ns                     3.600 ns
offsets out of window        5                            0
IR drop, VDD / VSS           7.76 / 7.78 mV               7.22 / 7.47 mV (0.40 / 0.42%)
power (workload, tt)         195.6 mW                     194.9 mW
die area                     4.403 mm2                    4.349 mm2
cell area                    1.057 mm2                    1.061 mm2
utilization, final           53.6%                        55.5%
hold buffers                 1.25%                        1.00%
global-route overflow        5 tracks                     1 track
============================ ============================ ============================

Setup at ss is 0.1 ns lower than in the second run. The worst path is now
inside the channelizer's FFT, which sits around the gap between the band
memories.

Worst paths
-----------

The report lists the worst paths of each group. The five worst that it lists
for setup in ``func`` at ss_100C_1v60 and for hold in ``func`` at
ff_n40C_1v95, from the release run of the same layout (``runs/release.rst``),
whose figures equal this run's:

.. code-block:: text

   setup, func, ss_100C_1v60
   +0.2167  u_chan.u_fft.stage[0]          -> u_chan.u_fft.b_imag[16]
   +0.2190  u_chan.u_fft.b_real[0]         -> u_chan.u_fft.difference_real_2[17]
   +0.2769  u_chan.u_fft.stage[1]          -> u_chan.u_fft.a_real[7]
   +0.3416  u_range.feed_data[16]          -> u_range.u_fft.u_stage0.out_real[14]
   +0.3500  u_chan.u_fft.stage[1]          -> u_chan.u_fft.a_imag[14]

   hold, func, ff_n40C_1v95
   +0.1763  u_chan.u_mac.g_line[1].u_line.read_data[28] -> u_chan.u_mac.sample_real[12]
   +0.1771  scan_in[0]                     -> g_lane[2].u_lane.u_cic.g_channel[0].integrator3[24]
   +0.1781  scan_in[1]                     -> g_lane[2].u_lane.u_cic.g_channel[0].integrator2[23]
   +0.1799  g_lane[1].u_lane.u_mixer.product_i[26] -> g_lane[2].u_lane.u_staging.storage[33][15]
   +0.1800  u_chan.u_fft.points[30][31]    -> u_chan.u_fft.points[27][28]

The worst hold path starts at a delay line's capture register, whose early
clock takes 1.0 ns of hold margin, as the skew schedule note says. The
scan-in paths carry the 40% budget that the scan ports keep in ``func``.

Not checked here
----------------

The routed netlist was not proved by the own equivalence check, which then
took the placed netlist (``tools/README.rst``, section Equivalence); the sign-off's
equiv and rtl checks passed on it. Global routing left one track of
overflow, which detailed routing cleared.
