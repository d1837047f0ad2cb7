Buea-CRX integration
====================

Buea-CRX goes into the chip as one hard block with 118 signal pins and two
supplies. Its outline, taken from the final layout, heads the Layout figures at
the end. The ADC front end meets it on the west edge, the GPS timing unit on
the north edge, and the host fabric and the register ring on the east edge. The
scan ports are on the south edge. The abstract blocks every layer from li1 to
met5 over the whole block, so the chip routes around it and feeds it at the
ends of its met5 straps on the west and east edges.

These notes give what the chip team needs to place, clock, reset, test and feed
the block. Figures that come from the layout are collected under Layout figures
at the end, and ``make integration-figures`` writes them again from a new
layout. The other figures follow from the specification and the constraints.

Clocks
------

The three clocks are asynchronous to each other, and the block has no generated
clock (Buea-CRX specification, section Clocks and edges).

=============== ====== ========== ================ ============== ===========
clock pin       edge   frequency  comes from       budget outside time inside
=============== ====== ========== ================ ============== ===========
``clk_smp``     west   102.4 MHz  ADC front end    6.35 ns        3.416 ns
``clk_fab``     east   62.5 MHz   host fabric      7.2 ns         8.8 ns
``clk_ring``    east   20 MHz     register ring    20 ns          30 ns
=============== ====== ========== ================ ============== ===========

Each clock pin drives its own tree inside the block, and the table Clock
insertion gives the mean and the latest register arrival after the edge at the
pin for every corner. ``clk_smp`` is by far the deepest, since it clocks eleven
SRAMs and about 22,900 registers from one pin in the middle of the west edge.

Port budgets
~~~~~~~~~~~~

Every port budget is counted from the mean clock arrival at the block's
registers, not from the edge at the pin (Buea-CRX interface, section Ports).
The functional SDC puts each input and output delay on the clock arrival of the
register nearest that mean. The registers on the other side of a port therefore
see their budget only when their own edge comes at the block's mean arrival.

The chip's clock tree must balance these registers to the block's mean arrival
at every corner:

* the ADC front end's port registers to the ``clk_smp`` mean,
* the host fabric's port registers on the range output to the ``clk_fab`` mean,
* the ring neighbours' registers on ``ring_in_*`` and ``ring_out_*`` to the
  ``clk_ring`` mean.

The means are in the table Clock insertion. They change by almost a factor of
three between ss and ff, and they are made almost wholly of clock buffers. A
balance holds at every corner only where the chip's own delay scales as those
buffers do, since wire delay does not scale with the cells, so we recommend that
the chip checks it at ss and ff as well as at tt.

Unbalanced front end
~~~~~~~~~~~~~~~~~~~~

The ADC ports keep 6.35 ns of the 9.765625 ns ``clk_smp`` period outside the
block, which leaves 9.765625 - 6.35 = 3.416 ns inside. With the front end
balanced, both ends of a path see the edge at the mean arrival L, and the block
has its 3.416 ns from its own register's edge. An ADC output must then be at the
pin 3.416 + L after the edge at the pin.

If the front end takes its clock straight from the pin, its edge comes L before
the block's. Its capture edge then asks for the ADC outputs 3.416 ns after the
pin edge, while the block's output registers only see that edge L later:

* outputs (``adc_atten``, ``adc_blank``) keep 3.416 - L inside,
* inputs (``adc_data``, ``adc_ovr``) gain L of setup, and the front end must
  hold its data L longer after its edge.

The table ADC front end clocked from the pin works this out at each corner and
sets the block's own ADC output arrival against both limits, before the 0.293 ns
clock uncertainty of ``func.sdc``. On the layout of release 2.4 the outputs
arrive 5.103 ns after the pin edge at ss and miss the limit from the pin by
1.687 ns, while they meet the balanced limit by 1.886 ns. At tt and ff they meet
both. At the slow corner the ADC port therefore only works with a balanced front
end. The same holds for the host and the ring, whose budgets leave more room but
whose registers see the same shift by their clock's mean.

