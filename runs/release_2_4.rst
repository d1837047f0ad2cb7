Release 2.4: two repairs on a new layout
========================================

Release 2.4 is release 2.3's function with two RTL repairs, placed and
routed anew by release 2.2's flow on the same outline, floorplan and spare
fabric. This record covers the tests of the repairs, the layout and its
sign-off runs.

Why a new layout
----------------

Release 2.3 was a metal-only ECO, and its RTL existed only as patches of
release 2.2's sources. The window repair replaces an equality of the
29-bit count with a magnitude comparison against ``PPS_PERIOD +
PPS_TOL``, and the snapshot repair adds a flop and a gate in the settings
unit. In spares, the comparison would have meant a second ECO on release
2.3's hand-tapped netlist, while the layout flow builds the whole design
in about five minutes from the sources. The patches were therefore folded
into the sources (``d9a85c1``), the repairs made in the RTL (``672f147``,
the RTL freeze of release 2.4) and the design laid out again. No spare ECO
was tried. The ECO's scripts, patches and configuration stay in the tree
and run at ``9e35a5e``.

The repairs and their tests
---------------------------

Each test was added to an existing run of the bench, since the sign-off
allows at most 12 runs (a first try with two new runs failed its design
check with "14 runs (at most 12)").

* ``pps``: from a new power-up, ``PPS_PERIOD`` 200,000 and ``PPS_TOL`` 16,
  a pulse, then ``PPS_PERIOD`` 400 and ``PPS_TOL`` 0 written about 2,500
  edges later, slot 0 armed at count 3,500, and eight pulses 400 edges
  apart; then ``PPS_PERIOD`` 1,000 with ``PPS_TOL`` written from 5,000 to 0
  about 2,500 edges after a pulse.
* ``regmap``: from a new power-up, 64 cases of coefficient write A, one
  idle cycle, write B and write C, with ``rst_smp_n`` (200 to 299 ns)
  asserted 52 to 97 ns after the ``clk_ring`` edge that takes A's last byte,
  the cases spread over the status handshake's cycle. B is a ``COEF`` write
  in 32 cases and a ``GAIN`` write, checked in the map and the working copy
  after the release, in the other 32.

Both runs in the simulator, on release 2.3's RTL (release 2.2's sources
with ``eco/rtl.patch``) and on release 2.4's:

=========== ======================================================= ==========
run         release 2.3's RTL                                       release 2.4
=========== ======================================================= ==========
pps         BENCH FAIL, 17 errors: ``PPS_MISSED`` 0 and time-valid  BENCH PASS
            1 after the write, lane 0 started at count 3,500,
            ``PPS_IGNORED`` 8 of 8, the second form the same
regmap      BENCH FAIL, 14 errors: B rejected in 13 of 64 cases     BENCH PASS
            (cases 0, 3 and 18 first), ``WRITES_REJECTED`` one high
            for each
=========== ======================================================= ==========

A first version of the reset test spread 24 cases over the reset offset
alone and caught one rejection in 24. Starting each case 0 to 6
``clk_ring`` edges later in the status handshake's cycle raised that to 13
of 64.

The other comparisons of a running count against a limit that a ring
write can lower were read in the RTL. The gain decay count already
compares "at or beyond", the step-up hold count is loaded from
``GAIN.hold`` and counts down, a lane latches its sweep length at its start,
and a slot's start count is a start instant rather than a limit. The
ring-side settings sender and the output FIFO's words load only on terms
that their reset holds at 0, so the snapshot fault occurs in the status
sender alone.

Through the sign-off (``--only lock,design,bench,mutants,coverage`` at
``672f147``): bench 17 of 17, coverage 98.1% lines and 97.9% branches,
mutants passed with the same two survivors as release 2.2.

The layout
----------

