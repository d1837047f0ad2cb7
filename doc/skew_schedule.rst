Clock skew schedule
===================

The ``clk_smp`` tree gives each of the eleven SRAM macros and its capture
registers a branch of its own. We call the arrival at a pin minus the mean
arrival of the free registers its offset, so an early pin has a negative
offset. The free registers are the rising-edge ``clk_smp`` registers outside
the schedule. Clock gates and macros are not counted as registers.

``flow/cts.tcl`` builds the schedule at ss_100C_1v60, and
``scripts/check_clocks.tcl`` measures it at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 against the planned values in ``scripts/skew_plan.tcl``. That
file holds the plan, and the table below gives the same numbers.

Scheduled offsets
-----------------

================= =============================================== ========= ========= =========
offset            pins                                            ss (ns)   tt (ns)   ff (ns)
================= =============================================== ========= ========= =========
every memory      ``clk0`` of the six range buffers, the three     0.00      0.00      0.00
                  delay lines and the coefficient memory,
                  ``clk0`` and ``clk1`` of ``u_exc.u_power``, and
                  their capture registers
================= =============================================== ========= ========= =========

Since release 2.2 every memory is planned at the mean. Releases 2.0 and
2.1 clocked the power memory 1.0 ns early at ss (section Reasons from the
paths). An early branch moves slack from the paths into the macro to the
paths out of its capture registers. The macro's inputs lose the offset
from their full cycle, and hold at them becomes as much easier. The paths
from the capture registers into the logic gain the same setup and lose as
much hold margin, which hold repair makes up.

The capture registers take the macro's own branch because the kit's SRAM
model makes ``dout`` unknown 1.0 ns after the rising clock, while timing
analysis sees it change after the falling edge. A capture edge 1.0 ns behind
the macro's would fall into that window in simulation. With both ends on
one branch the half-cycle read path into the capture register keeps its
length at any offset.

Reasons from the paths
----------------------

The reason for each offset rests on the full-cycle paths on either side of
the branch. ``scripts/sram_paths.tcl`` gives, on the final database with the
flow's extraction at ss, the worst setup slack of the paths into each SRAM's
inputs and out of its capture registers. Both sides of these paths have
their other end on the free registers, so moving a branch by d adds d to one
and takes d from the other. The columns for the other offset are that
arithmetic, not a separate run.

================================ ============== ============== ============== ==============
wrapper                          into the SRAM  out of capture into, other    out, other
                                                               offset         offset
================================ ============== ============== ============== ==============
``u_range.g_buffer[0]``          +2.280         +3.988         +1.280         +4.988
``u_range.g_buffer[1]``          +2.919         +4.338         +1.919         +5.338
``u_range.g_buffer[2]``          +2.034         +3.835         +1.034         +4.835
``u_range.g_buffer[3]``          +3.043         +5.587         +2.043         +6.587
``u_range.g_buffer[4]``          +3.011         +4.407         +2.011         +5.407
``u_range.g_buffer[5]``          +4.601         +4.823         +3.601         +5.823
``u_chan.u_mac.g_line[0]``       +4.729         +6.294         +3.729         +7.294
``u_chan.u_mac.g_line[1]``       +3.649         +6.461         +2.649         +7.461
``u_chan.u_mac.g_line[2]``       +4.682         +5.500         +3.682         +6.500
``u_chan.u_mac.u_coef``          +5.248         +7.103         +4.248         +8.103
``u_exc.u_power``                +6.550         +0.651         +5.550         +1.651
================================ ============== ============== ============== ==============

Slacks in ns, ss_100C_1v60, on the final layout of release 2.4 (section
Schedule as delivered). The other offset is -1.0 ns for every memory. The
ten memories other than the power memory have at least 2.03 ns on both
sides, and still 1.03 ns at -1.0 ns, so none of them needs an offset.

The power memory's capture registers start the noise-floor estimate, whose
compare, clip, subtract and add run in one cycle. On release 2.0's final
layout that path had +0.142 ns at -1.0 ns and would have missed by 0.86 ns
at the mean. On release 2.1's it had +1.550 ns at -1.0 ns, which the
arithmetic above puts at +0.550 ns at the mean, and a trial layout with the
memory at the mean gave +1.114 ns. On the final layout of release 2.2 it
kept +0.948 ns at the mean, and on that of release 2.4 it keeps +0.651 ns,
so the power memory needs no offset either.