Resets
------

Each reset is active low, asserts asynchronously, and is released through a
two-stage synchroniser in its own domain. A reset that clears state in another
domain reaches it through that domain's synchroniser (Buea-CRX specification,
section Resets). The minimum lengths cover four periods of the slowest clock
whose synchroniser the reset passes, so every clock must run while a reset is
held.

============== ======== ========================================== ===========================================
reset          minimum  alone it does                              first access after release
============== ======== ========================================== ===========================================
``rst_smp_n``  200 ns   clears all ``clk_smp`` state and both      ADC sample at the third ``clk_smp`` edge;
                        sides of the output FIFO, reloads the      ring writes are rejected until ``STATUS``
                        working settings from the ring map, and    bit 1 is set
                        starts no slot until a new PPS
``rst_fab_n``  64 ns    clears both sides of the output FIFO,      ``rng_valid`` may rise from the third
                        abandons pending and running readouts      ``clk_fab`` edge, once the ``clk_smp`` side
                        without ``rng_last``, counts the bins not  is out of reset too
                        yet in the FIFO in ``BINS_DROPPED``, and
                        loses the words in the FIFO (at most 32)
                        and the word on the port uncounted
``rst_ring_n`` 200 ns   returns the ring map to its defaults and   ring byte at the third ``clk_ring`` edge
                        withdraws a pending request, while the
                        working settings, coefficients and
                        processing go on unchanged
============== ======== ========================================== ===========================================

The table follows the Buea-CRX interface, sections Requests that meet and Reset
lengths, and the register ring and register map, section Settings path.

The design needs no order between the three resets. After ``rst_smp_n`` the ring
side copies every read-write setting to ``clk_smp`` again, and ``STATUS`` bit 1
is set once that is done. If ``rst_ring_n`` is released last, the ring side sees
bit 1 clear in the next status copy and starts the same reload, as the RTL of
the ring map does. At power-up we therefore hold all three resets low for at
least 200 ns with the clocks running, release them in any order, and wait for
``STATUS`` bit 1 before writing settings. After ``rst_ring_n`` alone the ring
map holds its defaults while the working settings keep their values, so we
write the settings again.

``COEF`` has no default (register ring and register map, section Registers).
The taps live in the coefficient SRAM, which no reset clears, so the host must
write all 256 taps after power-up. They survive every later reset.

Scan
----

Buea-CRX has 16 scan chains. Chains 0 to 13 run on ``clk_smp``, chain 14 on
``clk_fab`` and chain 15 on ``clk_ring``, and chain i runs from ``scan_in[i]``
to ``scan_out[i]``. No chain crosses between clocks. The table Scan chains gives
each chain's length as traced in the final netlist.

============= ========================================================================
port          use
============= ========================================================================
``scan_en``   shift enable of every scan flop and test enable of every clock gate,
              0 in operation
``test_mode`` passes each reset pin past its synchroniser to the registers, 0 in
              operation
``scan_in``   chain inputs, sampled only in shift
``scan_out``  chain outputs, which follow the last flop of each chain in operation too
============= ========================================================================

In shift all three clocks run at 25 MHz (40 ns), with ``scan_en`` and
``test_mode`` at 1 and every port given 16 ns outside the block. The tester must
hold the three resets released while it shifts, because a reset pulse clears
the chains. Resets are applied only between shift sequences. The three shift
clocks come from separate tester pins and need no fixed phase. These are the
rules of the shift-mode SDC, ``shift.sdc`` among the views.

The last flop of a chain is never the first stage of a synchroniser, so the
tester never sees a metastable bit (Buea-CRX floorplan, section Scan).

Power
-----

The block has one supply pair, ``VDD`` at 1.8 V and ``VSS``. Its grid has met1
rails, met4 straps and horizontal met5 straps over the whole core, and it is fed
only where the met5 straps end at the west and east die edges (Buea-CRX
floorplan, section Power grid). Each strap end is a pin 2 um deep on met5, and
the tables of Pins give their positions. The chip's ring must meet every strap
end of both rails on both edges, because the IR drop below was measured with all
of them fed.

