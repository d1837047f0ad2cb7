Buea-CRX floorplan
==================

Buea-CRX is placed flat on a die of 2467.58 x 1762.56 um (4.349 mm2, 1.400:1).
Six 32 x 512 SRAMs stand upright in two tiers of three along the north and
south edges of the core, from x = 287 um to the east edge of the core. The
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
measures this figure on every placed DEF, and ``--stage final`` on the final
one.

The outline was first sized for an estimated 1.09 mm2 of final cells. The
final layout of the frozen netlist held 1.057 mm2 (whole sign-off of commit
``75bd66f``), and with the outline fixed at RTL freeze we derive the die from
that figure.

================================================ ===========
item                                             area (mm2)
================================================ ===========
cells on the final layout of ``75bd66f``         1.057
left for cells at 55% (1.057 / 0.55)             1.922
macros and halos inside the core                 2.339
core needed                                      4.261
================================================ ===========

At 1.40:1 with margins of 10.88 um the core height is ``sqrt(4.261 / 1.4)``
= 1745 um, which is 641.5 rows of 2.72 um. We take 640 rows, 1740.80 um, and
a core width of 5317 sites (2445.82 um), so the die is 2467.58 x 1762.56 um,
4.349 mm2 at 1.400:1. Its core is 2445.82 x 1740.80 um (4.258 mm2), which
leaves 1.912 mm2 outside the macros and halos, so 1.057 mm2 reads 55.3%.

The final layout of this outline in release 1.1 (commit ``1c70bbd``)
measures 1.069 mm2 of cells, 55.9%. Its placed design measures 1.016 mm2,
53.2%, and the clock tree, hold buffers and timing repair add about 5% to
it. The ECO of release 1.2 adds 1,309 um2 net, for 1.070 mm2 and 55.99%,
which leaves about 270 um2 under the window's top (ECO note). The check
holds a placed design to 50% to 54% and a final one to 54% to 56%.

The south tier sits 1.18 um above the core bottom and the north tier 5.18 um
under the core top, both inside their halos, as the SRAM edge rule below
requires. Signoff's own ``utilisation_pct`` counts the macros in and reads
higher.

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
S1    ``u_range.g_buffer[0].u_buffer``        MX     286.90..970.00       12.06..428.60
S2    ``u_chan.u_mac.g_line[0].u_line``       MX     1030.10..1713.20     12.06..428.60
S3    ``u_range.g_buffer[1].u_buffer``        MX     1773.30..2456.40     12.06..428.60
N1    ``u_range.g_buffer[2].u_buffer``        R0     286.90..970.00       1329.96..1746.50
N2    ``u_chan.u_mac.g_line[1].u_line``       R0     1030.10..1713.20     1329.96..1746.50
N3    ``u_range.g_buffer[3].u_buffer``        R0     1773.30..2456.40     1329.96..1746.50
band  ``u_chan.u_mac.u_coef``                 R0     1131.76..1611.54     679.70..1077.20
band  ``u_exc.u_power``                       R0     1773.30..2253.08     679.70..1077.20
===== ======================================= ====== ==================== ====================

Every macro is the ``u_macro`` instance inside the named wrapper.

* The band between the tiers is 901.36 um tall (861.36 um between the halos).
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
  about 250 um of band above and below them. The coefficient memory is
  centred under slot 2. The power memory is aligned with the west edge of
  slot 3, which leaves 162 um of band between the two memories and 203 um east
  of the power memory for the east-end logic.

Halos and channel mouths
------------------------

Rows are cut 20 um around every macro, so no cell, tap or filler is placed in
a halo. Every route out of a channel passes its mouth, so each mouth has a
soft placement blockage from the east macro's port-0 control pin nearest the
band to 20 um into the band. Global placement keeps out of it, while repair
buffers may still use it.

Every net between the south and north halves of the band east of the middle
passes the gap between the two band memories, where the channelizer's FFT
also sits. A soft blockage over the middle half of that gap, from 60 um
below to 60 um above the memories, keeps global placement to half of its
rows. Without it global routing overflowed by 21 tracks at the gap's north
end, at the coefficient memory's north-east corner. A blockage with a
density limit is ruled out by the tap cells under it.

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
west   sample clock    ``clk_smp``                                               middle of the edge (y = 881.6 um)
west   ADC inputs      ``rst_smp_n``, ``adc_data[0..13]``, ``adc_ovr``           starts 10 tracks north of ``clk_smp``
east   register ring   ``clk_ring``, ``rst_ring_n``, ``ring_in_data[0..7]``,     next to the range output, on its south
                       ``ring_in_valid``, ``ring_out_data[0..7]``,
                       ``ring_out_valid``
