Mutant survivors
================

The bench at ``a593224`` left four mutants alive in
``signoff run --only lock,design,bench,mutants,coverage`` (the bench record
lists the five of an earlier draw). Two changed behaviour that no run reached, and two
change nothing that can be seen.

Fix
---

Commit ``4c84769``:

* ``reset_cic`` loads the workload case, sends a pulse and pulls
  ``rst_smp_n`` low for 200 ns just after the second edge of every lane's
  comb sequence for CIC output 40. It then checks that no lane sweeps,
  replays the case from a new first pulse and compares every word with the
  model. With the reset of ``comb_step`` removed by hand it failed with 40
  word errors, in Verilator and in the simulator, while ``reset_smp``
  passed.
* ``tb/clock_gate_check.sv`` is bound into every ``sdlclkp_2`` cell: while
  ``scan_en`` and ``test_mode`` are 0, a gated clock may rise only if the
  gate's enable was high in the low phase before. The main bench keeps to
  the ports, since the design check refuses a bench that reaches inside, so
  the check runs with ``gain`` and ``resweep`` as an extra bench of the same
  top. With a lane gate's test enable tied to 1 by hand, ``gain`` failed
  from the power-up reset on.

Result
------

Whole sign-off of ``8333017`` (``runs/signoff_third.rst``):

========================= ================== ==================
figure                    ``a593224``        ``8333017``
========================= ================== ==================
mutants caught, all       28 of 30           30 of 30
mutants caught, control   18 of 20           18 of 20
bench runs                11                 12
lines, branches covered   98.68%, 98.24%     98.68%, 98.24%
========================= ================== ==================

``comb_step is never reset`` (mutant 1) is caught by ``reset_cic`` and
``test_enable stuck at 1`` (mutant 5) by the extra bench's ``gain`` run. An
extra bench does not count at a release, where mutant 5 would survive; 29
of 30 is still over the 85% bar.

The two survivors, ``turn_active`` stuck at 1 in ``range_compress`` and
``reading`` stuck at 0 in the FFT32's ``issue`` term, act only in states
that nothing reaches from reset. ``tb/README.rst`` (section Known
survivors) gives the argument for each. A probe of all twelve runs, also
from a random start, never reached either state; the probe was not kept.