The table Supply current and IR drop gives the current through each rail for
the workload at tt, and the static drop inside the block against the 2.5%
budget per rail. The chip's grid may use the rest of the budget up to the strap
ends. The macros' share of the power is only what their Liberty states, so the
current and the drop are estimates in that part.

Pins
----

Signal pins are on met3 on the west and east edges and on met2 on the north
and south edges. The abstract LEF holds their exact shapes. Each interface is
one contiguous group, and every bus stands in bit order, bit 0 at the south end
of a west or east group and at the west end of a south group:

* west, from the south: ``adc_atten[0..4]`` and ``adc_blank``, then
  ``clk_smp`` at the middle of the edge, then ``rst_smp_n``,
  ``adc_data[0..13]`` and ``adc_ovr``,
* east, from the south: the ring (``clk_ring``, ``rst_ring_n``,
  ``ring_in_data[0..7]``, ``ring_in_valid``, ``ring_out_data[0..7]``,
  ``ring_out_valid``), then the range output (``clk_fab``, ``rst_fab_n``,
  ``rng_data[0..31]``, ``rng_lane[0..2]``, ``rng_last``, ``rng_valid``,
  ``rng_ready``),
* north: ``pps_in``,
* south, from the west: ``scan_en`` and ``test_mode``, then ``scan_in[k]`` and
  ``scan_out[k]`` side by side for each chain k in order, four chains in each
  of the four channel mouths of the south tier, chains 0 to 3 in the west one.

Pins of a group are 1.36 um apart on met3 and 0.92 um on met2, and groups stand
at least 6.8 um apart on met3 (Buea-CRX floorplan, section Pins).

.. include:: pins.rst

SRAM timing
-----------

The eleven SRAMs have a typical view only (tt, 1.8 V, 25 C), which the block
uses at every corner. The functional SDC doubles the on-chip derate of their own
delays to cover this. The following figures therefore rest on an estimate:

* setup and hold slack of every path into or out of a macro at ss and ff,
* the read-data hold margin of the capture registers against the SRAM model,
* the ``minimum_period`` arcs of the Liberty model, which come from the
  internal paths, those of the macros among them,
* the macros' share of the power, the current and the IR drop.

The port arcs of the Liberty model do not rest on the SRAM view. No port with a
budget has a macro on its worst path at any corner (table Liberty model against
the block).

Views
-----

``make views`` writes the hand-off views from the final database into
``build/views``.

============================= ===============================================================
file                          content
============================= ===============================================================
``buea_crx.gds``              layout
``buea_crx.lef``              abstract, every layer from li1 to met5 blocked over the block
``buea_crx.v``                final routed netlist, fill cells included
``buea_crx_<corner>.lib``     timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``buea_crx_<corner>.spef``    parasitics of the routed wires, max, nominal and min rules
``func.sdc``, ``shift.sdc``   functional and shift-mode constraints
============================= ===============================================================

``make check-views`` reads them back at each corner in two fresh sessions of the
router's timer. The first links the netlist to the kit's views, reads the
corner's SPEF and ``func.sdc``, and times the block. The second links a
one-instance wrapper, written by the first from the netlist's ports, to the
abstract and the corner's Liberty model. The check fails on:

* a netlist port missing from the LEF or the Liberty, or with another direction,
* an input with a budget but no setup or hold arc to its clock, or an output with
  a budget but no clock-to-output arc,
* an instance master with signal pins but no Liberty cell,
* a net with loads that the SPEF leaves without parasitics,
* a session that stops before its last line.

It then times the model in the wrapper with the clocks, drivers and loads of
``func.sdc``, and prints the model's setup and clock-to-output beside the
block's own for every port with a budget. ``make check-views-damaged`` shows the
check failing on a Liberty without the ``adc_ovr`` pin and on a SPEF without the
``adc_ovr`` net.

