Second whole sign-off
=====================

``signoff run signoff/buea_crx.toml --record`` on commit ``90dbb17`` (flow
and layout of ``75bd66f``, built by ``make gds`` with no earlier sign-off
parasitics present), 32.7 minutes. Verdict: **SIGNOFF PASS**, 29 checks
passed, with ``signoff/pending`` holding only the project's own clock-check
row. ``runs/signoff.csv`` was written by this run.

Excerpts of the report:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          ran 236 KLayout rules, no marker
   PASS  lvs          compared 291031 instances, 104992 nets and 120 ports
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   ir drop/VDD pass 0.431 % (at most 2.5), 7.76 mV
   ir drop/VSS pass 0.43206 % (at most 2.5), 7.78 mV
   SIGNOFF PASS buea_crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================== ============================ ===========================
figure                      first run (``775b376``)      this run (``75bd66f``)
=========================== ============================ ===========================
setup, func, ss / tt / ff   +0.283 / +1.731 / +2.233 ns  +0.313 / +1.832 / +2.311 ns
hold, ss / tt / ff          +0.407 / +0.177 / +0.088 ns  +0.544 / +0.277 / +0.160 ns
recovery, shift, ss         -0.170 ns                    no path (resets held)
npc.2 markers               12                           0
IR drop, VDD / VSS          7.72 / 7.73 mV               7.76 / 7.78 mV
power (workload, tt)        195.1 mW                     195.6 mW
cell area                   1.075 mm2                    1.057 mm2
=========================== ============================ ===========================

The project's own checks on the same layout:

* utilization on the final DEF 53.6% (1.057 mm2 over 1.971 mm2), against the
  planned 55%; the check's final window is 52 to 58%;
* hold buffers 2100 cells, 1.25% of cell area (limit 2%);
* scan flush 16 of 16 chains, every flop on a chain;
* equivalence of the routed netlist against the RTL, exit 0;
* clock check at ss fails: insertion 5.056 ns against 4.0 by the router's
  timer, and five scheduled offsets out of their 150 ps window (macro clock
  pins of two range buffers and the power SRAM's port 1 up to 0.245 ns too
  early, capture registers of two range buffers up to 0.173 ns late). This
  stays in ``signoff/pending``. The sign-off's own clock checks (propagated
  tree, slew 109 ps, port skew) pass, and its mean clk_smp arrival at ss is
  4.9 ns by the port-skew report.

Global routing leaves 5 tracks of overflow near the coefficient SRAM's
south-west corner and north of the power SRAM; detailed routing clears them
with no violation.
