Buea-CRX floorplan
==================

Release 2.0 of Buea-CRX, with six lanes, is placed flat on a die of
2913.12 x 2080.80 um (6.062 mm2, 1.400:1), derived at its RTL freeze
(section Outline and utilization). Release 2.1 keeps its slot
order, pins and power grid on a die of 2871.23 x 2050.88 um (5.889 mm2,
1.400:1), derived at its own RTL freeze (section Release 2.1 outline); the
figures of the sections before that one are release 2.0's, with the tiers
from x = 534 um in release 2.1. Release 2.2 adds spare cells on the same
outline (section Release 2.2 spare cells). Ten SRAMs that use port 0 alone
stand turned 90 degrees in two tiers of five along the north and south edges
of the core, from x = 576 um to the east edge of the core. The lanes fill the
strip west of the tiers and the west part of the band between them. The
channelizer, the excision, range compression and the output FIFO follow
along the band to the east. The power memory of the excision, which uses both
ports, stands unturned in the band. The flow scripts are
``flow/floorplan.tcl``, ``flow/pdn.tcl``, ``flow/scan_swap.tcl`` and
``flow/place.tcl``, with the shared sizes and the slot order in
``flow/settings.tcl``. They find every macro by its instance name, so the
numbers below follow from those settings and the netlist.

Data flow and placement
-----------------------

The lanes hold three quarters of the logic and have no memories. Six of them
no longer fit the west strip, so they run on along the band, and the slots
above and below them hold the memories whose distance costs little. Those
are the range buffers. Each sees one write per 256 cycles and one read burst
per dwell, through a shared write bus and a read multiplexer. The
channelizer follows the lanes in the band, and its MAC reads a delay line and
the coefficients every cycle. The three delay lines and the coefficient
memory therefore take the two slots east of the lanes, in both tiers. The
excision and its power memory come next, and the output FIFO and the ring
interface sit at the east end by their pins, beside the last pair of range
buffers.

The lanes' east edge follows from their area. A lane costs 135,500 um2
synthesized, the difference between the six-lane and four-lane netlists of
the first synthesis. Synthesized cells grow by 1.2245 to the placed design
and by another 5% to the final layout (section Outline and utilization), so
six lanes need 1.045 mm2 on the final layout and 1.90 mm2 of core at 55%.
The west strip, from the core edge to the halo of slot 1 (534.66 um wide, the
full core height of 2048.16 um), gives 1.095 mm2. The remaining 0.805 mm2
spreads over the 636.2 um of band between the halos, so the lanes reach
x = 1,813 um. Counted by the cells that carry a lane's name and the logic
that hangs on them (0.714 mm2 of the netlist), they reach x = 1,450 um. The
lanes thus end between the east end of slot 2 and the middle of slot 3, and
slots 1 and 2 hold the range buffers.

Outline and utilization
-----------------------

We define utilization as standard-cell area over the core area left outside
the macros and their 20 um halos, and size the outline for 55% on the final
layout. Tap cells are not counted as cells. ``scripts/check_floorplan.py``
measures this figure on every placed DEF, and ``--stage final`` on the final
one.

The outline was an estimate until the RTL freeze of release 2.0, from the
first six-lane synthesis. The growth from synthesis to placement is that of
the six-lane trial placement (1.100 mm2 synthesized, 1.250 after the scan
swap, 1.347 placed), and the final layout was taken to carry 5% more than its
placement, as in release 1.1.

================================================ ===========
item                                             area (mm2)
================================================ ===========
cells of this netlist (111,251 cells)            1.101
after the scan swap (23,967 flops)               1.251
placed, at the trial's growth of 1.2245          1.348
final layout, 5% more                            1.415
left for cells at 55% (1.415 / 0.55)             2.573
macros and halos inside the core                 3.320
core needed                                      5.893
================================================ ===========

The tiers are 683.10 um deep, a whole multiple of 6.9 um, so the band grows
in steps of 6.9 um and the row count picks the step. With margins of 13.6 um
(5 rows), the estimate took 753 rows: a core 2048.16 um tall, a die
2075.36 um tall and, at 1.400:1, 2905.50 um wide.

