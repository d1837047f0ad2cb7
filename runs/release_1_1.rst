Release 1.1
===========

Release 1.1 is the layout of commit ``1c70bbd``: the release 1.0 RTL and
constraints with the pin plan by interface and bit order, the ADC port
registers at their pins and the ECO round's slew repair
(``runs/closure_pins.rst``). Its final DEF has a SHA-256 starting
``dd896d00ecc19b213488``, the same as the working tree's build of the same
scripts.

Sign-off with the record
------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean checkout of
``1c70bbd`` with an empty ``build/``. Synthesis and the layout took about
6 minutes, the sign-off 31 and the whole target 36. Verdict: **SIGNOFF
PASS**, 29 checks passed, and every own check after it passed. The checkout
stood outside the project's folder, where no locked limits lie beside it, so
the lock check read not applicable in this run; the release run below
compared it. ``runs/signoff.csv`` was written by this run (commit
``cad2d87``).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 231 s
   PASS  clocks       22 of 22 items passed, 417 s
   PASS  mutants      2 of 2 items passed, 526 s
   PASS  gatesim      24 of 24 items passed, 536 s
   PASS  equiv        6 of 6 items passed, 744 s
   PASS  ir           2 of 2 items passed, 820 s
   PASS  rtl          7 of 7 items passed, 1086 s
   PASS  lvs          11 of 11 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 1803 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 56 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=406 synth_cells=85021 die_area_um2=4.3493e+06
     core_area_um2=4.2569e+06 cell_area_um2=1.0691e+06 wire_length_um=4.3546e+06
     power_mw=195.99 period_ns=9.7656 setup_slack_ns=0.24596 hold_slack_ns=0.16287
   SIGNOFF PASS buea_crx: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The own checks that followed in the same target, where ``make
equivalence`` also proved the placed netlist against the RTL (23 s) and the
routed netlist against the placed one (2 s), both with exit 0:

.. code-block:: text

   RESETX PASS
   PASS pin order: every edge in plan order, W 3 groups, E 2 groups, N 1 groups, S 2 groups
   PASS utilization: 53.2% (1.016 mm2 of cells over 1.912 mm2 outside macros and halos), placed window 50.0..54.0%
   PASS utilization: 55.9% (1.069 mm2 of cells over 1.912 mm2 outside macros and halos), final window 54.0..56.0%
   scan flush: 17 passed, 0 failed
   PASS  hold-buffer share 1.06% of 1069080 um2 of standard cells, limit 2.0%: 2180 cells, 11292 um2
   PASS  ss_100C_1v60  insertion, limit 4.000 ns      3.719 ns
   PASS  ss_100C_1v60  skew of the free registers     0.320 ns
   PASS  ss_100C_1v60  0 failed
   PASS  tt_025C_1v80  0 failed
   PASS  ff_n40C_1v95  0 failed
   PASS  ff_n40C_1v95  abstract 0 failed       (check-views, every corner)

The nine faults include the three new ones: ``swapped_adc_bits`` (the pin
order), ``swapped_routed_gate`` (the routed-netlist proof) and
``upsized_hold_buffers`` (the hold-buffer share limit).

Release run
-----------

``signoff run signoff/buea_crx.toml --release`` in a clean checkout of
commit ``cad2d87`` beside the locked limits, on the build that the run above
had made, with ``runs/signoff.csv`` as that run wrote it. It took 31 minutes.
Verdict: **SIGNOFF PASS** with the release bars, and ``report.json`` gives
``"release": true``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 270 s
   PASS  clocks       22 of 22 items passed, 460 s
   PASS  mutants      2 of 2 items passed, 603 s
   PASS  equiv        6 of 6 items passed, 764 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  lvs          11 of 11 items passed, 1189 s
   PASS  drc          3 of 3 items passed, 1761 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 61 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_block_cycles=406 synth_cells=85021 die_area_um2=4.3493e+06
     core_area_um2=4.2569e+06 cell_area_um2=1.0691e+06 wire_length_um=4.3546e+06
     power_mw=195.99 period_ns=9.7656 setup_slack_ns=0.24596 hold_slack_ns=0.16287
   SIGNOFF PASS buea_crx: 31 passed; not applicable: frozen, rebuilt, levels

