Clock tree on the six-lane outline
==================================

The six-lane die is 2905.50 x 2075.36 um against release 1.1's 2467.58 x
1762.56 um. The east arm end stands 2,160 um from the ``clk_smp`` pin,
beyond the 1,300 um that one ``clkbuf_16`` stage served in release 1.1, and
the lanes fill the west strip from the south edge to the north edge, so
most registers sit far from the band where the taps are.

All runs below start from the same placement (``runs/placement_six_lanes.rst``)
and were built with ``make gds`` in a build folder of their own. Arrivals
are at ss. "Spread" is the range of the branch means that the balance step
measures before it adds delay cells, "mean" the mean register arrival after
it, both in the flow's placement estimate. The last three columns come from
the clock check on the routed layout (``make check-clocks``).

========================================= ========== ======= ====== ====== ========== ========== =============
tree                                      spread ns  mean ns pads   hold   insertion  skew       utilization
========================================= ========== ======= ====== ====== ========== ========== =============
release 1.1 structure, east trunk         2.69-4.09  4.033   203    stop   ``-``      ``-``      ``-``
repeated
sub-taps of 8 roots, taps in the tree     2.68-3.96  3.906   176    1.22%  4.369      0.325      56.1%
builder
taps and sub-taps unbuffered, equal trunk 2.92-4.18  4.110   202    1.24%  4.58 (1)   ``-``      ``-``
stages
taps at the centre of their clusters      3.03-4.20  4.134   287    stop   ``-``      ``-``      ``-``
clusters of 200 registers within 300 um   2.98-3.88  3.827   338    0.82%  4.306      0.353      55.3%
clusters of 160 within 220 um             3.27-4.44  4.393   622    1.01%  ``-``      ``-``      ``-``
200 within 300 um, SRAMs on the taps      ``-``      3.996   313    0.84%  4.494      0.381      56.3%
four taps to each arm                     2.63-3.91  3.862   317    0.90%  4.259      0.366      55.4%
========================================= ========== ======= ====== ====== ========== ========== =============

(1) From ``scripts/clock_levels.tcl`` on the routed layout, the latest
register. "stop" means that hold repair reached its 2% buffer limit
(RSZ-0060) and the stage stopped.

What decided each step:

* With release 1.1's structure a tap drove up to 41 cluster roots, and the
  tree builder put three stages of its own on the tap net. The branch
  means spread over 1.4 ns and were padded up to the latest, 203 delay
  cells, which left the mean at 4.03 ns and skew that hold repair could not
  mend within 2% of the area.
* Sub-taps of at most eight roots each halved the padding's share of the
  hold problem, and hold repair passed at 1.22%. The latest branches were
  still lane clusters, whose registers spread over 500 um and more below one
  root.
* Cutting clusters by span as well as by count (at most 300 um on the
  longer side) removed those outliers: the spread came down to 0.9 ns and
  the mean to 3.83 ns. Smaller clusters (160 registers, 220 um) gave a tap
  26 sub-taps and made it the slow stage again.
* Clock stage by stage on the latest register of the third run: the trunk
  and its repeater 0.65 ns, the arm 0.33 ns, the tap 0.74 ns and a sub-tap
  0.75 ns, each driving long wires, then 1.1 ns of delay cells, the clock
  gate copy 0.48 ns and six levels below it.

The fifth tree, with clusters of 200 registers within 300 um and the SRAMs
on their nearest sub-tap, was the first kept. Its insertion at ss misses
the 4.0 ns limit by about 0.05 ns at the latest free register and by
0.31 ns at the late range-buffer branches, and the offsets of
``g_buffer[0]`` and ``g_buffer[1]`` lie 0.15 to 0.21 ns late of their plan.
Each is listed in ``signoff/pending``.

The sign-off's electrical check on the kept layout then found 34 pins over
the 0.75 ns slew limit at ss (17 at tt), all of them sub-tap inputs of the
west taps, at up to 1.21 ns. Each west tap drives 16 sub-taps spread over
the strip, and the clock cells are held from repair, so the ECO round left
them. Its slack check passed 42 of 42 items (setup at ss +0.356 ns, hold at
ff +0.170 ns). That miss is in ``signoff/pending`` too. The next step is a tap level that
reaches the lane clusters in the west strip with shorter wires (a tap for
each strip end), which the die's height calls for and release 1.1's band
did not.

The last row gives each arm four taps, one to each quarter of its half of
the die, in place of two. A west tap then drives at most 14 sub-taps, and
the slew at their inputs fell to 0.91 ns at ss (17 pins) and within the
limit at tt. Every SRAM branch came within 0.15 ns of its plan at every
corner, and the insertion at ss to 4.259 ns at the latest lane register.
This is the tree in the flow. The runs of this record used four and six
threads. The final DEF of the four-tap run at four threads is equal, byte
for byte, to the one that ``.ci/run`` built at the default of eight from a
clean checkout of ``825a562``.


Insertion and sub-tap slew
--------------------------

The four-tap tree above missed two limits: insertion at ss (4.259 ns against
4.0 ns) and the slew at the sub-tap inputs (0.91 ns against 0.75 ns). Its
routed clock path to the latest register, stage by stage at ss with the
sign-off's extraction rules (``scripts/clock_levels.tcl`` on the CI layout
of ``9cf0d7a``):