Outline at the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.0 is frozen as ``rtl/`` stands at commit ``f681b8b``.
The outline is derived again from final layouts of that netlist, built by
the flow with its final clock tree. ``scripts/derive_outline.py`` counts
their cells as the floorplan check does, measures the macros and halos
inside the core, and gives the utilization that each row count would have
at 1.40:1, each core cut to whole sites. The aim is 55%.

============================= ====== ============ ============= ============
final layout on               rows   cells (mm2)  free (mm2)    utilization
============================= ====== ============ ============= ============
2905.50 x 2075.36 (estimate)  753    1.4493       2.574         56.30%
2920.74 x 2086.24             757    1.4207       2.643         53.74%
2913.12 x 2080.80             755    1.4449       2.609         55.38%
============================= ====== ============ ============= ============

The first layout, on the estimated outline, derived 757 rows. On 757 rows
the same netlist came out with 2% less cell area, since timing repair sized
fewer cells up on that placement, and derived 753. The cell area of the
frozen netlist on its final layout thus moves by about 2% with the
placement, so the outline takes the mean of the final layouts. Over all
three (1.4383 mm2 of cells, 3.3165 mm2 of macros and halos) 755 rows read
55.13%, 754 rows 55.45% and 756 rows 54.80%:

================================================ ===========
item                                             figure
================================================ ===========
rows                                             755
core                                             2885.58 x 2053.60 um
die (margins of 13.6 um)                         2913.12 x 2080.80 um
die area                                         6.062 mm2
aspect                                           1.400:1
free core outside the macros and halos           2.609 mm2
utilization at the mean cell area                55.13%
================================================ ===========

The layout on this outline reads 55.38% (1.4449 mm2 of cells). The die
is under the 7 mm2 limit of the sign-off's goals. ``flow/settings.tcl``
gives the outline, and its area, 6.062 mm2, is release 2.0's die-area goal.

The placed design of the first run measures 1.337 mm2, 51.9%
(``runs/placement_six_lanes.rst``). The check holds a placed design to 50% to
54% and a final one to 54% to 56%, which leaves room for the 5% that the
clock tree, timing repair and hold buffers added in release 1.1. Signoff's own
``utilisation_pct`` counts the macros in and reads higher.

Macros
------

Each macro's top edge sits 0.8 um above a multiple of 6.9 um, the offset at
which columns of these SRAMs have routed clean on sky130 (2.5 and 3.6 um
overflowed). Rows snap the core to 2.72 um, so both tiers cannot be flush
with the core and keep that rule. Each tier is moved inward to the nearest
such edge, 1.00 um in the south and 3.30 um in the north, and its halo keeps
that sliver free of rows. The east slots are flush with the core's east edge.

===== ============================================ ====== ==================== ====================
slot  instance                                     orient x (um)               y (um)
===== ============================================ ====== ==================== ====================
S1    ``u_range.g_buffer[0].u_buffer.u_macro``     R270   576.28..992.82       14.60..697.70
S2    ``u_range.g_buffer[1].u_buffer.u_macro``     R270   1052.92..1469.46     14.60..697.70
S3    ``u_chan.u_mac.g_line[0].u_line.u_macro``    R270   1529.56..1946.10     14.60..697.70
S4    ``u_chan.u_mac.g_line[1].u_line.u_macro``    R270   2006.20..2422.74     14.60..697.70
S5    ``u_range.g_buffer[4].u_buffer.u_macro``     R270   2482.84..2899.38     14.60..697.70
N1    ``u_range.g_buffer[2].u_buffer.u_macro``     MXR90  576.28..992.82       1380.80..2063.90
N2    ``u_range.g_buffer[3].u_buffer.u_macro``     MXR90  1052.92..1469.46     1380.80..2063.90
N3    ``u_chan.u_mac.g_line[2].u_line.u_macro``    MXR90  1529.56..1946.10     1380.80..2063.90
N4    ``u_chan.u_mac.u_coef.u_macro``              MXR90  2006.20..2403.70     1584.12..2063.90
N5    ``u_range.g_buffer[5].u_buffer.u_macro``     MXR90  2482.84..2899.38     1380.80..2063.90
band  ``u_exc.u_power.u_macro``                    R0     2212.90..2692.68     838.40..1235.90
===== ============================================ ====== ==================== ====================

``south_slots``, ``north_slots`` and ``band_slots`` in ``flow/settings.tcl``
give this order, and the floorplan check fails when a slot holds another
instance.