As in release 1.0, the mutation check at a release reads 29 of 30 caught
(96.7%, bar 85%) and 18 of 20 in control logic (90.0%, bar 70%). The
record check passed 17 of 17 items, and the figures line is the same as
that of the recording run. The hand-off views were built and read back
by ``make views`` and ``make check-views`` in the ``make signoff`` run
above.

Against release 1.0
-------------------

Release 1.0 figures are from ``runs/signoff_third.rst`` and
``runs/closure_pins.rst`` (layout of ``8333017``).

=============================== ============================ ============================
figure                          release 1.0 (``8333017``)    release 1.1 (``1c70bbd``)
=============================== ============================ ============================
setup, func, ss / tt / ff       +0.217 / +1.795 / +2.289 ns  +0.246 / +1.994 / +2.416 ns
hold, func, ss / tt / ff        +0.576 / +0.301 / +0.176 ns  +0.583 / +0.293 / +0.163 ns
setup, shift, ss                +4.893 ns                    +5.214 ns
clk_smp insertion, ss           3.600 ns                     3.719 ns
clk_smp skew, ss / tt / ff      0.330 / 0.185 / 0.131 ns     0.320 / 0.178 / 0.123 ns
worst offset from its plan      0.115 ns                     0.149 ns (``g_line[0]`` clk0, ss)
hold buffers                    2,073 cells, 1.00%           2,180 cells, 1.06%
cell area                       1.061 mm2                    1.069 mm2
utilization, final              55.5%                        55.9%
wire length                     4.3305 m                     4.3546 m (+0.6%)
global-route overflow           1 track                      4 tracks
router DRC after routing        0                            0
ADC output arrival, ss          5.446 ns after the pin edge  4.977 ns after the pin edge
power (workload, tt)            194.9 mW                     196.0 mW
IR drop, VDD / VSS              7.22 / 7.47 mV               7.31 / 7.53 mV
=============================== ============================ ============================

The ADC arrival is by the ECO round's extraction in both columns, as in
``runs/closure_pins.rst``. With the sign-off's SPEF at ss it reads 4.990 ns
on release 1.1.

Pin plan
--------

On the release 1.0 placement the floorplan check reads::

   FAIL pin order: W edge: pin 7 from the south end is adc_data[0], the plan has clk_smp (smp_clock);
   E edge: pin 1 from the south end is ring_in_data[6], the plan has clk_ring (ring); S edge: pin 1
   from the west end is scan_in[0], the plan has scan_en (scan mouth 1)

and on release 1.1, placed and final, ``PASS pin order: every edge in plan
order, W 3 groups, E 2 groups, N 1 groups, S 2 groups``. The pin table
(``doc/pins.rst``) is written from the final DEF of this release.

Worst paths
-----------

The five worst paths that the sign-off's report lists for setup in ``func``
at ss_100C_1v60 and for hold in ``func`` at ff_n40C_1v95, from the release
run below. Register names drop the synthesis suffix.

.. code-block:: text

   setup, func, ss_100C_1v60
   +0.2460  u_chan.u_fft.stage[0]          -> u_chan.u_fft.b_real[8]
   +0.3054  u_chan.u_fft.stage[0]          -> u_chan.u_fft.a_imag[15]
   +0.3217  u_chan.u_fft.b_real[0]         -> u_chan.u_fft.points[15][24]
   +0.3923  u_chan.u_fft.stage[1]          -> u_chan.u_fft.b_imag[14]
   +0.4042  u_chan.u_fft.stage[0]          -> u_chan.u_fft.b_imag[2]

   hold, func, ff_n40C_1v95
   +0.1629  u_adc.lane_sample[47]          -> g_lane[2].u_lane.u_mixer.sample_delayed[7]
   +0.1630  u_chan.u_mac.g_line[1].u_line.read_data[28] -> u_chan.u_mac.sample_real[12]
   +0.1685  u_chan.u_fft.bottom_3[4]       -> u_chan.u_fft.top_1[2]
   +0.1692  g_lane[0].u_lane.u_mixer.mixed_q[0] -> g_lane[0].u_lane.u_cic.g_channel[0].integrator1[0]
   +0.1694  u_adc.lane_sample[10]          -> g_lane[2].u_lane.u_staging.storage[46][15]

