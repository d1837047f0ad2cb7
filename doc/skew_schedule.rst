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
power memory      ``clk0`` and ``clk1`` of ``u_exc.u_power`` and   -1.00     -0.58     -0.41
                  its 32 capture registers
other memories    ``clk0`` of the six range buffers, the three     0.00      0.00      0.00
                  delay lines and the coefficient memory, and
                  their capture registers
================= =============================================== ========= ========= =========

The early power memory moves 1.0 ns at ss from the paths into the macro to
the paths out of its capture registers. The macro's inputs lose 1.0 ns of
their full cycle, and hold at them becomes 1.0 ns easier. The paths from the
capture registers into the logic gain 1.0 ns of setup and lose as much of
hold margin, which hold repair makes up.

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
``u_range.g_buffer[0]``          +2.738         +4.557         +1.738         +5.557
``u_range.g_buffer[1]``          +3.156         +4.077         +2.156         +5.077
``u_range.g_buffer[2]``          +2.588         +4.356         +1.588         +5.356
``u_range.g_buffer[3]``          +3.347         +5.870         +2.347         +6.870
``u_range.g_buffer[4]``          +3.422         +4.264         +2.422         +5.264
``u_range.g_buffer[5]``          +3.345         +4.913         +2.345         +5.913
``u_chan.u_mac.g_line[0]``       +4.348         +6.439         +3.348         +7.439
``u_chan.u_mac.g_line[1]``       +4.487         +5.967         +3.487         +6.967
``u_chan.u_mac.g_line[2]``       +4.805         +5.962         +3.805         +6.962
``u_chan.u_mac.u_coef``          +5.377         +7.183         +4.377         +8.183
``u_exc.u_power``                +5.341         +1.550         +6.341         +0.550
================================ ============== ============== ============== ==============

Slacks in ns, ss_100C_1v60, on the final layout of release 2.1 (section
Schedule as delivered). The other offset is -1.0 ns for the memories at the
mean and 0 for the power memory. Every memory at the mean has at least
2.59 ns on both sides, and still 1.59 ns at -1.0 ns, so none of them needs
an offset. The power memory's capture registers start the noise-floor
estimate, whose compare, clip, subtract and add run in one cycle. On release
2.0's final layout that path had +0.142 ns with the offset and would have
missed by 0.86 ns without it. On release 2.1's it has +1.550 ns with the
offset, +0.550 ns at the mean by the arithmetic above, and +1.114 ns on a
trial layout of the same scripts with the power memory planned at the mean.
That trial missed the tolerance by 7 ps at the memory's capture registers
(-0.157 ns at ss, whose 32 registers spread over 0.08 ns while the macro
pins stood at -0.057 and -0.075 ns, and no delay cell brought the farthest
pin nearer). The schedule therefore keeps release 2.0's offset of the power
memory, although release 2.1's paths no longer need it.

``flow/cts.tcl`` makes no other register offset. The clock gates are copied
to the clusters they feed, and their registers are balanced with delay
cells to 0.08 ns short of the latest cluster (the word roots of release 2.1
to 0.20 ns short, since routing makes them later than the estimate) and
count as free registers. The noise-floor and
integrator loops run through one register each and get no offset.

Planned values at each corner
-----------------------------

An early branch leaves the tree before stages that the free registers pass.
The power memory's branch starts with a copy of its gate beside the east
arm end, fed from the trunk, and skips the arm, tap and sub-tap stages, a
cluster root and the tree builder's stages below it. The offset is therefore
a difference of clock cell delays, and at another corner it is the ss offset
times that corner's delay ratio of the clock cells. Every other memory hangs
on a feed beside its nearest arm buffer and is padded to the mean, so its
plan is 0 at every corner.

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

Setting the branches on the routed layout
-----------------------------------------

The tree builder gives each SRAM clock pin a leaf of its own, at another
depth than the capture registers of its branch, and on release 2.1's first
layout such pins came 0.2 to 0.3 ns before or after their registers at ss.
``flow/cts.tcl`` therefore drives each SRAM clock pin from a copy of the
driver of the register leaf nearest to it, placed beside that driver and fed
from the same net, so that the pin and its registers sit equally deep below
the branch root with the same inversions. The tree then pads each early
branch to its plan at ss. Release 2.0's tree aimed 50 ps ahead of the plan,
because routing made a branch later; in release 2.1 routing leaves the SRAM
branches 0.06 ns earlier than the mean of the registers on average, since
the storage word branches grow most, and the tree aims at the plan.