* A turned 32 x 512 macro is 416.54 um wide and 683.10 um tall. The band
  between the tiers is 683.10 um tall (643.10 um between the halos).
* The floorplan tries the four turned orientations and keeps the one that puts
  ``din0[0]`` to the west and ``csb0`` toward the band. The port-0 data, mask
  and address pins of every tier macro thus face the channel to its west
  neighbour, or the west strip for slot 1, and the control pins face the band
  at the west end of the macro's band edge. The port-1 tie-offs face the
  neighbour to the east and the die edge.
* The channels are 60.10 um wide, so that a slot and its channel span twelve
  met4 strap pitches. The coefficient memory is 19 um narrower and keeps the
  wider gap on its east side, so the channels of both tiers line up.
* The coefficient memory sits in the north tier because its turned height of
  479.78 um is not a multiple of 6.9 um. Flush in the south tier its top edge
  would break the edge rule. It leaves a bay of 203 um under it, which the
  channelizer's FFT fills.
* The power memory stands in R0 with its port-0 pins facing south and the
  read data of port 1 facing north. It is centred on the channel between
  slots 4 and 5, which leaves 140.7 um of band south of it, 144.9 um north
  and 206.7 um east to the core edge.

Halos and channels
------------------

Rows are cut 20 um around every macro, so no cell, tap or filler is placed in
a halo. The channels keep 20.1 um of rows between the halos. Each channel
holds a soft placement blockage from the core edge to 20 um into the band,
over the mouth where every route out of it meets. Without it global placement
filled the channels with logic that was reached only around a macro: one
lane's phase adder stood in the channel between N1 and N2, 470 um from its
register west of N1, and missed by 0.63 ns. The capture registers are placed
in the channels before the incremental placement (section Placement), and
repair may still put buffers there.

Pins
----

Signal pins are on met2 (north and south) and met3 (east and west). Each
interface is one contiguous group, and every bus stands in bit order with bit
0 at the south end of a west or east group and at the west end of a south
group, so the chip can route each bus without crossings. Pins of a group are
2 tracks apart (1.36 um on met3, 0.92 um on met2), and groups 10 tracks apart.
``flow/floorplan.tcl`` computes every place from the port lists and the
groups in ``flow/settings.tcl``, and ``scripts/check_floorplan.py`` holds the
placed design to the same order.

====== =============== ========================================================= ==========================================
edge   group           pins, in order from the south or west end                 place
====== =============== ========================================================= ==========================================
west   ADC outputs     ``adc_atten[0..4]``, ``adc_blank``                        ends 10 tracks south of ``clk_smp``
west   sample clock    ``clk_smp``                                               middle of the edge (y = 1040.74 um)
west   ADC inputs      ``rst_smp_n``, ``adc_data[0..13]``, ``adc_ovr``           starts 10 tracks north of ``clk_smp``
east   register ring   ``clk_ring``, ``rst_ring_n``, ``ring_in_data[0..7]``,     next to the range output, on its south
                       ``ring_in_valid``, ``ring_out_data[0..7]``,               (y = 809.5 to 835.4 um)
                       ``ring_out_valid``
east   range output    ``clk_fab``, ``rst_fab_n``, ``rng_data[0..31]``,          centred on the south half of the band
                       ``rng_lane[0..2]``, ``rng_last``, ``rng_valid``,          (y = 842.2 to 895.2 um)
                       ``rng_ready``
north  timing          ``pps_in``                                                middle of the channel between N1 and N2
south  scan            ``scan_en``, ``test_mode``, then ``scan_in[k]``,          centred in the channel between S1 and S2
                       ``scan_out[k]`` for k = 0 to 3
south  scan            ``scan_in[k]``, ``scan_out[k]`` for k = 4 to 7            centred in the channel between S2 and S3
south  scan            ``scan_in[k]``, ``scan_out[k]`` for k = 8 to 11           centred in the channel between S3 and S4
south  scan            ``scan_in[k]``, ``scan_out[k]`` for k = 12 to 15          centred in the channel between S4 and S5
====== =============== ========================================================= ==========================================

The reasons for each place:

* ``clk_smp`` stays at the middle of the west edge, where the clock tree's
  trunks start (section Clock trunk). The two ADC groups lie on either side
  of it, within 30 um, so the gain loop from ``adc_ovr`` to ``adc_atten``
  stays short.
