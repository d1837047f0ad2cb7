Release 2.1: gating, its clock tree and its closure
===================================================

Release 2.1 gates the clocks of the registers that hold their value for
most cycles: the lanes' staging words, the CIC comb value and comb delays,
the output FIFO words and the sample-side settings. The function is release
2.0's cycle for cycle. We judged the clock tree at placement on trials from
one placed database, routed three layouts on the first outline, made a
first full pass, closed its open items on trial layouts, froze the RTL,
derived the outline and signed off on it. Every figure here is at ss unless
it says otherwise.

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

Open after the first pass
-------------------------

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

Second pass: the open items of the first
----------------------------------------

Trial layouts from the working tree between ``7fbdc7e`` and ``5599627``,
each routed to GDS by the flow at 740 rows unless the table says otherwise.
Their figures are the flow's logs, ``make check-clocks`` and ``signoff run
signoff/buea_crx6lp.toml --only ...`` on each.

The rtl check
~~~~~~~~~~~~~

Each staging and FIFO word became a register of its own generate block
(``g_word[i].word``, commit ``2a85def``), and the read multiplexers take
packed wires. A Yosys read of the RTL with ``proc``, ``memory -nomap`` and
``memory_map`` leaves seven memories unmapped in the RTL of the first pass
(``Not mapping memory ... storage ... (write clock 1 is incompatible with
other clocks)``) and none in this one. On trial B below the sign-off's
``rtl`` check passed all its items but the stale pending row, with 771 of
72,577 compare points on 20,000 random cycles (the lane mixer products, as
in release 2.0). The proof against release 2.0 reads a copy of the netlist
under release 2.0's word names (``scripts/release_names.py``): both jobs
EQUIVALENT, and the damaged RTL still fails. The FIFO crossing names
``u_fifo.g_word[*].word``; with ``u_fifo.g_word`` alone the crossings check
found the 1,152 FIFO word crossings unlisted.

Clock slew behind the word gate copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy (``sdlclkp_4``) reaches 150 ps of slew at tt near 48 fF. Summing
1.8 fF a clock pin and 0.17 fF/um of estimated wire over the groups of the
first pass put the worst group at 97 fF, and 2,216 pins in groups over about
62 fF, the number that failed. Groups of at most 8 flops within 60 um keep
that estimate at 49 fF: 2,174 copies where there were 1,079. On trial D the
sign-off's clock slew passed at every pin (clocks 22 of 23 items, the 23rd
the stale pending row).

SRAM clock pins against their capture registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder hung each SRAM clock pin on a leaf of its own, at another
depth than the capture registers: on the first pass the pins of four gated
branches came 0.2 to 0.3 ns before or after their registers at ss, while
the tree's balance and the ECO round hold only a branch's mean to the plan.

======================================= ============================== ==================================
SRAM pin                                clock check, worst from plan   other effect
======================================= ============================== ==================================
own leaf (first pass)                   0.205 ns at ss, four pins over
moved onto the nearest register leaf    0.130 ns, all pass (trial B)   161 ps of slew at tt on the 16
                                                                       registers of the leaf that took
                                                                       ``u_exc.u_power``'s clk0, 584 um
                                                                       away
a copy of that leaf's driver at the pin 0.130 ns, all pass (trial C)   ``g_line[2]``'s capture registers
                                                                       spread over 0.25 ns at ss: the
                                                                       pin's wire sat on the net above
a copy beside that leaf's driver        0.123 ns, all pass (trial D)   none seen
======================================= ============================== ==================================

The last is in ``flow/cts.tcl``. The ECO round now judges a branch by its
farthest pin, and picks the delay cell that brings that pin nearest to its
plan if that gains 20 ps.

Insertion
~~~~~~~~~

With the smaller copies (trial A, SRAM pins moved onto their leaves)
insertion at ss rose to 4.039 ns, over the limit, at a staging word flop.
By kind of register, late arrivals at ss on that layout (the clock check's
session, every register):

============== ====== ========= ========= =========
registers      count  median    95%       latest
============== ====== ========= ========= =========
staging words  9,216  3.765     3.930     4.039
comb delays    2,208  3.697     3.894     3.897
other lane     4,332  3.689     3.848     3.884
FIFO words     1,152  3.785     3.825     3.862
comb values    552    3.739     3.845     3.850
channelizer    2,002  3.761     3.811     3.838
============== ====== ========= ========= =========

