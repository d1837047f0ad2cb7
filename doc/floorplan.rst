Buea-CRX floorplan
==================

Buea-CRX is placed flat on a die of 2482.82 x 1773.44 um (4.403 mm2, 1.400:1).
Six 32 x 512 SRAMs stand upright in two tiers of three along the north and
south edges of the core, from x = 302 um to the east edge of the core. The
logic fills the band between the tiers and the strip west of them. The
coefficient and power SRAMs stand in the middle of the band. The flow scripts
are ``flow/floorplan.tcl``, ``flow/pdn.tcl``, ``flow/scan_swap.tcl`` and
``flow/place.tcl``, with the shared sizes in ``flow/settings.tcl``. They find
every macro by its master and instance path, so the numbers below follow from
those sizes and the netlist.

Data flow and placement
-----------------------

The lanes hold most of the logic and have no memories, so they take the west
strip and the west end of the band, next to the ADC pins. The channelizer
follows them in the middle of the band, and its MAC reads a delay line and the
coefficients every cycle. The two delay lines therefore take the middle slots
of both tiers, and the coefficient memory stands in the band under them. The
excision and its power SRAM come next, east of the coefficient memory, and the
range FFT, the output FIFO and the ring sit at the east end, where their pins
are.

The range buffers take the outer slots. Each sees one write per 256 cycles and
a read burst per dwell, so they are reached by one shared write bus and a read
multiplexer, and their distance costs little.

With four lanes the turned macros of the earlier plan no longer fit. Two tiers
of 683 um turned macros would leave a band too short for the power SRAM and
its channels, so every macro now stands upright.

Outline and utilization
-----------------------

We define utilization as standard-cell area over the core area left outside
the macros and their 20 um halos, and size the outline for 55% on the final
layout. Tap cells are not counted as cells. ``scripts/check_floorplan.py``
measures this figure on every placed DEF.

================================================ ===========
item                                             area (mm2)
================================================ ===========
cells of the synthesized netlist (85,021)        0.829
after the scan swap (17,873 flops)               0.941
placed, after repair_design (98,811 cells)       1.013
expected on the final layout                     1.09
core (2460.54 x 1751.68 um, 644 rows)            4.310
macros and halos inside the core                 2.339
left for cells                                   1.971
================================================ ===========

The clock tree, hold buffers and timing repair are expected to add about 8% to
the placed cell area. The final layout then measures about 55.5%, and the
placed design measures 51.4%. The check holds a placed design to 47% to 53%
and a final one to 52% to 58%.

The die height is 644 rows of 2.72 um plus two margins of 10.88 um, and the
width follows from the 1.40:1 outline. With these margins the south tier sits
1.18 um above the core bottom and the north tier 2.26 um under the core top,
both inside their halos, as the SRAM edge rule below requires. Signoff's own
``utilisation_pct`` counts the macros in and reads higher.

Macros
------

Each macro's top edge sits 0.8 um above a multiple of 6.9 um, the offset at
which columns of these SRAMs have routed clean on sky130 (2.5 and 3.6 um
overflowed). Rows snap the core to 2.72 um, so a tier cannot be flush with the
core edge and keep that rule. Each tier is moved inward to the nearest such
edge, and its halo keeps that sliver free of rows, so no short row without a
tap is left beside a macro.

===== ======================================= ====== ==================== ====================
slot  instance                                orient x (um)               y (um)
===== ======================================= ====== ==================== ====================
S1    ``u_range.g_buffer[0].u_buffer``        MX     302.08..985.18       12.06..428.60
S2    ``u_chan.u_mac.g_line[0].u_line``       MX     1045.28..1728.38     12.06..428.60
S3    ``u_range.g_buffer[1].u_buffer``        MX     1788.48..2471.58     12.06..428.60
N1    ``u_range.g_buffer[2].u_buffer``        R0     302.08..985.18       1343.76..1760.30
N2    ``u_chan.u_mac.g_line[1].u_line``       R0     1045.28..1728.38     1343.76..1760.30
N3    ``u_range.g_buffer[3].u_buffer``        R0     1788.48..2471.58     1343.76..1760.30
band  ``u_chan.u_mac.u_coef``                 R0     1146.94..1626.72     686.60..1084.10
band  ``u_exc.u_power``                       R0     1788.48..2268.26     686.60..1084.10
===== ======================================= ====== ==================== ====================

Every macro is the ``u_macro`` instance inside the named wrapper.

* The band between the tiers is 915.16 um tall (875.16 um between the halos).
* The port-0 data, mask and low address pins of both masters are on the edge
  that is south in R0. The north tier stands in R0 and the south tier in MX,
  so those pins face the band. The port-0 control pins are on the west edge
  near the data edge, so they face the channel to the west neighbour close to
  its mouth. The floorplan tries the four upright orientations and keeps the
  one that meets both.