On the final layout every check passes. On setup the model is optimistic by
about the clock uncertainty of ``func.sdc`` (0.293 ns on ``clk_smp``, 0.48 ns on
``clk_fab``, 1.5 ns on ``clk_ring``), and on clock to output by the 5% late
derate, as the table Liberty model against the block shows. The model carries
neither, so the chip's SDC must apply its own uncertainty and derate to the
block's arcs. The model also leaves out the crossing bounds of ``func.sdc``,
so it can be tighter than the block on those internal paths (Clock skew
schedule, section Hand-off views).

``pps_in`` and the three resets have setup arcs in the model to the clock of
their own synchroniser, but no budget. They are asynchronous, so the chip gives
them no input delay and those arcs stay untimed. ``func.sdc`` bounds their wire
and buffer delay inside the block to one ``clk_smp`` period instead.

Metal-only changes
------------------

Release 2.4 carries 230 clusters of spare gates on a 119.16 um grid, with a
spare scan flop in every fourth, the fabric of release 2.2 (Buea-CRX
floorplan, section Release 2.2 spare cells). Release 2.4 is a new layout,
so all of its spares are free. A later change can be made with these spares
and metal alone, so the base layers, the pins and the outline stay as they
are. The change's own sign-off configuration freezes them.

A spare is found by its name, ``spare_NNN_<cell>``, and its cluster's tie
nets are ``spare_NNN_lo`` and ``spare_NNN_hi``. ``build/pnr/reports/spares.rpt``
lists the grid point of every cluster, and the database gives each spare's
place (``[$block findInst spare_042_nand2_2]`` and its ``getBBox``). A change
of about 20 gates and two flops found its three clusters within 167 um and
its two flops within 296 um for 99% of the cells of release 2.2's layout
(Buea-CRX floorplan, section Reach of a change).

Release 2.3 was such a change on release 2.2's layout (GAIN.settle ECO),
with 17 spare gates and 3 spare flops of eight clusters. It was made as
follows, by the scripts in ``eco/``, which run at its commit ``9e35a5e``:

* Map the change onto the spare mix and name every signal it reads by the
  cell pin that drives it, or by the register input that reads it.
* For each new cell, take the free spare of its type nearest the cells it
  joins. A spare is free while every input is on its cluster's tie net and
  its output drives nothing. dont_touch is lifted for each connection and
  set again.
* Disconnect every used input from the tie net and connect it to its logic
  net.
* A spare flop takes ``CLK``, ``RESET_B`` and ``SCE`` from the register
  beside it in function. A leaf behind a lane, word or comb gate would
  clock it only while that gate opens. It joins a scan chain of its domain
  ahead of the nearest chain flop, in a chain of the domain's shorter
  length.
* Route again only the nets whose pins changed and the held nets with met1
  within 1 um of a used spare pin, in a scratch session from the DEF with
  every other net held as special wiring, and splice their wiring into the
  patched DEF. The held ``clock_top`` trunks keep the rule's extra spacing.
* Mend antennas in metal alone, with repeaters and the router's layer
  jumpers, and check them before the splice. Diode repair adds cells.

The same connection list on the placed database gives the netlist that the
patched RTL is proved against, and the routed netlist is proved against it
by register names. Every own check leaves out only unused spares, so a used
spare is logic to all of them.

Open items
----------

* The Liberty model carries no clock uncertainty and no derate (see Views).
* The SRAM figures listed under SRAM timing are estimates.
* The IR drop was measured with every strap end ideal. A drop with the chip's
  ring, or with one edge fed, has not been run.
* The views were read back only by the router's timer, which wrote them.
* Global routing of the final layout leaves 12 tracks of overflow, in nine
  places at x = 531 to 545 um and y = 1,207 to 1,352 um, by the south-west
  corner of slot N1 where the west strip meets the band, and in two near the
  power memory. Detailed routing clears them.

Layout figures
--------------

.. include:: integration_figures.rst