* The ADC budget leaves 3.4 ns inside the block on each side, so the
  registers behind the 21 ADC data pins are placed just inside the west edge,
  level with their pins, before timing-driven placement (``flow/place.tcl``).
* The output FIFO fills the band by the east edge, east of the power
  memory, so the range output group is centred on the south half of the
  band, and the ring group lies next to it on the south. The ring's 20 ns
  budgets leave room for the long wires to the ring interface and the
  settings in the middle of the band.
* Each clock and its reset lead their group, so that they stand apart from
  the other interface's data by the group gap.
* The scan chains are numbered from the west and start at the end nearer
  their ``scan_in`` (section Scan), so each chain's two pins stand side by
  side in the channel of its stretch of the die.

Power grid
----------

The grid has met1 rails, vertical met4 straps and horizontal met5 straps. It
is fed only where its met5 straps end at the west and east die edges, where
the chip's ring meets them, and those ends are the block's supply pins
(17 for each net).

================= ====== ========= ================================================
straps            layer  width     place
================= ====== ========= ================================================
rails             met1   0.48      every row
core pairs        met4   1.6       VDD and VSS 4.0 um apart, pitch 39.72 um, one
                                   pair in the middle of every channel
band              met5   3.2       pitch 54.4 um, over the band only
tier rows         met5   8.0       along each stripe row of the turned macros
================= ====== ========= ================================================

In the kit's LEF each macro's ``vccd1`` and ``vssd1`` pins are a met3 ring and
two met4 stripes along the short edges, VSS outside and VDD 1.66 um inside it.
Turned, these stripes run east to west, parallel to met5, so a met5 strap over
a macro's interior meets no pin. Each stripe row gets a strap of its own that
runs across the die: two rows in each tier, and the far edge of the
coefficient memory, ten straps in all. The stripes of a pair are closer than
pdngen lets two straps of different nets stand, so ``flow/pdn.tcl`` draws
these straps and their via4 cuts itself. Each strap is 1.6 um over its stripe
and 6.4 um wider away from its partner, VSS toward the macro edge and VDD
inward. The same straps cross the met4 pairs of the west strip and the
channels. The unturned power memory joins a macro grid, where the band straps
cross its met4 stripes. ``flow/pdn.tcl`` fails unless every ``vccd1`` and
``vssd1`` pin has vias of its net.

The drop along a met5 strap fed at both ends is about ``J p R L^2 / 8``. We
allow 167 mW of logic at the typical corner, 0.0356 uA/um2 over the
2.609 mm2 outside the macros at 1.8 V. With a pitch of 54.4 um,
0.0285 ohm/sq over 3.2 um and L = 2913.1 um, a band strap drops about 19 mV.
A tier strap carries half the current of its five macros (9 mW each), 12.5 mA,
and that of the west strip beside its tier, 6.7 mA. Along 8 um of met5 fed at
both die edges this drops about 22 mV at x = 1,363 um. Both stay under the
45 mV allowed per rail (2.5% of 1.8 V), and the met4 pairs in the channels
also join the tier straps to the band grid. The sign-off measures the drop
with 93 mW in the 11 macros.

Scan
----

``flow/scan_swap.tcl`` swaps every flop for its scan twin of the same drive
after the floorplan (``dfxtp`` to ``sdfxtp``, ``dfrtp`` to ``sdfrtp``,
``dfstp`` to ``sdfstp``) and ties SCE to ``scan_en``. It stops on a flop type
without a twin. After the first global placement ``flow/place.tcl`` finds each
flop's domain by walking back from its clock pin through buffers and clock
gates to a clock port, orders each domain's flops along a serpentine of 50 um
strips, and cuts the order into chains of equal length. The chains of
release 2.4's layout:

======== ========== ====== ==========================================
chains   clock      flops  per chain
======== ========== ====== ==========================================
0 to 13  clk_smp    22,927 1637 or 1638
14       clk_fab    68     68
15       clk_ring   976    976
======== ========== ====== ==========================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and starts at its end
nearer ``scan_in[i]``. A chain whose last flop would be the first stage of a
``sync_2ff`` or ``reset_sync`` has that flop moved one place earlier, since
shift would otherwise hand a metastable value to the tester. The capture
registers of the SRAM wrappers are in the chains like every other flop, but
never at either end, and a scan port's register must stay within 0.5 ns of
the mean arrival.

