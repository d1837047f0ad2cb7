Release 2.1: gating, its clock tree and the first layouts
==========================================================

Release 2.1 gates the clocks of the registers that hold their value for
most cycles: the lanes' staging words, the CIC comb value and comb delays,
the output FIFO words and the sample-side settings. The function is release
2.0's cycle for cycle. We judged the clock tree at placement on trials from
one placed database, then routed three layouts on the first outline. Every
figure here is at ss unless it says otherwise.

Synthesis
---------

========================= ============== ==============
figure                    release 2.0    release 2.1
========================= ============== ==============
cells                     111,251        94,201
cell area                 1.101 mm2      0.972 mm2
clock gates               9              342
``a22o_1`` enable cells   17,231         6,359 (with the per-word
                                         settings gates)
========================= ============== ==============

The RTL is proved equal to release 2.0's register by register with each new
gate taken as its registers' enable (``make equivalence-release``: 19,672
flops paired, both proofs EQUIVALENT). The locked bench passes on it.

First outline
-------------

The plan's estimate of 744 rows (2871.23 x 2050.88 um) placed at 49.6%
utilization (1.211 mm2 of cells over 2.443 mm2), under the floorplan
check's placed window of 50 to 54%. Release 2.0 grew by 7.4% from placement
to its final layout, so we took 740 rows, 2856.00 x 2040.00 um
(5.826 mm2): placed at 51.0%, final at 54.8% to 55.6% on the three layouts
below. The band between the tiers is 641.7 um and the west strip 505 um.
The placed worst setup was -0.690 ns on 744 rows (a lane mixer product, as
in release 2.0) and -0.102 ns on 740 rows.

The first route left one violation: the last band VSS strap on met5 stood
0.9 um from the north tier's VSS strap, because the strap count took whole
pitches and each pitch holds two straps. The count now leaves room for the
second, and the router closes with none.

The tree level of the word gates
--------------------------------

A gate of at most 64 registers is a word gate. It stays a single cell,
beside its registers, and its clock pin is a sink below a plain root, a
word root, that the balance treats as any other branch. Release 2.0's
scripts would have made each a domain, about 455 roots. The trials below
ran from the same placed database on 744 rows. The figures are the flow's
mean branch arrivals before repair; the latest other branch was 3.65 to
3.66 ns in every trial.

========================================== ============ ===================
variant                                    latest word  sub-taps below
                                           branch ns    mid-taps, SW / NW
========================================== ============ ===================
gates drive their flops, roots of 200      4.485        8 / 13 below 4
registers in 300 um with a tree
the tree builder also below each gate      4.016        8 / 13 below 4
word roots drive their gates directly      3.981        8 / 13 below 4
roots of 12 gates in 150 um                3.716        14 below 4 / 16
                                                        below 4
roots of 16 gates in 200 um                3.794        8 / 16 below 4
roots of 12 gates in 200 um                3.713        10 below 4 / 16
                                                        below 4
roots of 10 gates in 200 um                3.703        10 below 4 / 16
                                                        below 4
========================================== ============ ===================

Without a tree below the gate, a word gate drove its 32 flops over about
210 um of bit columns and took 0.9 to 1.4 ns. The word roots then drove up to
43 gates over 300 um, a stage of 0.47 ns. We took roots of 12 gates in
200 um.

Hold
----

The first tree stage stopped with hold repair out of buffers (10,998
endpoints, 2,911 buffers at the 2% limit). Two causes accounted for most of
them.

* Scan shifts between storage words (about 2,700 endpoints): each word has
  its own branch, and the chains were ordered by place alone. The chains
  now keep each word's flops together, which left 4,347 endpoints.
* Shifts between comb delays on one leaf (1,502 endpoints): with no enable
  cell in front of D they have 0.187 ns of hold slack at ff, under the
  repair's 0.2 ns margin. The flow reads long clock wires about 0.12 ns
  slower than the sign-off does, so the margin is now 0.15 ns. That left
  742 endpoints and 641 buffers (0.22%).

Three routed layouts
--------------------

========================== ====================== ====================== ======================
figure                     per-word settings      one settings gate      word gate copies
                           gates
========================== ====================== ====================== ======================
insertion ss               4.399 ns (over)        4.201 ns (over)        3.974 ns
latest register            ``u_cfg.slot_rate``    a staging word         a staging word
skew ss / tt / ff          0.640 ss (over)        0.464 ss               0.481 / 0.256 / 0.178
SRAM offsets at ss         all within 0.133 ns    one capture at 0.172   four gated clk0 pins
                                                                         at 0.170 to 0.205
hold buffers               ``-``                  0.16%                  0.27%
setup / hold, sign-off     +0.234 / +0.116 ns     +0.390 / +0.120 ns     +0.303 / +0.121 ns
power, tt                  204.4 mW               204.7 mW               211.9 mW
final utilization          55.6%                  54.9%                  54.8%
========================== ====================== ====================== ======================

* A slot's settings flops spread to the lane that reads them, so the gate of
  one settings word needed a four-level tree and came 0.4 ns after every
  other register. The settings now share one gate, a domain that the tree
  copies beside each group of its flops, as it does for the lane gates.
* With one gate per storage word, the tree builder put three levels below
  each gate to reach its flops, and the routed word branches came 0.5 ns
  after the flow's estimate. Each word gate now gets a copy beside every
  group of at most 16 of its flops within 100 um, and each copy drives its
  group directly. This adds 1,079 gate copies, and the word roots take up to
  24 gates within 150 um.

Roots and sub-taps per tap
--------------------------

