Buea-CRX floorplan
==================

Buea-CRX is placed flat on a die of 2910.00 x 2078.10 um (6.047 mm2, 1.400:1).
Ten port-0 SRAMs stand turned in two tiers of five along the north and south
edges, from x = 573 um to the east edge of the core. The logic fills the
band between the tiers and the strip west of them. The power SRAM of the
excision stands alone in the band. The flow scripts are ``flow/floorplan.tcl``,
``flow/pdn.tcl``, ``flow/scan_swap.tcl`` and ``flow/place.tcl``, with the
shared sizes in ``flow/settings.tcl``. They find every macro by its master and
instance path, so the numbers below follow from those sizes and the netlist.

Data flow and placement
-----------------------

The lanes hold two thirds of the logic and have no memories, so they take the
west strip and the west end of the band. The channelizer follows them in the
middle of the band, and its MAC reads a delay line and the coefficients every
cycle. The three delay lines and the coefficient memory therefore take the
second and third slots of the tiers, above and below it. The excision and its
power SRAM come next, and the range FFT, the output FIFO and the ring sit at
the east end, where their pins are.

The range buffers take the remaining slots. Each sees one write per 256
cycles and a read burst per dwell, so they are reached by one shared write
bus and a read multiplexer, and their distance costs little.

Outline and utilization
-----------------------

We define utilization as standard-cell area over the core area left outside
the macros and their 20 um halos, and size the outline for 55% on the final
layout. Tap cells are not counted as cells. ``scripts/check_floorplan.py``
measures this figure on every placed DEF.

================================================ ===========
item                                             area (mm2)
================================================ ===========
cells of the synthesized netlist (110,273)       1.100
after the scan swap (23,963 flops)               1.250
placed, after repair_design (128,973 cells)      1.347
expected on the final layout                     1.41
core (2882.36 x 2050.88 um, 754 rows)            5.911
macros and halos inside the core                 3.310
left for cells                                   2.601
================================================ ===========

The clock tree, timing repair and hold buffers are expected to add about
0.06 mm2, of which hold buffers may take at most 2% of the cell area. The
final layout then needs 2.56 mm2 outside macros and halos, and the outline
above gives 2.601 mm2. The placed design measures 51.8%, and the check holds
a placed design to 47% to 53% and a final one to 52% to 58%.

The die height is 754 rows of 2.72 um plus two margins of 13.6 um. That row
count puts the north tier 0.58 um under the core top, as the SRAM edge rule
below requires, and the width follows from the 1.40:1 outline. Signoff's own
``utilisation_pct`` counts the macros in and reads higher.

Macros
------

Each macro's top edge sits 0.8 um above a multiple of 6.9 um, the offset at
which columns of these SRAMs have routed clean on sky130 (2.5 and 3.6 um
overflowed). Rows snap the core to 2.72 um, so a tier
cannot be flush with the core edge and keep that rule. Each tier is moved
inward to the nearest such edge (1.0 um in the south, 0.58 um in the north),
and its halo keeps that sliver free of rows, so no short row without a tap
is left beside a macro.

===== ======================================= ====== ==================== ====================
slot  instance                                orient x (um)               y (um)
===== ======================================= ====== ==================== ====================
S1    ``u_range.g_buffer[0].u_buffer``        R270   573.06..989.60       14.60..697.70
S2    ``u_chan.u_mac.g_line[0].u_line``       R270   1049.70..1466.24     14.60..697.70
S3    ``u_chan.u_mac.g_line[1].u_line``       R270   1526.34..1942.88     14.60..697.70
S4    ``u_range.g_buffer[1].u_buffer``        R270   2002.98..2419.52     14.60..697.70
S5    ``u_range.g_buffer[2].u_buffer``        R270   2479.62..2896.16     14.60..697.70
N1    ``u_range.g_buffer[3].u_buffer``        MXR90  573.06..989.60       1380.80..2063.90
N2    ``u_chan.u_mac.g_line[2].u_line``       MXR90  1049.70..1466.24     1380.80..2063.90
N3    ``u_chan.u_mac.u_coef``                 MXR90  1526.34..1923.84     1584.12..2063.90
N4    ``u_range.g_buffer[4].u_buffer``        MXR90  2002.98..2419.52     1380.80..2063.90
N5    ``u_range.g_buffer[5].u_buffer``        MXR90  2479.62..2896.16     1380.80..2063.90
band  ``u_exc.u_power``                       R0     2002.98..2482.76     838.40..1235.90
===== ======================================= ====== ==================== ====================

Every macro is the ``u_macro`` instance inside the named wrapper.

* A turned 32 x 512 macro is 416.54 um wide and 683.10 um tall. The band
  between the tiers is 683.10 um tall (643.10 um between the halos).
* The floorplan tries the four turned orientations and keeps the one that
  puts ``csb0`` toward the band and ``din0[0]`` to the west. The port-0 data
  pins of every macro thus face the channel to its west neighbour, or the
  west strip for slot 1. The port-1 tie-offs face the neighbour to the east
  and the die edge.
* The channels are 60.10 um wide, so that a slot and its channel span twelve
  met4 strap pitches. The 32 x 256 macro is 19 um narrower and keeps the wider
  gap on its east side, so the channels of both tiers line up.
* The coefficient memory sits in the north tier because its turned height of
  479.78 um is not a multiple of 6.9 um. Flush in the south tier its top edge
  would break the edge rule.
* The power SRAM uses both ports, so it stands unturned with the port-0 data
  pins facing south, the read data of port 1 facing north and at least 40 um
  of channel on every side. It is aligned with slot 4, east of the
  channelizer.