The worst setup paths stay inside the channelizer's FFT, as in release 1.0,
with 29 ps more slack. The worst hold paths are ordinary register-to-register
paths within 7 ps of each other; the ADC sample register into lane 2 now
leads, and the scan-in paths of release 1.0 are no longer among the five.

Port slacks
-----------

``scripts/port_slacks.tcl`` on the final database with the sign-off's SPEF
at ss_100C_1v60, the worst setup (max) and hold (min) slack of each port
group, in ns:

=========== ============ =========== ============ ===========
group       func, setup  func, hold  shift, setup shift, hold
=========== ============ =========== ============ ===========
ADC outputs +1.494       +0.752      +21.171      +0.752
ADC inputs  +0.799       +0.816      +20.477      +0.816
range out   +6.541       +0.844      +21.021      +0.844
rng_ready   +5.636       +0.890      +20.116      +0.890
ring out    +25.998      +1.985      +20.298      +1.985
ring in     +18.933      +0.933      +13.233      +0.933
scan out    +6.592       +2.005      +20.272      +2.005
scan in     +7.268       +1.243      +20.948      +1.243
=========== ============ =========== ============ ===========

Release 1.0 measured only the three groups in ``runs/closure_pins.rst``
(ADC outputs +0.785, ADC inputs +0.372, range output +6.552 ns in ``func``,
by the ECO round's extraction), where release 1.1 gives +1.464, +0.783 and
+6.512 ns by the same extraction.

CI
--

``.ci/run`` in a clean checkout of ``cad432f`` under ``env -i`` with only
``PATH``, an empty ``HOME`` and ``TERM=dumb`` set, while the release run
above was going on. It passed in 16.5 minutes: the bench, mutants and
coverage, the four-state reset check, synthesis and the layout (with the
same final DEF), the early sign-off, the floorplan check with the pin order,
both equivalence proofs (33 s and 3 s), the scan flush, the hold-buffer and
clock checks, and the sign-off's routing, antenna, slack, electrical and
clock checks.

The same ran again, alone on the machine, in a clean checkout of
``b29db33``, after the placed-netlist proof's make target was renamed. It
passed in 13 minutes with exit 0, with the two proofs in 22 s and 2 s. On
that build, ``signoff run signoff/buea_crx.toml --only faults`` with its
own ``--out`` then passed 9 of 9 faults, ``swapped_routed_gate`` through
the renamed make include among them.

A first attempt on ``1c70bbd`` in the same empty environment stopped at
the GDS merge, because ``PYTHON_EXE`` was unset and the recipe ran
``flow/gds.py`` as a command. Since ``cad432f`` the Makefile falls back to
the machine's Python with the klayout module.

Failed or unchecked
-------------------

* Global routing before detailed routing leaves 4 tracks of overflow, one
  at the coefficient memory's south-west corner and three on FFT nets in the
  band gap and the N2 to N3 channel (``runs/closure_pins.rst``, section
  Still open). The router clears them.
* ``g_line[0]``'s ``clk0`` is 0.149 ns from its plan at ss, 1 ps inside the
  tolerance.
* SRAM-path slacks rest on the memories' typical-only views, and the
  sign-off's power and IR drop take the memories' power from Liberty alone.
* The routed-netlist proof takes each of the 58 copies of the clock gates
  to power up like its original, leaves the pulse rule off and compares the
  SRAMs at their pins (Tools, section Equivalence).
* The sign-off's ``equiv`` check rests 703 of 54,191 compare points on
  20,000 random cycles, as its note says.
* The lock was not compared in the record run, whose checkout had no
  locked limits beside it; the release run compared it.