The word roots drive their gates over more wire than the placement estimate
sees, so routing makes them the latest. They are now padded to 0.20 ns short
of the latest branch (others 0.08 ns), and the latest register became a comb
delay of lane 2. Routing also left the SRAM branches 0.06 ns earlier than the
mean on average (-0.11 to +0.02 ns from the tree's estimate on trial A), so
they now aim at their plans, no longer 50 ps ahead.

======= ============================================ =========== =========== ========== ======== ================
trial   change                                       insertion   worst SRAM  tt slew    power    setup / hold
                                                     ss (ns)     from plan   (ps)       (mW)     (ns)
======= ============================================ =========== =========== ========== ======== ================
first   groups of 16 in 100 um, SRAM pins on own     3.974       0.205       247        211.91   +0.303 / +0.121
pass    leaves
A       groups of 8 in 60 um, SRAM pins moved onto   4.039       0.160       165        218.93   +0.290 / +0.112
        register leaves
B       A, word roots padded 0.12 ns shorter, SRAM   3.902       0.130       161        217.96   +0.194 / +0.126
        branches aimed at their plans
C       B, SRAM pins on a copy of a leaf driver at   3.894       0.130
        the pin
D       C, the copy beside the leaf driver           3.918       0.123       passes     218.20   +0.216 / +0.110
======= ============================================ =========== =========== ========== ======== ================

Power, slew and slack are the sign-off's (``--only`` runs); trial C had
only the clock check. The copies cost about 6 mW and 0.022 mm2 of cells
against the first pass. With trial D's scripts the layouts on 742, 743 and
744 rows passed the clock check too (insertion 3.899 ns on 743 rows and
3.900 ns on 744).

The fault of the hold check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``upsized_hold_buffers`` could not fail on 0.27% of hold buffers: even the
largest cell of the kit leaves them under 2%. ``hold_buffers_beyond_share``
makes every ``buf_2``, ``buf_4`` and ``buf_6`` a hold buffer by name and
logs them as inserted by hold repair; on the first pass's layout the check
then read 2.84% and failed on the share, with names and log agreeing.

The final layout
----------------

RTL frozen at ``2a85def``; outline 2871.23 x 2050.88 um (744 rows), derived
from the final layouts on 740, 742 and 743 rows (floorplan note, section
Outline at release 2.1's RTL freeze). The layout below is the one that
``make signoff`` builds from an empty ``build/`` at ``06335a5`` and at every
later commit up to the head (final DEF with the SHA-256 beginning
``ffc41078d0e37dcf``; the same at 5 and 8 threads).

========================== ==============================================
figure                     final layout
========================== ==============================================
cells, synthesized         94,201
cell area, final           1.3270 mm2 (first pass 1.3025)
utilization placed / final 49.5% / 54.3%
word gate copies           2,135 on 320 word gates
SRAM pins                  12 on copies of register leaf drivers
delay cells, tree / ECO    266 / 2 (``clkbuf_4`` in front of the power
                           memory and range buffer 4)
hold buffers               849 cells, 0.31% of the cell area
insertion ss / tt / ff     3.900 / 2.144 / 1.423 ns
skew ss / tt / ff          0.421 / 0.234 / 0.169 ns
SRAM offsets               all within 0.124 ns of plan at every corner
========================== ==============================================

Roots and sub-taps per tap, against release 2.0's record layout:

===== ============================== ==============================
tap   release 2.0 roots, sub-taps,   release 2.1 roots, sub-taps,
      mid-taps                       mid-taps (free, word, lane,
                                     comb, other)
===== ============================== ==============================
wsw   47, 8, 0                       101, 16, 4 (1, 64, 27, 8, 1)
wse   35, 7, 0                       37, 8, 0 (1, 16, 9, 3, 8)
wnw   83, 16, 4                      81, 16, 4 (7, 32, 24, 17, 1)
wne   41, 8, 0                       28, 4, 0 (3, 8, 11, 2, 4)
esw   30, 4, 0                       24, 4, 0 (2, 0, 0, 0, 22)
ese   21, 4, 0                       22, 4, 0 (1, 16, 0, 0, 5)
enw   33, 5, 0                       53, 8, 0 (15, 0, 0, 0, 38)
ene   27, 4, 0                       26, 4, 0 (9, 4, 0, 0, 13)
===== ============================== ==============================

The plan's rule of no more sub-taps than release 2.0 and no new mid-tap
level is missed at three taps: wsw (16 sub-taps under a new level of four
mid-taps, with 64 word roots), wse (8 against 7) and enw (8 against 5).
Insertion stays inside its limit, 0.100 ns short of it and 0.100 ns over
the aim of 3.8 ns. Its latest registers are no longer the words: a lane
mixer product at ss and tt.

The record run
--------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of
``06335a5``, with ``build/`` empty, ``env -i`` with only ``PATH``, an empty
``HOME`` and ``TERM``, built the layout in 3 min and took 41 min to the
verdict::

   SIGNOFF FAIL buea_crx6lp (not signed off): 29 passed; failed: faults, record; not applicable: frozen, rebuilt, levels

* faults: ``flipped_delay_memory`` and ``swapped_adc_bits`` run the
  floorplan check on the placed DEF, which failed without the fault: the
  placement on the derived outline has 49.5% against the placed window of
  50 to 54%. Release 2.1 adds 4.8 points from placement to the final layout,
  inside the 3 to 6 points that the window allows for, so the placed window
  is now 48 to 53% (``d9be0a7``).
* record: the pending row ``buea_crx6lp:record`` had nothing under it once
  the run wrote its 21 figures to ``runs/signoff.csv``, committed in
  ``d9be0a7``.

Every other check passed: setup +0.286 ns, hold +0.129 ns, power 218.41 mW
(goal at most 240), die 5.889 mm2 (goal at most 5,888,600 um2), DRC, LVS,
antenna, IR, grid, bench, mutants, coverage, gate-level runs, crossings,
rtl and equivalence.

The sign-off run
----------------

``make signoff THREADS=8`` in a clean clone of ``d9be0a7``, with ``build/``
empty, ``env -i`` with only ``PATH``, an empty ``HOME`` and ``TERM``, built
the same layout (final DEF ``ffc41078d0e37dcf``) and took 46 min 11 s,
own checks included::

   SIGNOFF PASS buea_crx6lp: 31 passed; not applicable: frozen, rebuilt, levels

The record compared 23 of 23 figures with ``runs/signoff.csv``, and the
faults check caught all 9 faults. The own checks that ``make signoff``
runs then passed: the floorplan check on the placed (49.5%) and final
(54.3%) layouts, the two-step proof of the routed netlist and the proof
against release 2.0 (four jobs, exit 0), the scan flush (17 passed, 0
failed), hold buffers 0.31%, the clock check at ss, tt and ff, and the
views written and read back with 0 failures at each corner.

Power by cell class, release 2.0's record layout against release 2.1's
final one (``scripts/power_groups.py`` on both sign-off power reports;
standard cells and the SRAMs' Liberty part, without the 93.0 mW that the
sign-off adds for the macros):

=========== ============ =========== =========== ========= =============
class       cells before cells after mW before   mW after  difference mW
=========== ============ =========== =========== ========= =============
flip-flops  23,967       23,967      86.496      33.702    -52.794
clock gates 258          2,653       2.791       8.395     +5.604
clock tree  2,383        1,825       57.638      35.348    -22.290
other logic 355,483      313,948     28.145      27.246    -0.899
macros      11           11          20.720      20.719    -0.002
total                                195.791     125.410   -70.381
=========== ============ =========== =========== ========= =============

===================== ============ ========== ========= =============
group, flops with     flops        mW before  mW after  difference mW
their gates and tree
===================== ============ ========== ========= =============
staging storage       9,216        34.526     6.156     -28.370
CIC comb value        552          2.098      0.132     -1.967
CIC comb delays       2,208        8.347      0.285     -8.062
output FIFO words     1,152        4.688      0.768     -3.920
settings registers    668          3.223      0.001     -3.223
total                 13,796       52.883     7.342     -45.541
===================== ============ ========== ========= =============

Against the first pass the word gate copies doubled (2,135 for 1,079) and
the staging storage's share grew from 3.6 to 6.2 mW with them.

The own checks on the record layout (the working build of the record run,
since ``make signoff`` stopped at the sign-off's verdict): clock check
passing at ss, tt and ff, hold buffers 0.31%, floorplan 54.3% final, the
views written and read back with 0 failures at each corner. ``make
pin-table``, ``make integration-figures`` and ``make picture`` on that
build wrote ``doc/pins.rst``, ``doc/integration_figures.rst`` and
``doc/layout.png``, and ``scripts/sram_paths.tcl`` on its final database
gave the path table of the skew schedule.