Halos and channel mouths
------------------------

Rows are cut 20 um around every macro, so no cell, tap or filler is placed in
a halo. The placer fills SRAM channels with logic, and global routing then
overflows where the channels open into the band. Each channel therefore has a
soft placement blockage from the data pin nearest the band to 20 um into the
band. Global placement keeps out of it, while the capture registers still
sit beside the data pins and repair buffers may still use it.

Pins
----

Signal pins are on met2 (north and south) and met3 (east and west).

====== ============================================= ===============================================
edge   ports                                         place
====== ============================================= ===============================================
west   ``clk_smp``                                   middle of the edge (y = 1039.4 um)
west   ``rst_smp_n``, ``adc_*``                      within 150 um of the middle
north  ``pps_in``                                    mouth of the channel between N1 and N2
east   ``clk_fab``, ``rst_fab_n``, ``rng_*``,        facing the band, between the tiers' halos
       ``clk_ring``, ``rst_ring_n``, ``ring_*``
south  ``scan_in[4k..4k+3]``, ``scan_out[4k..4k+3]`` mouth of south channel k (k = 0 to 3)
south  ``scan_en``, ``test_mode``                    mouth of the channel between S1 and S2
====== ============================================= ===============================================

Power grid
----------

The grid has met1 rails, vertical met4 straps and horizontal met5 straps. It
is fed only where its met5 straps end at the west and east die edges, where
the chip's ring meets them, and those ends are the block's supply pins.

================= ====== ========= ================================================
straps            layer  width     place
================= ====== ========= ================================================
rails             met1   0.48      every row
core pairs        met4   1.6       VDD and VSS 4.0 um apart, pitch 39.72 um, one
                                   pair in the middle of every channel
band              met5   3.2       pitch 54.4 um, over the band only
tier rows         met5   8.0       along each stripe row of the turned macros
================= ====== ========= ================================================

A turned macro's met4 supply stripes run east to west, parallel to met5, so a
strap over the macro's interior meets no pin. Each stripe row of a tier (and
the far edge of the 32 x 256 macro) gets a strap of its own that runs across
the die. The stripes of a pair lie only 1.66 um apart, closer than pdngen lets
two straps of different nets stand, so ``flow/pdn.tcl`` draws these straps
and their via4 cuts itself. Each strap is 1.6 um over its stripe and 6.4 um
wider away from its partner, VSS toward the macro edge and VDD inward. The
script fails unless every ``vccd1`` and ``vssd1`` pin has vias of its net.

The drop along a met5 strap fed at both ends is about ``J p R L^2 / 8``. The
placed design draws 124 mW in its cells at ss with default switching
activity, and we allow 180 mW at the typical corner. Spread over 2.6 mm2
(0.039 uA/um2 at 1.8 V), with a pitch of 54.4 um, 0.0285 ohm/sq over 3.2 um
and L = 2910 um, this gives about 20 mV on the band straps. A tier's stripe row carries half of its five macros'
9 mW, 12.5 mA, which drops about 16 mV along an 8 um strap. Both stay under
the 45 mV allowed per rail, and the met4 pairs in the channels join the tier
straps to the band grid as well.

Scan
----

``flow/scan_swap.tcl`` swaps every flop for its scan twin of the same drive
after the floorplan (``dfxtp`` to ``sdfxtp``, ``dfrtp`` to ``sdfrtp``,
``dfstp`` to ``sdfstp``) and ties SCE to ``scan_en``. It stops on a flop type
without a twin. After the first global placement ``flow/place.tcl`` finds each
flop's domain by walking back from its clock pin through buffers and clock
gates to a clock port, orders each domain's flops along a serpentine of 50 um
strips, and cuts the order into chains of equal length.

======== ========== ====== ==========================================
chains   clock      flops  per chain
======== ========== ====== ==========================================
0 to 13  clk_smp    22,922 1637 or 1638
14       clk_fab    68     68
15       clk_ring   973    973
======== ========== ====== ==========================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and starts at its end
nearer ``scan_in[i]``. A chain whose last flop would be the first stage of a
``sync_2ff`` or ``reset_sync`` has that flop moved one place earlier, since
shift would otherwise hand a metastable value to the tester. The capture
registers of the SRAM wrappers are in the chains like every other flop.

Clocking plan
-------------

``clk_smp`` enters at the middle of the west edge. Its tree is a placed trunk
from the pin to the centre of the band, an H-tree over the band and the tiers,
and the tree builder below the taps. The SRAM clock pins are taken off the
tree some stages earlier, so that they are clocked 1.0 ns before the mean
flop arrival at ss (about 0.6 ns at tt and 0.4 ns at ff). That widens the
half-cycle read paths into the capture registers at the macro pins. Every
lane, the channelizer, the excision and the range FFT sit behind their own
``sdlclkp`` gate. ``clk_fab`` and ``clk_ring`` enter on the east edge next to
their ports and serve small domains at the east end. The tree is not built
yet, and the placed timing uses ideal clocks.

Placement
---------

``flow/place.tcl`` runs a routability-driven global placement, stitches the
chains, and places again from there, timing-driven. ``repair_design`` then
fixes slew, capacitance and fanout before detailed placement. The first
placement is not timing-driven because it only serves the chain order, and
timing-driven from scratch it spread the NCO adders of one lane across the
die (5 ns lost on that path). The
script reports the placed timing at ss_100C_1v60 by unit, checks pin access,
and writes the database and DEF before a global route that only measures
congestion.