Release 2.1 nevertheless kept the offset, because its trial at the mean
missed the tolerance by 7 ps at the memory's capture registers (-0.157 ns at
ss). The 32 registers spread over 0.08 ns and stood earlier than the macro
pins (-0.057 and -0.075 ns), while the tree balanced the branch by its macro
pins alone. A first trial of release 2.2 with that balance read -0.052 ns at
``clk0``, -0.076 ns at ``clk1`` and -0.156 to -0.083 ns at the capture
registers at ss, 6 ps outside for the same reason. The ECO round could not
help there, since its smallest cell (``clkbuf_4``, 0.21 ns) would have taken
the farthest pin past the tolerance the other way. The tree now balances an
SRAM branch by all of its pins (section Setting the branches on the routed
layout), and the power memory is planned at the mean with the others.

``flow/cts.tcl`` makes no register offset. The clock gates are copied to
the clusters they feed, and their registers are balanced with delay cells to
0.08 ns short of the latest cluster (the word roots to 0.20 ns short, since
routing makes them later than the estimate) and count as free registers.
The noise-floor and integrator loops run through one register each and get
no offset.

Planned values at each corner
-----------------------------

Every memory hangs on a feed beside its nearest arm buffer and is padded to
the mean at ss, so its plan is 0 at every corner.

An early branch, as the power memory had until release 2.1, leaves the tree
before stages that the free registers pass. It starts with a copy of its
gate beside the arm end, fed from the trunk, and skips the arm, tap and
sub-tap stages, a cluster root and the tree builder's stages below it. Its
offset is therefore a difference of clock cell delays, and at another corner
it is the ss offset times that corner's delay ratio of the clock cells.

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

The repeaters give 0.58 to 0.59 at tt and 0.41 at ff, so an offset of
-1.0 ns at ss was planned as -0.58 ns at tt and -0.41 ns at ff. The last three
rows are delay cells that ``flow/cts.tcl`` puts on a branch that comes too
soon. They scale a little more than the repeaters, so a branch that carries
P ns of them at ss comes out up to 0.03 P ns earlier than plan at tt and
0.04 P ns at ff. Wire delay does not scale with the cells, on either side of
the difference, so a branch whose own wires differ from those it skips lands
some tens of picoseconds off the plan. Both stay inside the tolerance below
for branches with up to 1 ns of delay cells.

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

Setting the branches on the routed layout
-----------------------------------------

The tree builder gives each SRAM clock pin a leaf of its own, at another
depth than the capture registers of its branch, and on release 2.1's first
layout such pins came 0.2 to 0.3 ns before or after their registers at ss.
``flow/cts.tcl`` therefore drives each SRAM clock pin from a copy of the
driver of the register leaf nearest to it, placed beside that driver and fed
from the same net, so that the pin and its registers sit equally deep below
the branch root with the same inversions. The tree then pads each SRAM
branch to its plan at ss. It measures the branch at the middle of its
earliest and latest pin, the macro pins and capture registers together,
because the clock check holds every pin to the plan. Through release 2.1 it
measured the macro pins alone, which left capture registers that stand
earlier than their macro pins out of the balance (section Reasons from the
paths). Release 2.0's tree aimed 50 ps ahead of the plan, because routing
made a branch later. Since release 2.1 routing leaves the SRAM branches
0.06 ns earlier than the mean of the registers on average, as the storage
word branches grow most, and the tree aims at the plan.

The ECO round (``flow/eco.tcl``) then measures each branch on the routed
wires at ss, as the clock check does but over every eighth free register,
at every macro pin and capture register of the branch. A branch that comes
ahead of its plan, with a pin more than 0.1 ns from it, gets the delay cell
in front of its root that leaves its farthest pin nearest to the plan, if
that gains 20 ps. The round routes and extracts the changed nets again. The
smallest cells add 0.2 ns or more at ss, so a branch up to about 0.13 ns
ahead of its plan may keep its offset.

In the final layout of release 2.4 the tree left the power memory's branch
0.128 ns short of its plan. That is more than the tree's 50 ps tolerance,
but its smallest delay cell (``clkbuf_4``, 0.21 ns) would have overshot the
plan by more than the tolerance. Routing made the branch earlier, and the
ECO round found its pins at -0.243 to -0.109 ns. Its first pass put one
``clkbuf_4`` in front of the branch root, which brought the pins to -0.007
to +0.130 ns. The same pass put one ``clkbuf_4`` in front of
``u_range.g_buffer[5]`` and the delay lines ``u_chan.u_mac.g_line[0]`` and
``g_line[2]``, whose pins came 0.11 to 0.20 ns early, and left the other
seven branches as they were. The second pass found nothing to add.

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