* The port-1 pins of the tiers are tied off. They face the die edge and the
  channel to the east neighbour.
* The channels are 60.1 um wide, which leaves 20.1 um of rows between the
  halos.
* Both band memories stand in R0 at the vertical middle of the band, with
  about 258 um of band above and below them. The coefficient memory is
  centred under slot 2. The power memory is aligned with the west edge of
  slot 3, which leaves 160 um of band between the two memories and 203 um east
  of the power memory for the east-end logic.

Halos and channel mouths
------------------------

Rows are cut 20 um around every macro, so no cell, tap or filler is placed in
a halo. Every route out of a channel passes its mouth, so each mouth has a
soft placement blockage from the east macro's port-0 control pin nearest the
band to 20 um into the band. Global placement keeps out of it, while repair
buffers may still use it.

Pins
----

Signal pins are on met2 (north and south) and met3 (east and west).

====== ============================================= ===============================================
edge   ports                                         place
====== ============================================= ===============================================
west   ``clk_smp``                                   middle of the edge (y = 886.7 um)
west   ``rst_smp_n``, ``adc_*``                      within 150 um of the middle
north  ``pps_in``                                    mouth of the channel between N1 and N2
east   ``clk_fab``, ``rst_fab_n``, ``rng_*``,        facing the band, between the tiers' halos
       ``clk_ring``, ``rst_ring_n``, ``ring_*``
south  ``scan_in[0..7]``, ``scan_out[0..7]``,        mouth of the channel between S1 and S2
       ``scan_en``, ``test_mode``
south  ``scan_in[8..15]``, ``scan_out[8..15]``       mouth of the channel between S2 and S3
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
core pairs        met4   1.6       VDD and VSS 4.0 um apart, pitch 37.16 um, one
                                   pair in the middle of every channel
core              met5   3.2       pitch 54.4 um, over the whole core
================= ====== ========= ================================================

In the kit's LEF each macro's ``vccd1`` and ``vssd1`` pins are a met3 ring and
two met4 stripes along the west and east edges, which run north to south in
R0 and MX. The met5 straps therefore cross the macros and meet those stripes,
and the macro grid places the via4 cuts, about 15 per pin. The met4 pitch
divides the slot pitch of 743.2 um twenty times, so one pair lies in the
middle of every channel. ``flow/pdn.tcl`` fails unless every ``vccd1`` and
``vssd1`` pin has vias of its net.

The drop along a met5 strap fed at both ends is about ``J p R L^2 / 8``. We
allow 180 mW at the typical corner. Spread over the 1.97 mm2 left for cells
(0.051 uA/um2 at 1.8 V), with a pitch of 54.4 um, 0.0285 ohm/sq over 3.2 um
and L = 2483 um, this gives about 19 mV, under the 45 mV allowed per rail. The
straps over a tier also carry its three macros, a few milliamperes shared by
seven or eight straps, which adds little.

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
0 to 13  clk_smp    17,034 1216 or 1217
14       clk_fab    68     68
15       clk_ring   771    771
======== ========== ====== ==========================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and starts at its end
nearer ``scan_in[i]``. A chain whose last flop would be the first stage of a
``sync_2ff`` or ``reset_sync`` has that flop moved one place earlier, since
shift would otherwise hand a metastable value to the tester. The capture
registers of the SRAM wrappers are in the chains like every other flop.

Clocking plan
-------------

``clk_smp`` enters at the middle of the west edge. ``flow/cts.tcl`` builds a
placed trunk of ``clkbuf_16`` stages from the pin to the centre of the band,
a three-level H-tree over the band and the tiers, and runs the tree builder
below the taps. Each SRAM has an early branch that carries its clock pin and
its wrapper's capture registers together, so the read data and the register
that takes it move with one clock. The branches of the range buffers leave
the trunk at its entry, and those of the channelizer and excision memories
leave at their clock gate's output. Delay cells in front of the branch
drivers set each early branch 1.0 ns before the mean register arrival at ss,
which scales to about 0.58 ns at tt and 0.41 ns at ff. The plan and its
measurement are in the skew schedule note.

The offset moves 1.0 ns from the paths into the SRAM inputs to the paths
after the capture registers, which start early. The half-cycle read path
itself is unchanged, since the macro and its capture registers share the
branch.

Every lane, the channelizer, the excision and the range FFT sit behind their
own ``sdlclkp`` gate. ``clk_fab`` and ``clk_ring`` enter on the east edge
next to their ports and get small trees from the tree builder. ``scan_en``
and ``test_mode`` each get a root buffer, and placement repair buffers their
fanout.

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