Synthesis gave 93,233 cells (release 2.2: 94,201), 23,971 flops (one more
than release 2.3, the snapshot's ``out_of_reset``), 342 clock gates and the
same 0.21 ns estimate miss at the ADC port. The flow ran unchanged.

================================ ============= =============
figure                           release 2.2   release 2.4
================================ ============= =============
utilization, placed / final      50.2 / 55.1%  50.2 / 55.7%
global-route overflow            1 track       12 tracks
SRAM branch pads (``clkbuf_4``)  1             4
hold buffers                     713           624
flow's routed setup / hold       +0.204 /      +0.147 /
                                 +0.108 ns     +0.058 ns
flow's slew misses after routing 0             4
================================ ============= =============

The flow's repair round mended the four slew misses and left its own worst
setup path at -0.142 ns, lane 2's mixer product from
``u_nco.sin_magnitude[0]`` through ``load_slew29922``, a ``buf_4`` that the
round added, with the launch clock on the ``wse`` tap and the capture clock
on the ``wsw`` tap. The sign-off reads +0.157 ns on the same path, its
worst, with its own extraction::

   slack  max  setup  0.156959  g_lane[2].u_lane.u_mixer.product_q[17]$_DFF_P_/D
                                g_lane[2].u_lane.u_nco.sin_magnitude[0]$_DFF_P_/Q

Global routing's overflow lies by the south-west corner of slot N1 and near
the power memory, and detailed routing cleared it with no violation.

Sign-off subsets on that layout (final DEF ``afc422abfed6ddff``), in the
main build:

============================================ ========================================
subset                                       result
============================================ ========================================
routing, antenna, slack, electrical, clocks  5 of 5 checks, setup +0.157 ns, hold
                                             +0.056 ns, wire length 5.366 m
============================================ ========================================

The own checks on the same layout: floorplan 0 failed on the placed and
final layouts (55.7%, spare distance 91.0 um, 0 spares in use), hold
buffers 0.21% (624), clock check 0 failed at ss, tt and ff (insertion
3.929 ns, skew 0.459 ns at ss, SRAM offsets within 0.133 ns).

The record run
--------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of
``46bc584``, with ``build/`` empty and an empty environment and ``HOME``,
built the same final DEF (``afc422abfed6ddff``) and gave, in 71 min with
``.ci/run`` of ``1352a9a`` sharing the machine::

   PASS  drc          3 of 3 items passed, 3529 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 296 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS buea_crx6sp: 30 passed; not applicable: frozen, rebuilt, levels, record

Mutants were caught 30 of 30 and 18 of 20 (the same two survivors), IR
drop read 0.89% on VDD and 0.85% on VSS, and the 21 figures were committed
as ``4faff70``:

==================== ============== ==============
figure               release 2.3    release 2.4
==================== ============== ==============
setup slack          +0.387 ns      +0.157 ns
hold slack           +0.120 ns      +0.056 ns
power, workload, tt  218.91 mW      217.62 mW
synthesized cells    93,004         93,233
cell area            1.347 mm2      1.362 mm2
wire length          5.373 m        5.366 m
==================== ============== ==============

Every own check that follows it passed: ``RESETX PASS`` (342 gates), the
floorplan check of the placed and final layouts, the staging occupancy
check (at most 39 of 42 words in workload and holdoff) and its damaged run,
both netlist proofs (EQUIVALENT, 2,358 unused spares left out), the scan
flush (17 passed, 23,971 flops), the hold-buffer share (0.21%), the clock
check (0 failed at ss, tt and ff), and the hand-off views, written at three
corners and read back with 0 failed. ``make integration-figures`` on that
build wrote the integration notes' figures, and ``make pin-table`` left the
pin table as it was.

``.ci/run`` passed in a clean clone of ``1352a9a`` in 2317 s, beside the
record run, with the same final DEF.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a clean clone of
``4faff70``, with ``build/`` empty and an empty environment and ``HOME``,
built the same final DEF (``afc422abfed6ddff``) and gave, in 70 min::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3470 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 300 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS buea_crx6sp: 31 passed; not applicable: frozen, rebuilt, levels

Every own check that follows it passed, with the figures of the record
run: ``RESETX PASS``, the floorplan check of the placed and final layouts,
the staging occupancy check and its damaged run (failing on the bound of
38 as it must), both netlist proofs EQUIVALENT, the scan flush (17 passed),
the hold-buffer share (0.21%), the clock check (0 failed at ss, tt and ff),
and the hand-off views, read back with 0 failed at each corner.

``.ci/run`` passed in a clean clone of ``0024b8a``, the commit that
records the release run, in 1354 s with the same final DEF.
