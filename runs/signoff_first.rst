First whole sign-off
====================

``signoff run signoff/buea_crx.toml`` on commit ``775b376`` (four lanes,
layout from ``make gds`` of that commit), 27.5 minutes on this machine.
Verdict: SIGNOFF FAIL, 27 checks passed and three failed.

========== ======= ============================================================
check      verdict lines from the report
========== ======= ============================================================
slack      fail    recovery/shift/ss_100C_1v60: -0.16987 ns, rst_smp_n to
                   g_lane[1].u_lane.u_cic.comb_first/RESET_B; 9 of 2115
                   endpoints miss
drc        fail    rule/npc.2: 12 of 'min. npc spacing ... 0.27um' at
                   (635.34, 645.74), (2253.16, 1111.38), (1070.50, 888.34)
                   and 9 more
record     error   runs/signoff.csv has no row for buea_crx
others     pass    lock, design, bench, coverage, mutants, gatesim, size,
                   equiv, rtl, structure, crossings, placement, macros, grid,
                   routing, antenna, power, ir, lvs, corners, parasitics,
                   clocks, electrical, sdc, constrained, exceptions, goals
========== ======= ============================================================

Figures of the run:

=========================== ==========================================
figure                      value
=========================== ==========================================
setup, func, ss / tt / ff   +0.283 / +1.731 / +2.233 ns
hold, func, ss / tt / ff    +0.407 / +0.177 / +0.088 ns
clock slew at tt            109 ps (at most 150)
port skew clk_smp at ss     0.125 ns (at most 0.5)
static IR drop              7.72 mV VDD, 7.73 mV VSS (0.43%)
power (workload, tt)        195.1 mW
routing                     0 opens, 0 shorts, 0 rule violations
antenna                     0 nets
cell area                   1.075 mm2
die                         4.403 mm2, 1.40:1
back-end block cycles       406 of 512
=========================== ==========================================

Diagnosis and fixes
-------------------

The recovery miss is in ``shift`` only. Test mode takes the reset pins past
their synchronisers straight to the clear pins, and a 9.77 ns bound on the
reset trees was too tight at ss. The tester holds the resets released while
it shifts, so the shift SDC now holds them at 1 by case analysis and keeps
the bound on ``pps_in`` alone.

All twelve npc.2 markers sit where an ``and2_0`` abuts an ``o21ai_0``,
``o21ai_1`` or ``a21boi_0``; their implant layers come closer than 0.27 um.
The placer gets one site of padding on each side of ``and2_0`` before every
legalisation.

The record needs one run with ``--record`` and its ``runs/signoff.csv``
committed.