east   range output    ``clk_fab``, ``rst_fab_n``, ``rng_data[0..31]``,          centred on the south half of the band
                       ``rng_lane[0..2]``, ``rng_last``, ``rng_valid``,
                       ``rng_ready``
north  timing          ``pps_in``                                                middle of the mouth between N1 and N2
south  scan, west      ``scan_en``, ``test_mode``, then ``scan_in[k]``,          centred in the mouth between S1 and S2
                       ``scan_out[k]`` for k = 0 to 7
south  scan, east      ``scan_in[k]``, ``scan_out[k]`` for k = 8 to 15           centred in the mouth between S2 and S3
====== =============== ========================================================= ==========================================

The reasons for each place:

* ``clk_smp`` stays at the middle of the west edge, where both trunks of its
  tree start (section Clock tree). The two ADC groups lie on either side of
  it, within 30 um, so the gain loop from ``adc_ovr`` to ``adc_atten`` stays
  short.
* The ADC budget leaves 3.4 ns inside the block on each side, so the
  registers behind the 21 ADC data pins are placed just inside the west edge,
  level with their pins, before timing-driven placement (``flow/place.tcl``).
  Left to the placer, the attenuator registers stood about 630 um east of the
  edge, beside the gain logic.
* The output FIFO and the east end of range compression fill the south half
  of the band next to the east edge, so the range output group is centred on
  that half. The ring interface sits in the south-west of the band, and its
  group lies on the south side of the range output. The ring's 20 ns
  budgets leave room for the long wires to it.
* Each clock and its reset lead their group, so that they stand apart from
  the other interface's data by the group gap.
* The scan chains are numbered from the west and start at the end nearer
  their ``scan_in`` (section Scan), so each chain's two pins stand side by
  side in the mouth of its half of the die.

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
allow 180 mW at the typical corner. Spread over the 1.91 mm2 left for cells
(0.052 uA/um2 at 1.8 V), with a pitch of 54.4 um, 0.0285 ohm/sq over 3.2 um
and L = 2468 um, this gives about 19 mV, under the 45 mV allowed per rail. The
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
registers of the SRAM wrappers are in the chains like every other flop, but
never at either end. Their clock is 1.0 ns early, and a scan port's register
must stay within 0.5 ns of the mean arrival.

Clocking plan
-------------

``clk_smp`` enters at the middle of the west edge. Two ``clkbuf_16`` at the
pin each drive one trunk, in one stage, to the west and the east arm end, a
quarter and three quarters of the core width along the middle of the band.
Each arm end drives a tap at the middle of each half of the band, so four
taps serve four quadrants. A buffer's own delay outweighs that of its wire
at these lengths, so few long stages make the tree short. The trunks, arms
and taps are routed on met3 and met4 with double spacing.

Every clock domain is cut into clusters of at most 320 registers, by
quadrant and then by halving across the longer side. Each cluster gets a
root at its centre on the tap of its quadrant. The root of a gated cluster
is a copy of its domain's ``sdlclkp_4`` clock gate, with the gate's enable
and test enable, so the gate is one stage of the tree and not a stage above
a tree of its own that spans the die. Free registers get a ``clkbuf_16``
root. The tree builder builds below the taps and below every root, and
delay cells in front of the early roots balance the clusters to the latest.
In the final layout the seven gates have 53 copies at cluster roots and
four on SRAM branches, and there are 74 roots.

Each SRAM has an early branch that carries its clock pin and its wrapper's
capture registers together, so the read data and the register that takes it
move with one clock. The capture registers stand at their dout pins (see
Placement). The range buffers get a feed beside the arm end of their side
and a root at their pins. A gated SRAM near an arm end gets a gate copy
there, and one farther away gets a gate copy at the pin with a buffer that
drives the whole way. The tree sets each branch 1.05 ns before the mean
register arrival at ss, and the ECO round sets it to the plan on the routed
wires. The plan and its measurement are in the skew schedule note.

``clk_fab`` and ``clk_ring`` enter on the east edge next to their ports and
get small trees from the tree builder. ``scan_en`` and ``test_mode`` each
get a root buffer, and placement repair buffers their fanout.

Placement
---------

``flow/place.tcl`` runs a routability-driven global placement, then moves
every SRAM capture register to just outside the halo, level with the dout
pin that feeds it, and every ADC port register to just inside the west edge,
level with its pin, and holds them there. It stitches the chains and places
again from there, timing-driven. ``repair_design`` then
fixes slew, capacitance and fanout before detailed placement. The first
placement is not timing-driven because it only serves the chain order, and
timing-driven from scratch it spread the NCO adders of one lane across the
die (5 ns lost on that path). The
script reports the placed timing at ss_100C_1v60 by unit, checks pin access,
and writes the database and DEF before a global route that only measures
congestion.