Clock trunk
-----------

``clk_smp`` enters at (0, 1038) um. The arm ends of the tree stand at a
quarter and three quarters of the core width on the middle of the band,
(733, 1036) and (2172, 1036) um, and their taps 159 um north and south of it.
The east arm end is 2,160 um from the pin, beyond the 1,300 um that one
``clkbuf_16`` stage served in release 1.1, so its trunk needs a repeater on
the band's centre line. The west arm end is 735 um from the pin. The
farthest clocked cell of the placed design is 1,673 um from the west arm end
(a corner of the west strip) and 1,591 um from the east one. The SRAM clock
pins lie 462 to 692 um from the west arm end (slots 1 and 2) and 259 to 947
um from the east one (slots 3 to 5 and the power memory). The east arm end
stands 33 um west of the power memory, outside its halo. The early SRAM
branches and their offsets are set in the skew schedule note.

Placement
---------

``flow/place.tcl`` runs a routability-driven global placement, then moves
every SRAM capture register to just outside the halo, level with the dout
pin that feeds it, and every ADC port register to just inside the west edge,
level with its pin, and holds them there. It stitches the chains and places
again from there, timing-driven. ``repair_design`` then fixes slew,
capacitance and fanout before detailed placement. The first placement is not
timing-driven because it only serves the chain order, and timing-driven from
scratch it spread the NCO adders of one lane across the die (5 ns lost on
that path). The script reports the placed timing at ss_100C_1v60 by unit,
the centre of each unit's named cells, the longest net from a channelizer
capture register to the MAC with its slack, checks pin access, and writes the
database and DEF before a global route that only measures congestion.

Release 2.1 outline
-------------------

Release 2.1 keeps release 2.0's slot order, pin plan and power grid on a
smaller outline. Its gates remove the enable cells in front of about 13,800
flops, and the netlist synthesizes to 0.972 mm2 against 1.101 mm2. The plan
estimated 744 rows (2871.23 x 2050.88 um), which placed at 49.6%
utilization, under the placed window of 50 to 54%. Release 2.0 grew by 7.4%
from placement to its final layout, so the first outline has 740 rows:

================================ ======================
item                             figure
================================ ======================
rows                             740
die                              2856.00 x 2040.00 um
die area                         5.826 mm2
band between the tiers           641.7 um
tiers from x                     519.24 um
placed utilization               51.0%
final utilization                54.8% (first full pass)
================================ ======================

Outline at release 2.1's RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.1 is frozen as ``rtl/`` stands at commit ``2a85def``,
which gives each staging and FIFO word a register of its own. The outline
is derived again, as release 2.0's was, from final layouts of that netlist
built by the flow with its final clock tree (``scripts/derive_outline.py``,
aim 55% at 1.40:1):

============================= ====== ============ ============= ============
final layout on               rows   cells (mm2)  free (mm2)    utilization
============================= ====== ============ ============= ============
2856.00 x 2040.00 (first)     740    1.3243       2.375         55.75%
2863.62 x 2045.44             742    1.3391       2.409         55.59%
2867.42 x 2048.16             743    1.3483       2.418         55.76%
============================= ====== ============ ============= ============

The layout on 740 rows has the clock tree of the final scripts but for the
SRAM pins, which it moved onto their register leaves; the other two have
the final scripts. The cell area moves by 1.8% with the placement, as
release 2.0's did, and grew with the outline here, so the outline takes
the mean of the three (1.3372 mm2 of cells, 3.3177 mm2 of macros and
halos): 744 rows read 54.87%, 743 rows 55.24% and 745 rows 54.53%.

================================================ ===========
item                                             figure
================================================ ===========
rows                                             744
die                                              2871.23 x 2050.88 um
die area                                         5.889 mm2
aspect ratio                                     1.400:1
band between the tiers                           655.5 um
tiers from x                                     534.42 um
================================================ ===========

