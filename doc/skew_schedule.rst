Clock skew schedule
===================

The ``clk_smp`` tree clocks the eight SRAM macros and their capture registers
ahead of the other registers of the domain. We call the arrival at a pin
minus the mean arrival of the free registers its offset, so an early pin has
a negative offset. The free registers are the rising-edge ``clk_smp``
registers outside the schedule. Clock gates and macros are not counted as
registers.

``flow/cts.tcl`` builds the schedule at ss_100C_1v60, and
``scripts/check_clocks.tcl`` measures it at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 against the planned values in ``scripts/skew_plan.tcl``. That
file holds the plan, and the table below gives the same numbers.

Scheduled offsets
-----------------

================= =============================================== ========= ========= =========
offset            pins                                            ss (ns)   tt (ns)   ff (ns)
================= =============================================== ========= ========= =========
SRAM clock        ``clk0`` of the four range buffers, both delay  -1.00     -0.58     -0.41
                  lines and the coefficient memory, ``clk0`` and
                  ``clk1`` of the power memory
capture registers ``<wrapper>.read_data*`` of each of the eight   -1.00     -0.58     -0.41
                  wrappers (32 flops, 18 for the coefficients)
================= =============================================== ========= ========= =========

The early macro clock moves 1.0 ns at ss from the paths into the macro to the
paths out of its capture registers. The macro's inputs lose 1.0 ns of their
full cycle, and hold at them becomes 1.0 ns easier. The paths from the
capture registers into the logic gain 1.0 ns of setup and lose as much of
hold margin, which hold repair makes up.

The capture registers take the macro's own branch because the kit's SRAM
model makes ``dout`` unknown 1.0 ns after the rising clock, while timing
analysis sees it change after the falling edge. A capture edge 1.0 ns behind
the macro's would fall into that window in simulation. Note that with both
ends on one branch the half-cycle read path into the capture register keeps
its length. The widening of that path, which the Buea-CRX architecture
gives as the reason for the schedule (section Clocks, resets and crossings),
held only while the macros alone were early.

``flow/cts.tcl`` makes no other register offset. The clock gates leave the
trunk at its entry, and the gates in front of SRAMs are fed straight from
the pin, but their registers are balanced back to the mean with delay cells
and count as free registers. The noise-floor and integrator loops run
through one register each and get no offset.

Planned values at each corner
-----------------------------

An early branch leaves the tree before stages that the free registers pass.
On a range buffer's branch these are the trunk's second repeater and the
three H-tree levels, four ``clkbuf_16`` stages of about 1.9 ns together at
ss, against the branch's own ``clkbuf_16`` and its delay cells. The offset
is therefore a difference of clock buffer delays, and at another corner it
is the ss offset times that corner's delay ratio of the repeaters.

We take the ratios from the kit's Liberty tables. Each repeater drives its
wire on met3 (0.215 fF/um) and the next repeater, and is fed with the slew
that the same stage gives at that corner. Delays are the mean of rise and
fall.

================================== ========== ======== ======== ======== ======= =======
cell                               load (pF)  ss (ps)  tt (ps)  ff (ps)  tt/ss   ff/ss
================================== ========== ======== ======== ======== ======= =======
``clkbuf_16``, 450 um of wire      0.10       364      213      147      0.584   0.405
``clkbuf_16``, 800 um of wire      0.175      476      278      195      0.584   0.411
``clkbuf_16``, 1300 um of wire     0.28       623      367      256      0.589   0.411
``clkdlybuf4s50_2``                0.02       1065     590      393      0.554   0.369
``clkdlybuf4s18_2``                0.02       499      291      194      0.582   0.389
``clkbuf_4``                       0.02       364      204      138      0.559   0.378
================================== ========== ======== ======== ======== ======= =======

The repeaters give 0.58 to 0.59 at tt and 0.41 at ff, so the plan is
-0.58 ns at tt and -0.41 ns at ff. The last three rows are delay cells that
``flow/cts.tcl`` puts on a branch that comes too soon. They scale a
little more than the repeaters, so a branch that carries P ns of them at ss
comes out up to 0.03 P ns earlier than plan at tt and 0.04 P ns at ff. Wire
delay does not scale with the cells, on either side of the difference, so a
branch whose own wires differ from those it skips lands some tens of
picoseconds off the plan. Both stay inside the tolerance below for branches
with up to 1 ns of delay cells.

Measurement
-----------

``make check-clocks`` runs one session per corner on the final database.
The parasitics come from the router's extraction of the routed wires with
the kit's rules, max at ss, nominal at tt and min at ff. The SRAMs have a
typical view only, which serves every corner. The middle arrival of a pin is
taken midway between its early and late arrival, so the derates cancel.

==================================== ============================================== =====================
figure                               definition                                     limit
==================================== ============================================== =====================
insertion                            latest late arrival at any register or macro   at most 4.0 ns
                                     clock pin, derates included
skew                                 spread of the middle arrivals of the free      at most 0.6 ns
                                     registers
offset                               middle arrival at a scheduled pin minus the    within 0.15 ns of the
                                     mean middle arrival of the free registers      plan, at most 2.0 ns
                                                                                    in size
read data hold to the SRAM model     early rising arrival at the macro plus 1.0 ns, at least 0
                                     minus the hold required time at each capture
                                     register's ``D``
==================================== ============================================== =====================

The macro pins and the capture registers are judged one line per pin or per
wrapper, with the worst register of the wrapper. A ``clk_smp`` macro pin that
the plan does not name fails, as does a planned pin or wrapper that the
layout does not have, a register without an arrival, and a session that
stops before its last line. The check exits non-zero on any of them.

Hold buffers
------------

``make check-hold`` runs ``scripts/check_hold_buffers.py`` on the final DEF.
A hold buffer is a cell named ``hold<N>``, the name that hold repair gives
every buffer it inserts, in the clock-tree step and in the ECO round. The
standard-cell area leaves out the macros and the tap, fill and decap cells,
as the floorplan note counts utilization. The hold buffers must take under
2% of it. The number of cells found by name is compared with the number that
the logs of both steps report. More cells by name than by the logs, or none
by name where the logs report some, means that the naming rule no longer
holds, and fails the check.

Hand-off views
--------------

``make views`` writes the block's views into ``build/views``.

============================= ===============================================================
file                          content
============================= ===============================================================
``buea_crx.gds``              copy of the flow's GDS
``buea_crx.lef``              abstract of the final database, each used layer blocked
``buea_crx.v``                final routed netlist, fill cells included
``buea_crx_<corner>.lib``     timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``buea_crx_<corner>.spef``    parasitics of the routed wires, max, nominal and min rules
``func.sdc``, ``shift.sdc``   the two constraint files
============================= ===============================================================

Each model is written in a session with only its corner loaded, since the
fast model otherwise takes the slow clock-to-output. The models are timed
from a copy of ``func.sdc`` without ``set_driving_cell``, made at build time,
because the model would count that driver into every arc. The model leaves
out exceptions with ``-through`` or ``-to``, so the crossing bounds of
``func.sdc`` are missing from it and it can be tighter than the block.
