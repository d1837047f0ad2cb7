Release 1.0
===========

``signoff run signoff/buea_crx.toml --release`` in the clean checkout of
commit ``8333017``, on the build that ``make signoff`` had just made there
(``runs/signoff_third.rst``), with ``runs/signoff.csv`` as recorded by that
run (commit ``7503968``, the same file). It took 30 minutes. Verdict:
**SIGNOFF PASS** with the release bars, and ``report.json`` gives
``"release": true``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1754 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 58 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_block_cycles=406 synth_cells=85021 die_area_um2=4.3493e+06
     core_area_um2=4.2569e+06 cell_area_um2=1.0611e+06 wire_length_um=4.3305e+06
     power_mw=194.85 period_ns=9.7656 setup_slack_ns=0.21671 hold_slack_ns=0.17632
   SIGNOFF PASS buea_crx: 31 passed; not applicable: frozen, rebuilt, levels

At a release the extra bench does not count, so the mutation check reads 29
of 30 caught (96.7%, bar 85%) and 18 of 20 in control logic (90%, bar 70%).
The mutant it leaves is the lane clock gate's test enable stuck at 1, which
only the extra bench catches. Every figure of the record lies within its 2%
of ``runs/signoff.csv``.

The hand-off views were built and read back by ``make views`` and ``make
check-views`` in the ``make signoff`` run before it. Release 1.0 carries the
open items that the README lists.