On the layout with the copies, against release 2.0's record layout:

===== ============================== ==============================
tap   release 2.0 roots, sub-taps,   release 2.1 roots, sub-taps,
      mid-taps                       mid-taps (free, word, lane,
                                     comb, other)
===== ============================== ==============================
wsw   47, 8, 0                       74, 16, 4 (4, 32, 21, 16, 1)
wse   35, 7, 0                       31, 4, 0 (2, 8, 14, 0, 7)
wnw   83, 16, 4                      71, 15, 4 (5, 32, 21, 12, 1)
wne   41, 8, 0                       33, 5, 0 (3, 16, 8, 0, 6)
esw   30, 4, 0                       36, 8, 0 (10, 0, 0, 0, 26)
ese   21, 4, 0                       19, 4, 0 (9, 4, 0, 0, 6)
enw   33, 5, 0                       47, 8, 0 (11, 0, 0, 0, 36)
ene   27, 4, 0                       17, 3, 0 (4, 4, 0, 0, 9)
===== ============================== ==============================

The plan kept every tap at or under release 2.0's sub-taps with no new
mid-tap level. This layout misses that rule at three taps. The south-west
tap gets a mid-tap level under 16 sub-taps, because the word roots add 32
roots there. The east taps esw and enw get more sub-taps without any word
roots, because on the narrower outline more of the channelizer's and the
range compression's clusters fall on them. The trials above kept the
south-west tap at eight sub-taps only with larger word roots, and those
made the latest word branch later. Insertion is still within its limit, at
3.974 ns, but over the aim of 3.8 ns.

First full pass
---------------

``make signoff THREADS=8`` in a clean clone of ``44cc768``, with ``build/``
empty and an empty environment, built the layout with the word gate copies
(final DEF equal to the working build's) and took 46 min 17 s to the
sign-off's verdict::

   SIGNOFF FAIL buea_crx6lp (not signed off): 27 passed; failed: rtl, clocks, faults, record; not applicable: frozen, rebuilt, levels

============== ==============================================================
check          result
============== ==============================================================
rtl            error: the reader keeps the staging and FIFO words as a
               memory (``$mem_v2``), since each word of one unpacked array
               is written by the process of its own gate, and the fallback
               reader fails on ``rtl/fft32.sv``
clocks         slew at tt 247 ps against 150 ps at 2,216 of 23,967 flop
               clock pins, behind the word gate copies that drive up to 16
               flops directly
faults         ``upsized_hold_buffers`` no longer fails the hold check: the
               layout has 0.27% of hold buffers, and the upsized ones stay
               under 2%
record         no ``buea_crx6lp`` rows yet
all others     passed: setup +0.303 ns, hold +0.121 ns, power 211.91 mW
               (goal at most 240), DRC, LVS, antenna, IR, grid, bench,
               mutants, coverage, gate-level runs, crossings, equivalence
============== ==============================================================

Because ``signoff run`` failed, ``make signoff`` stopped before its own
checks. Those ran on the working build of the same layout: the clock check
(insertion 3.974 / 2.176 / 1.444 ns, four SRAM pins over their tolerance at
ss), hold buffers 0.27%, the floorplan check at 54.8%, the reset check and
the proof against release 2.0. ``.ci/run`` in a clean clone of ``ce5e69c``
built the same final DEF and passed in 997 s, with the proofs of the placed
and routed netlists (exit 0), the scan flush through all 16 chains (FLUSH
DONE) and the clock item listed. The view check was not run on this
layout.

The bench's mutants pass with a new survivor: the staging word gate's
``lane_enable && write`` stuck at 1. The word at the write pointer is then
written every cycle until its own write, which the bench cannot see unless
the staging memory is full, and the workload never fills it.

Power by cell class, release 2.0's record layout against this one
(``scripts/power_groups.py``; standard cells and the SRAMs' Liberty part,
without the 93.0 mW that the sign-off adds for the macros):

=========== ============ =========== =========== ========= =============
class       cells before cells after mW before   mW after  difference mW
=========== ============ =========== =========== ========= =============
flip-flops  23,967       23,967      86.496      33.618    -52.878
clock gates 258          1,588       2.791       5.334     +2.542
clock tree  2,383        1,778       57.638      32.364    -25.274
other logic 355,483      307,627     28.145      26.870    -1.275
macros      11           11          20.720      20.720    0.000
total                                195.791     118.905   -76.886
=========== ============ =========== =========== ========= =============

The gated groups went from 52.9 mW to 4.4 mW with their gates: staging
words 34.5 to 3.6, comb value 2.1 to 0.1, comb delays 8.3 to 0.3, FIFO
words 4.7 to 0.4, settings 3.2 to 0.0.

Open after these runs
---------------------

* The clock check puts the clk0 pins of four gated SRAM branches 0.170 to
  0.205 ns from their plans at ss (``u_chan.u_mac.g_line[0]`` -0.192,
  ``g_line[1]`` +0.196, ``u_coef`` -0.170, ``u_exc.u_power`` -1.199 and
  -1.205 against -1.00). The capture registers on the same branches are
  within 0.103 ns, and the ECO round reads the pins within 0.09 ns. tt and
  ff pass. The cause has not been found, and the item is in ``tb/pending``.
* Insertion at ss is 3.974 ns, 26 ps inside the limit and 0.17 ns over the
  aim.
* The settings' enable cells stay, since one gate serves all the settings
  words.
* The rtl, clocks, faults and record items of the full pass, each in
  ``tb/pending``.
* Release 2.1's RTL is not frozen and its outline is not derived yet.