The ECO round (``flow/eco.tcl``) then measures each branch on the routed
wires at ss, as the clock check does but over every eighth free register,
at every macro pin and capture register of the branch. A branch that comes
ahead of its plan, with a pin more than 0.1 ns from it, gets the delay cell
in front of its root that leaves its farthest pin nearest to the plan, if
that gains 20 ps. The round routes and extracts the changed nets again. In
the final layout of release 2.1 it put a ``clkbuf_4`` in front of the
branches of the power memory and of range buffer 4. The smallest cells add
0.2 ns or more at ss, so a branch up to about 0.13 ns ahead of its plan may
keep its offset.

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

Measured by ``make check-clocks`` on the final layout of release 2.1, the
layout of its record run on the outline derived at its RTL freeze (final
DEF with the SHA-256 beginning ``ffc41078d0e37dcf``; record in the gating
record, section The record run). Each value is the middle arrival minus the
mean of the free registers, in ns. For the capture registers it is the
register farthest from the plan. The reason of each offset is in the
section Reasons from the paths.

=============================== ======== ====== ======== ====== ======== ====== ========================================
wrapper, pins                   ss plan  ss     tt plan  tt     ff plan  ff     reason
=============================== ======== ====== ======== ====== ======== ====== ========================================
``u_range.g_buffer[0]`` clk0    0.00     +0.011 0.00     +0.023 0.00     +0.011 at the mean: 2.59 ns or more
``u_range.g_buffer[0]`` capture 0.00     -0.034 0.00     -0.003 0.00     -0.006
``u_range.g_buffer[1]`` clk0    0.00     +0.007 0.00     +0.024 0.00     +0.015 at the mean: 2.59 ns or more
``u_range.g_buffer[1]`` capture 0.00     -0.022 0.00     +0.010 0.00     +0.006
``u_range.g_buffer[2]`` clk0    0.00     -0.010 0.00     +0.013 0.00     +0.006 at the mean: 2.59 ns or more
``u_range.g_buffer[2]`` capture 0.00     -0.060 0.00     -0.016 0.00     -0.013
``u_range.g_buffer[3]`` clk0    0.00     -0.070 0.00     -0.016 0.00     -0.009 at the mean: 2.59 ns or more
``u_range.g_buffer[3]`` capture 0.00     -0.100 0.00     -0.036 0.00     -0.024
``u_range.g_buffer[4]`` clk0    0.00     +0.093 0.00     +0.058 0.00     +0.028 at the mean: 2.59 ns or more
``u_range.g_buffer[4]`` capture 0.00     +0.073 0.00     +0.050 0.00     +0.024
``u_range.g_buffer[5]`` clk0    0.00     -0.088 0.00     -0.026 0.00     -0.024 at the mean: 2.59 ns or more
``u_range.g_buffer[5]`` capture 0.00     -0.124 0.00     -0.048 0.00     -0.039
``g_line[0]`` clk0              0.00     +0.010 0.00     -0.011 0.00     -0.013 at the mean: 2.59 ns or more
``g_line[0]`` capture           0.00     +0.024 0.00     -0.023 0.00     -0.018
``g_line[1]`` clk0              0.00     +0.006 0.00     -0.014 0.00     -0.029 at the mean: 2.59 ns or more
``g_line[1]`` capture           0.00     -0.035 0.00     -0.037 0.00     -0.045
``g_line[2]`` clk0              0.00     -0.058 0.00     -0.046 0.00     -0.047 at the mean: 2.59 ns or more
``g_line[2]`` capture           0.00     -0.070 0.00     -0.052 0.00     -0.050
``u_coef`` clk0                 0.00     -0.012 0.00     -0.019 0.00     -0.025 at the mean: 2.59 ns or more
``u_coef`` capture              0.00     -0.003 0.00     -0.012 0.00     -0.018
``u_power`` clk0                -1.00    -0.882 -0.58    -0.495 -0.41    -0.337 offset kept from release 2.0, not
``u_power`` clk1                -1.00    -0.959 -0.58    -0.543 -0.41    -0.371 needed by the paths of this layout
``u_power`` capture             -1.00    -0.937 -0.58    -0.528 -0.41    -0.359 (section Reasons from the paths)
=============================== ======== ====== ======== ====== ======== ====== ========================================

``g_line[i]`` stands for ``u_chan.u_mac.g_line[i].u_line``, ``u_coef`` for
``u_chan.u_mac.u_coef`` and ``u_power`` for ``u_exc.u_power``. Every offset
lies within 0.124 ns of its plan at every corner, against the 0.15 ns
allowed; the one nearest the tolerance is the capture registers of
``u_range.g_buffer[5]`` at ss. The insertion is 3.900, 2.144 and 1.423 ns at
ss, tt and ff, and the skew of the free registers 0.421, 0.234 and
0.169 ns. Release 2.0's schedule as delivered is in this note at its
commit, and release 1.2's, with every memory at -1.0 ns, at its own.
