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

