Release 2.3: the GAIN.settle ECO
================================

Release 2.3 is the metal-only ECO of the GAIN.settle note on the routed
release 2.2 layout. This record covers the first ECO layout, its closure and
the record and release runs.

First ECO layout
----------------

The first plan mapped the change onto 15 spares (12 gates, 3 flops) and
picked each as the free spare nearest the sum of the distances to the cells
it joins. The layout routed and both proofs passed, but the final database
showed 21 pins over the 0.75 ns slew limit. Each miss had one cause: a weak
release 2.2 cell, or a ``_2`` spare, driving a new run of 100 to 480 um.

===================================== ======== =========================================
pin                                   slew ns  cause
===================================== ======== =========================================
``_135804_/Y`` (``o21ai_0``)          2.74     ``settings_data[24]``'s old input, 230 um to
                                               the OR
``spare_108_a21oi_2/Y``               2.38     the ``adc_blank`` term, 480 um to its
                                               inverter
``_108244_/Y`` (``o21ai_0``)          1.56     ``ring_out_data[0]``'s old input, 70 um
``spare_132_sdfrtp_1/Q``              1.45     ``u_cfg.gain_settle`` to the mux, the chain
                                               and the ADC term
``_128885_/Y`` (``nand4_1``)          1.08     the reload launch
``_117342_/Y`` (``nand3_1``)          0.91     the apply of ``GAIN``
===================================== ======== =========================================

The second plan fixed each at its cause:

* The old input of each changed register is read at the register's own
  ``D`` pin, so the taps of ``ring_out_data[0]`` and ``adc_blank`` take
  release 2.2's buffers there (``rebuffer14176``, ``rebuffer2422``), and the
  reload launch is read after its ``buf_2`` (``rebuffer15359``), which the
  placed database holds too.
* A tap driven by a weak cell weighs eight times as much, so its reader
  stands beside it.
* ``buf_4`` repeaters after ``u_cfg.gain_settle`` and after the reload's
  AND, and two on the 850 um run of the ``adc_blank`` term, the second at
  the middle.
* The ``adc_blank`` OR moved next to its register at the west edge.

With 20 spares (17 gates, 3 flops) the final database has no slew or
capacitance miss, and the flow's own timing of both modes at both corners is
the same as release 2.2's to the picosecond:

============================= ========== =========
figure (flow's extraction)    release    ECO
                              2.2
============================= ========== =========
func setup, ss                +0.259 ns  +0.259 ns
func hold, ff                 +0.156 ns  +0.156 ns
shift setup, ss               +5.539 ns  +5.539 ns
shift hold, ff                +0.163 ns  +0.163 ns
slew and capacitance misses   0          0
============================= ========== =========

The scratch session held 119,801 nets and routed 91 in about 10 s. Its
detailed route left 6 spacing violations, all between held shapes of the
widened ``clock_top`` copies and their neighbours, which stay in the scratch
session, and the router mended 6 antenna violations with layer jumpers.

Sign-off subsets on that layout (final DEF ``2236143b407ddf53``), at
``4815f36`` with the bench patches of ``7272cfe``:

============================================ ========================================
subset                                       result
============================================ ========================================
routing, antenna, slack, electrical, clocks, 13 of 13 checks, setup +0.387 ns, hold
frozen, parasitics, corners, power, ir,      +0.120 ns, 218.91 mW, frozen 9 of 9 with
grid, placement, macros                      3 clock-tree changes allowed, 88 nets
                                             rerouted
lock, design, size, structure, crossings,    11 of 11 checks (goals need the layout
sdc, constrained, exceptions, equiv,         figures of a whole run)
gatesim, rtl
drc, lvs                                     both pass, 1792 s
design, bench, mutants, coverage             bench 17 of 17, mutants 30 of 30 and 18
(``make settle-bench``)                      of 20, coverage 98.1 / 97.9%
============================================ ========================================

The own checks on the same layout: both proofs EQUIVALENT (242 s and 2 s),
``RESETX PASS`` on the patched RTL, floorplan 0 failed, scan flush 17
passed, hold buffers 0.25%, clock check 0 failed at ss, tt and ff, views
read back with 0 failed.

Ten of the twelve faults of ``signoff/buea_crx6sp-settle.toml`` were run by
hand on copies and failed as they must. The other two, upsized_nand and
open_scan_enable, repeat release 2.2's faults on the ECO's files, and the
record run's faults cover all twelve.

The record run
--------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of
``ed399ef``, with ``build/`` empty and an empty environment and ``HOME``,
rebuilt release 2.2 to the same final DEF (SHA-256 ``c0b393008b064498``),
made the ECO to the same final DEF as the first ECO layout
(``2236143b407ddf53``), and ran the whole sign-off of
``buea_crx6sp-settle``. Thirty checks passed, and the faults failed::

   PASS  goals        9 of 9 items passed, 0 s
   ERROR faults       7 of 12 items passed, 697 s
           error late_coefficient_clock: the command fails without the fault: [ERROR ORD-0007] build/eco/pnr/9_settle.odb does not exist.
           error swapped_routed_gate: the command fails without the fault: make[1]: *** [eco/eco.mk:141: settle-equivalence-routed] Error 1
   SIGNOFF FAIL buea_crx6sp-settle (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record

The five faults that read the ECO's final database or routed netlist found
neither in their clean runs. ``make signoff`` built that stage only in the
own checks after the sign-off, and the build where the faults had been run
by hand already held it. ``make signoff`` now builds it first
(``e0ad1b9``). The run wrote its 21 figures into ``runs/signoff.csv``,
committed as ``9e35a5e`` (setup +0.387 ns, hold +0.120 ns, 218.91 mW, 93,004
synthesized cells), and stopped before the own checks.

==================== ============== ==============
figure               release 2.2    release 2.3
==================== ============== ==============
setup slack          +0.388 ns      +0.387 ns
hold slack           +0.120 ns      +0.120 ns
power, workload, tt  218.89 mW      218.91 mW
cell area            1.347 mm2      1.347 mm2
wire length          5.369 m        5.373 m
==================== ============== ==============

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean clone of
``9e35a5e``, with ``build/`` empty and an empty environment and ``HOME``,
rebuilt release 2.2 and the ECO to the same two final DEFs and gave, in
52 min::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2469 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       12 of 12 items passed, 152 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS buea_crx6sp-settle: 32 passed; not applicable: rebuilt, levels

Every own check that follows it passed: the floorplan check of release
2.2's placed layout, the staging occupancy check on the patched RTL (at
most 39 of 42 words) and its damaged run, both ECO proofs (EQUIVALENT in
159 s and 2 s, 2,338 unused spares left out and 20 used ones kept),
``RESETX PASS``, the floorplan check of the ECO layout (0 failed, 20 spares
in use), the scan flush (17 passed, 23,970 flops), the hold-buffer share
(0.25%), the clock check (0 failed at ss, tt and ff, insertion 3.907 ns and
skew 0.439 ns at ss), and the hand-off views, written at three corners and
read back with 0 failed. ``make settle-integration-figures`` on that build
wrote the integration notes' figures, and ``make settle-pin-table`` left
the pin table as it was.

``.ci/run`` passed in clean clones of ``ed399ef`` (1976 s, beside the record
run), ``a01644a`` (1758 s, beside the release run) and ``f43a1f8`` (1306 s).