=================================== ======= ========= ==========
stage                               fanout  span um   stage ns
=================================== ======= ========= ==========
west trunk buffer at the pin        1       344       0.319
relay                               1       361       0.334
arm                                 4       1,680     0.644
tap, north-west                     16      1,382     1.039
sub-tap                             5       308       0.611
delay cell                          1       5         0.274
clock gate copy                     1       5         0.363
four levels of the tree below it    1 to 26 30 to 207 0.520
=================================== ======= ========= ==========

The tap stage drove sixteen long wires, and its 0.84 ns edge at the
sub-tap inputs slowed the next stage too. The east arm input came 0.40 ns
after the west one, behind two trunk stages of 1,070 um each. Measured over
every register of that layout, 21,048 of 22,924 arrived after 4.0 ns: the
balance pads every branch up to the latest, so the whole tree, not a few
branches, had to come earlier.

Each run below starts from the same placement (that of the CI build of
``9cf0d7a``) and changes only ``flow/cts.tcl``; each was built with
``make gds`` in a build folder of its own, at five to eight threads.
"Latest" and "mean" are the latest branch and the mean register arrival at
ss in the flow's placement estimate after the balance; the hold-buffer
share is the flow's, after hold repair. Insertion and the worst SRAM offset
from its plan at ss come from the clock check on the routed layout
(``make check-clocks``); "within" means every memory within 0.15 ns of its
plan, and a dash a run that was not taken that far.

============================================== ======= ====== ====== ========== ============= ======
tree                                           latest  mean   pads   insertion  worst offset  hold
============================================== ======= ====== ====== ========== ============= ======
four taps to each arm (as above)               3.913   3.862  317    4.259      within        0.90%
a mid-tap level on every tap                   4.120   4.075  408    ``-``      ``-``         ``-``
mid-taps only where a tap has over 8 sub-taps  3.913   3.862  342    ``-``      ``-``         0.88%
and two arm buffers a side, two taps each      3.681   3.640  334    3.989      within        0.86%
and the SRAM branches on their nearest tap     3.825   3.769  363    4.179      +0.160        0.85%
and leaf clusters of 40 within 150 um          3.753   3.706  354    ``-``      ``-``         0.84%
arms, and east clusters of 100 within 200 um   3.594   3.538  345    4.157      +0.348        0.78%
and a feed beside the arm for each SRAM        3.648   3.604  390    4.002      +0.125        0.80%
and one feed for all SRAMs of an arm           3.648   3.468  283    4.055      +0.330        0.72%
feed for each SRAM, padding 0.08 ns short      3.648   3.501  310    3.906      -0.132        0.73%
============================================== ======= ====== ====== ========== ============= ======

What decided each step:

* A mid-tap level on every tap made the taps of four to eight sub-taps
  0.2 ns later; only the north-west tap, with sixteen sub-taps, gains from
  one. With mid-taps there alone, the latest branch did not move: it was in
  the east.
* Two arm buffers a side, each driving the north or the south pair of taps
  from the middle of its trunk end and its taps, took 0.23 ns off every
  branch. The routed insertion came to 3.989 ns, the slew at every clock
  input within the limit, and the latest register was then a capture
  register of a delay-line memory, on a branch that hung on a sub-tap and
  came out later than its plan.
* Hanging the SRAM branches on their taps loaded those taps with long wires
  and made the tap's other loads 0.14 ns later. Larger leaf clusters gave the
  tree builder's trees no fewer levels and were later.
* East clusters of at most 100 registers within 200 um saved a level of the
  tree below the east roots (0.09 ns on the latest branch). The delay-line
  memories, still on sub-taps, came 0.35 ns late of their plan.
* A feed buffer beside the nearest arm buffer for each SRAM branch put every
  memory within 0.125 ns of its plan. One feed for all memories of an arm
  drove three long wires and left them 0.3 ns late.
* The branches that the balance pads up to the latest one came out 0.05 to
  0.09 ns later than it once routed, in the west strip, where their wires
  route longer than the placement estimate. Padding them to 0.08 ns short of
  the latest branch brought the insertion at ss to 3.906 ns, at an
  unpadded east register.

The last row is the tree in the flow. Its utilization on the final layout
is 56.3% on the estimated outline, over the 56% that the floorplan check
allows: the smaller east clusters and the feeds added cells. The outline is
derived from the final layouts at the RTL freeze (floorplan note, section
Outline at the RTL freeze), and the same tree was built on each outline
from its own placement:

===================== ======= ====== ====== ========== ============= ======
outline               latest  mean   pads   insertion  worst offset  hold
===================== ======= ====== ====== ========== ============= ======
753 rows (estimate)   3.648   3.501  310    3.906      -0.132        0.73%
757 rows              3.723   3.580  394    4.006      within        0.82%
755 rows (derived)    3.590   3.465  271    3.822      -0.128        0.71%
===================== ======= ====== ====== ========== ============= ======

The insertion at ss thus moves by about 0.1 ns with the placement, and on
757 rows it missed the limit by 6 ps at a padded lane register. The derived
outline gives 3.822 ns. On that outline one more tree was tried: the east
relay two thirds of the way out, driving the four east taps itself with no
arm buffers. Its insertion was 3.820 ns, but the memories whose feeds moved
to the relay left their plans (a delay line 0.285 ns early, the power
memory 0.198 ns late), so it was not kept.