This is the plan's estimate. It places at 49.5% and its own final layout
has 1.3270 mm2 of cells, 54.31% of its free area, inside the floorplan
check's final window of 54 to 56%. Release 2.1 thus grows by 4.8 points
from placement, within the 3 to 6 points that the check allows for, and
its placed window is 48 to 53% (release 2.0's was 50 to 54%); with it the mean of four would read 743 rows, and the outline stays
at the three layouts that stood at the freeze. ``signoff/buea_crx6lp.toml``
holds the die to this area by a goal of its own.

Release 2.2 spare cells
-----------------------

Release 2.2 (sign-off name ``buea_crx6sp``) places release 2.1's frozen RTL
(``2a85def``) on release 2.1's outline of 744 rows and adds a fabric of spare
cells, so that a later functional change can be made with spares and metal
alone. Release 2.3 added the ``GAIN.settle`` field to release 2.2's layout
in this way. Release 2.4 holds that field in its RTL and is placed anew on
the same outline with the same fabric and sign-off name, so every spare of
its layout is free.

Cluster
~~~~~~~

The spares stand in clusters of two abutted rows. Every fourth cluster, those
whose number divides by 4, has a third row with a ``sdfrtp_1``, the design's
own scan flop with reset. The tie cell has a free site on either side for the
npc.2 implant rule.

====== ================================================================ ===========
row    cells, from the west                                             width (um)
====== ================================================================ ===========
1      free site, ``conb_1``, free site, ``mux2_2``, ``xor2_1``,        12.88
       ``a21oi_2``
2      ``o21ai_2``, ``nand2_2``, ``nor2_2``, ``buf_4``, ``inv_2``,      13.34
       ``inv_2``
3      ``sdfrtp_1``, every fourth cluster                               11.50
====== ================================================================ ===========

A cluster thus offers nine gates in 68.8 um2 with its tie cell, and a flop
adds 31.3 um2. ``spare_rows`` and ``spare_flop_row`` in ``flow/settings.tcl``
give the mix.

Grid
~~~~

The column pitch is a quarter of the tier slot pitch, 476.64 / 4 = 119.16 um,
phased onto the centre of the first channel between tier macros
(x = 981.01 um). One column thus runs down the middle of every channel. The
channel keeps 20.1 um of rows between the halos and a cluster is at most
13.34 um wide, so it fits there. The grid rows have the same pitch, phased on
the centre of the band between the tiers (y = 1025.45 um). The last grid
column stood 89 um from the east core edge, so one more column runs along
that edge, for 25 columns by 17 rows. A grid point in a macro or its 20 um
halo moves to the nearest side just outside the halo if that is within
30 um (``spare_snap``), and is dropped otherwise. ``flow/place.tcl`` finds
the tiers, channels and band from the macros in the database, so the grid
follows the floorplan.

Each cluster is then legalized onto free sites, that is the rows less the tap
cells, the SRAM capture registers and ADC port registers held at their pins,
and the spares already placed. It searches 40 sites either way of its point
and moves by up to 8 rows. The grid gives 230 clusters with 58 flops,
2,358 cells and 17,642 um2.

The plan counted about 175 clusters (0.013 mm2) over the field between the
channels. The channel columns alone add 44 clusters, six in each 683 um
channel between 512-word macros and four in each of the two north channels
beside the coefficient memory, which is 479.78 um tall. Grids tried on release
2.1's final layout gave these figures for the largest distance from a cell to
its nearest cluster centre:

============================================== ========= ==========================================
grid                                           clusters  largest distance
============================================== ========= ==========================================
row pitch 134 um                               212       94 um, at the core's bottom edge
staggered, row pitch 165 um                    181       105 to 128 um, at core edges and channel ends
square 119.16 um, halo snap, east column       230       90.9 um
============================================== ========= ==========================================

We keep the square grid. Its cell has a half diagonal of 84 um, and the band's
rows next to the north tier stand 68 um above the last grid row, whose next
point falls in the tier, so the largest distance is about 90 um.

Placement and ties
~~~~~~~~~~~~~~~~~~

``flow/place.tcl`` creates the spares after the incremental global placement
and ``repair_design``, just before detailed placement, as FIXED cells (FIRM in
the database), and detailed placement legalizes the logic around them. The
scan stitch has run by then, so it never sees a spare. Every spare gate and
every tie net is dont_touch.

The spare flops are not dont_touch, because the clock tree builder stops on a
dont_touch flop. They belong to no chain. Their ``CLK``, ``D``, ``SCD`` and
``SCE`` are tied to the ``LO`` output of the cluster's ``conb_1`` and
``RESET_B`` to its ``HI``. All spare outputs are open.

===================== ===============================================================
item                  name
===================== ===============================================================
cell                  ``spare_NNN_<cell>``, with ``_2`` on a cell's second copy
low tie net           ``spare_NNN_lo``
high tie net          ``spare_NNN_hi``, in clusters with a flop
===================== ===============================================================

The placement lists each cluster's grid point, and whether it has a flop, in
``build/pnr/reports/spares.rpt``. The ECO round keeps fixed cells fixed.

The project's own checks know a spare by the prefix ``spare_`` of its name
alone (``scripts/spares.py``). Both netlist proofs read copies of the netlist
without the spares, and the copy fails if any other cell or port shares a net
with a spare. It was seen to fail on a netlist with one logic input moved onto
a spare tie net. The scan flush and the floorplan check leave the spare flops
out of their chain counts. The clock check requires every register that no
clock reaches to be a spare (58 spare flops, and 58 failures with the rule
renamed). The four-state reset check and the proof against release 2.0 run
on the RTL and see no spare. The hold check counts hold buffers by the
repair's names and logs, which no spare carries, and takes the spares into
the cell area like any cell. The view check reads the spares like any cell
of the netlist, and needs no rule.

Spare checks
~~~~~~~~~~~~

``scripts/check_floorplan.py`` measures the fabric on every placed and final
DEF. A cluster's centre is the mean of its cells' centres, and a distance runs
in a straight line from a cell's centre to the nearest cluster centre.

================ ================================================================= ====================================
item             rule                                                              final layout of release 2.4
================ ================================================================= ====================================
spare cells      200 to 260 clusters, the exact mix, every cell FIXED, at most     230 clusters, 58 flops, 2,358 cells,
                 1.5% of the standard-cell area                                    17,642 um2, 1.30%
spare regions    largest distance from each unit's cells and from the port         59 to 89 um, by region below
                 registers (scan flops within 20 um of the west or east core
                 edge), at most 95 um
spare channels   at least one cluster for each 119.16 um of a channel's length     6 in each 683 um channel (5 needed),
                                                                                   4 in each beside the coefficient
                                                                                   memory (4 needed)
spare distance   largest distance over every standard cell, at most 95 um          91.0 um (placed 91.5 um)
================ ================================================================= ====================================

The bound leaves 5 um over the 90 um that the grid gives for placement.

=================== ======== ================
region              clusters largest (um)
=================== ======== ================
lanes 0 to 5        36 to 51 83 to 87
channelizer         63       85
excision            25       81
range compression   64       89
output FIFO         12       76
ring                12       81
settings            29       81
ADC front end       15       71
scheduler           9        83
west port registers 15       59
east port registers 4        59
=================== ======== ================

On release 2.4 the spares take 1.44% of the standard-cell area on the placed
layout and 1.30% on the final one. Release 2.4 places at 50.2% and its final
layout reads 55.7% (1.362 mm2 of cells, spares included), against 50.2% and
55.1% for release 2.2 and 49.5% and 54.3% for release 2.1 on the same
outline.

The sign-off's fault ``lanes_without_spares`` removes the clusters west of
x = 500 um from the placed DEF, and the check then fails with
``FAIL spare regions: lane 0 295 um ...`` and a largest distance of 937 um.

Reach of a change
~~~~~~~~~~~~~~~~~

A change of about 20 gates and two flops needs three clusters (27 gates) and
two spare flops. We measured, for every standard cell of the final layout of
release 2.2 (117,763 cells, without taps, fillers, decaps and spares), the
distance from its centre to the centre of its third nearest cluster and of its
second nearest spare flop. The measurement was run once with the cell set and
centres of the floorplan check, and no check repeats it.

=============================== ============ ================ ============
from a cell to                  largest (um) 99th percentile  median (um)
=============================== ============ ================ ============
nearest cluster                 89.6         78.6             47.2
third nearest cluster           298.7        166.6            110.5
second nearest spare flop       517.4        296.0            171.8
=============================== ============ ================ ============

The largest distances are at the ends of the channels by the core's north and
south edges, where the clusters stand in a single line up the channel. Only
117 cells are more than 200 um from their third cluster. Only one cluster in
four has a flop, and half the cells have their second spare flop more than
172 um away.