Schedule as delivered
---------------------

Measured by ``make check-clocks`` on the final layout of release 2.4 (final
DEF with the SHA-256 beginning ``afc422abfed6ddff``). Each value is the
middle arrival minus the mean of the free registers, in ns. For the capture
registers it is the register farthest from the plan. The reason of each
plan is in the section Reasons from the paths.

=============================== ======== ====== ======== ====== ======== ====== ========================================
wrapper, pins                   ss plan  ss     tt plan  tt     ff plan  ff     reason
=============================== ======== ====== ======== ====== ======== ====== ========================================
``u_range.g_buffer[0]`` clk0    0.00     -0.081 0.00     -0.023 0.00     -0.018 at the mean: 2.03 ns or more
``u_range.g_buffer[0]`` capture 0.00     -0.133 0.00     -0.053 0.00     -0.037
``u_range.g_buffer[1]`` clk0    0.00     -0.051 0.00     -0.005 0.00     -0.005 at the mean: 2.03 ns or more
``u_range.g_buffer[1]`` capture 0.00     -0.086 0.00     -0.025 0.00     -0.019
``u_range.g_buffer[2]`` clk0    0.00     -0.073 0.00     -0.012 0.00     -0.008 at the mean: 2.03 ns or more
``u_range.g_buffer[2]`` capture 0.00     -0.113 0.00     -0.040 0.00     -0.027
``u_range.g_buffer[3]`` clk0    0.00     -0.093 0.00     -0.026 0.00     -0.018 at the mean: 2.03 ns or more
``u_range.g_buffer[3]`` capture 0.00     -0.128 0.00     -0.046 0.00     -0.031
``u_range.g_buffer[4]`` clk0    0.00     -0.060 0.00     +0.000 0.00     -0.008 at the mean: 2.03 ns or more
``u_range.g_buffer[4]`` capture 0.00     -0.076 0.00     -0.012 0.00     -0.018
``u_range.g_buffer[5]`` clk0    0.00     +0.031 0.00     +0.037 0.00     +0.020 at the mean: 2.03 ns or more
``u_range.g_buffer[5]`` capture 0.00     -0.015 0.00     +0.014 0.00     +0.004
``g_line[0]`` clk0              0.00     +0.045 0.00     -0.000 0.00     -0.014 at the mean: 2.03 ns or more
``g_line[0]`` capture           0.00     +0.044 0.00     -0.005 0.00     -0.017
``g_line[1]`` clk0              0.00     -0.088 0.00     -0.035 0.00     -0.030 at the mean: 2.03 ns or more
``g_line[1]`` capture           0.00     -0.109 0.00     -0.048 0.00     -0.039
``g_line[2]`` clk0              0.00     +0.079 0.00     +0.031 0.00     +0.003 at the mean: 2.03 ns or more
``g_line[2]`` capture           0.00     +0.101 0.00     +0.044 0.00     +0.015
``u_coef`` clk0                 0.00     -0.040 0.00     -0.032 0.00     -0.032 at the mean: 2.03 ns or more
``u_coef`` capture              0.00     -0.026 0.00     -0.023 0.00     -0.024
``u_power`` clk0                0.00     +0.130 0.00     +0.079 0.00     +0.047 at the mean: 0.65 ns or more
``u_power`` clk1                0.00     +0.095 0.00     +0.057 0.00     +0.032
``u_power`` capture             0.00     +0.091 0.00     +0.055 0.00     +0.031
=============================== ======== ====== ======== ====== ======== ====== ========================================

``g_line[i]`` stands for ``u_chan.u_mac.g_line[i].u_line``, ``u_coef`` for
``u_chan.u_mac.u_coef`` and ``u_power`` for ``u_exc.u_power``. Every offset
lies within 0.133 ns of its plan at every corner, against the 0.15 ns
allowed. The one nearest the tolerance is the capture registers of
``u_range.g_buffer[0]`` at ss, and the power memory's ``clk0`` comes next
(+0.130 ns at ss). The insertion is 3.929, 2.158 and 1.435 ns at ss, tt and
ff, and the skew of the free registers 0.459, 0.256 and 0.186 ns. Release
2.2's schedule as delivered is in this note at its commit, release 2.1's,
with the power memory at -1.0 ns, at its own, and those of earlier releases
at theirs.
