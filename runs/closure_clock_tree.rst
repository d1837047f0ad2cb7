clk_smp tree closure
====================

The layout of ``75bd66f`` missed the clock check at ss: insertion 5.056 ns
against 4.0 ns. ``scripts/clock_levels.tcl`` walks the clock path of the
latest register back to the pin and prints each stage with its arrival from
the routed extraction (kit's max rules) and from the flow's placement
estimate, side by side. Both runs below are at ss_100C_1v60.

Before
------

Layout of ``75bd66f``, latest register ``u_chan.u_fft.points[22][8]``.

.. code-block:: text

   stage pin                             master            routed  estimate  stage
   1     clk_gate_feed_sram_1/X          clkbuf_16         0.710   0.731     0.431
   2     clk_gate_feed_sram_2/X          clkbuf_16         1.038   1.066     0.324
   3     clk_gate_feed_sram_3/X          clkbuf_16         1.395   1.408     0.353
   4     clk_gate_feed_sram_4/X          clkbuf_16         1.822   1.785     0.418
   5     u_chan.u_gate.u_cell/GCLK       sdlclkp_2         2.277   2.233     0.445
   6     clk_pad_716250/X                clkdlybuf4s25_2   2.828   2.794     0.550
   7     clk_pad_1516258/X               clkdlybuf4s18_2   3.162   3.132     0.334
   8     clk_pad_2816271/X               clkbuf_4          3.403   3.377     0.241
   9     clk_main_chan_u_gate_u_cell/X   clkbuf_16         3.794   3.747     0.390
   10..  tree builder, three levels                        5.056

The cause is in the structure, not in the timer:

* The trunk and the gate feeds repeat ``clkbuf_16`` every 350 um, four
  stages of 0.32 to 0.43 ns to reach the channelizer gate. A buffer's own
  delay is most of each stage, so short stages cost time.
* Each gate sat where its feed ended and drove the tree builder's whole tree
  for its domain across the die: seven levels below the lane gates for 2,716
  registers each. The deepest branch set the target, and every other branch
  was padded up to it with delay cells (1.1 ns of them on the path above).
* The routed extraction and the placement estimate agree within 0.05 ns at
  every stage (3.794 against 3.747 ns at stage 9), so the flow's timer does
  not read the clock wires twice as slow, as the earlier record said.

Fix
---

Commits ``1502ab4``, ``68eed49`` and ``095bae4``:

* Two ``clkbuf_16`` at the pin drive one trunk each, in one stage, to the
  west and east arm ends (613 and about 1830 um). Each arm end drives one
  tap per half of the band.
* Every domain is cut into clusters of at most 320 registers by quadrant.
  A gated cluster's root is a copy of its gate, so the gate is one stage of
  the tree; a free cluster gets a ``clkbuf_16``. The tree builder works only
  below the taps and the roots.
* The capture registers stand at their SRAM's dout pins (``75296c0``), so
  the early branches stay short.

We compared the root size at the tree stage, each run from the same placed
database, with the flow's estimate at ss (scratch runs on copies of
the build, not kept). The chosen 320 gives the lowest mean with few delay cells.

=============================== ========= ========= ======= ===========
variant                         roots     pad cells mean ns latest root
=============================== ========= ========= ======= ===========
160, one trunk, builder buffers 145       228       4.109   4.179
160, one trunk                  145       197       3.733   3.798
320, one trunk                  75        93        3.405   3.459
400, one trunk                  68        76        3.393   3.459
700, one trunk                  41        64        3.535   3.600
400, two trunks                 68        110       3.336   3.393
320, two trunks                 75        93        3.202   3.271
400, two trunks, no taps        68        117       3.539   3.609
=============================== ========= ========= ======= ===========

"Builder buffers" is the tree builder held to ``clkbuf_8`` and ``clkbuf_16``
without inverters. That variant, and roots of 80 with the builder's own
choice of cells (286 roots, 411 pad cells, mean 3.658 ns), ran out of the
hold-buffer budget in repair; their figures are from before repair.

After
-----

Layout of ``095bae4`` (the same as ``8333017``), latest register
``u_chan.slot_pointer[0][1]``.

.. code-block:: text

   stage pin                             master            routed  estimate  stage
   1     clk_trunk_w/X                   clkbuf_16         0.546   0.556     0.415
   2     clk_arm_w/X                     clkbuf_16         0.955   0.967     0.395
   3     clk_tap_wn/X                    clkbuf_16         1.379   1.395     0.420
   4     clkbuf_1_2__f_clk_tap_wn_clk/Y  clkinv_8          1.688   1.711     0.305
   5     clkbuf_leaf_6_clk_tap_wn_clk/Y  clkinv_16         1.911   1.936     0.216
   6     clk_pad_2116705/X               clkdlybuf4s18_2   2.286   2.311     0.368
   7     clk_pad_7316757/X               clkbuf_4          2.508   2.533     0.221
   8     u_chan.u_gate.u_cell_copy3/GCLK sdlclkp_4         2.909   2.936     0.401
   9     clkbuf_0_..._copy3_gclk/Y       inv_12            3.094   3.122     0.184
   10    clkbuf_3_2_0_..._copy3_gclk/Y   inv_6             3.274   3.295     0.175
   11    clkbuf_4_5__f_..._copy3_gclk/Y  inv_4             3.448   3.459     0.172
   12    clkbuf_leaf_7_..._copy3_gclk/Y  clkinv_16         3.597   3.612     0.146
         register clock pin                                3.600   3.616

The clock check on the same layout (``make check-clocks``):

============== ========== ========== ========== ==========
figure         ss before  ss after   tt after   ff after
============== ========== ========== ========== ==========
insertion      5.056      3.600      1.981      1.324
mean arrival   4.628      3.287      1.805      1.204
skew (free)    0.315      0.330      0.185      0.131
offsets out    5          0          0          0
============== ========== ========== ========== ==========

Insertion is under 4.0 ns with 0.4 ns to spare at ss, near the 3.6 ns aimed
at after the tree. Two of the twelve stages are still delay cells that
balance this cluster to the latest one; the latest cluster itself carries
none. The sign-off's port-skew report gives a mean of 3.314 ns at ss
(``runs/signoff_third.rst``).

What failed on the way
----------------------

* With the clusters' SRAM branches fed from one buffer per side, that buffer
  drove 0.5 pF and the branches came 1.0 ns late. Each branch now has its
  own feed.
* Gated SRAM branches with the gate copy at the arm end were late for the
  delay lines (0.3 ns), and with the copy at the pin late for the power
  memory. A copy at the arm end now serves an SRAM within an eighth of the core
  width of it, and a copy at the pin with a buffer serves the others.
* A scan chain that ended on a capture register put a port register 0.95 ns
  off the mean, which the sign-off's port-skew check failed (run of
  ``--only slack,electrical,clocks,routing,antenna`` on ``1c09f4a``). Chains
  now neither start nor end on one (``2e3ecbc``).
