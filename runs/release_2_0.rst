Release 2.0: six lanes, signed off
==================================

Release 2.0 is the six-lane design on the outline derived at its RTL freeze
(``rtl/`` as at ``f681b8b``; floorplan note, section Outline at the RTL
freeze). The record run was::

   make signoff SIGNOFF_FLAGS=--record THREADS=8

in a clean clone of ``cc80fa6``, placed where the locked files are found
(so that the lock was compared), with ``build/`` an empty folder, ``env -i`` with only ``PATH``,
an empty ``HOME`` and ``TERM``. It built the design from the RTL to the GDS,
ran the whole sign-off of ``buea_crx6`` and every own check, and took 50 min
12 s for the whole target. The final DEF has the SHA-256 beginning
``8be0f43534a00d3b``, the same as two earlier builds of these scripts,
which differed from them in comments only, at seven and at eight threads.

Sign-off::

   PASS  drc          3 of 3 items passed, 2562 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 84 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS buea_crx6: 30 passed; not applicable: frozen, rebuilt, levels, record

The 21 figures are the ``buea_crx6`` rows of ``runs/signoff.csv``: setup
slack +0.305 ns and hold slack +0.159 ns over both modes and all corners,
288.8 mW, 5.66 m of wire, 111,251 cells synthesized, 1.445 mm2 of standard
cells on a die of 6.062 mm2 (1.400:1), 100,218 timed endpoints. The notes of
the run say what each check left out; among them, the ``rtl`` check proved
71,809 of 72,577 compare points and compared 768 of them (lane mixer
products) over 20,000 random cycles, which the own proof below covers in
full, and the SRAM timing, power and drop rest on the macros' typical view.

Own checks on the same layout, all passed:

================================= ===================================================
check                             result
================================= ===================================================
four-state reset check            ``RESETX PASS``
floorplan and scan, placed        0 failed, utilization 51.6%
floorplan and scan, final         0 failed, utilization 55.4% (window 54 to 56%)
proof, placed netlist to the RTL  equivalent, 43 s
proof, routed to placed netlist   equivalent register by register, 6 s
scan flush                        17 passed: all 23,967 flops on 16 chains
hold buffers                      0.71% of 1.445 mm2 (2,195 cells), limit 2%
clocks at ss, tt, ff              0 failed; insertion 3.822 / 2.094 / 1.399 ns,
                                  skew 0.351 / 0.198 / 0.146 ns, every SRAM offset
                                  within 0.128 ns of its plan
hand-off views read back          netlist and abstract, 0 failed at each corner
================================= ===================================================

``make pin-table``, ``make integration-figures`` and ``make picture`` were
then run on that build and wrote ``doc/pins.rst``,
``doc/integration_figures.rst`` and ``doc/layout.png``;
``scripts/sram_paths.tcl`` on its final database gave the path table of the
skew schedule.

A first whole run
-----------------

A first ``make signoff`` on the same scripts, in the working build, passed
29 checks and failed two::

   ERROR faults       8 of 9 items passed, 169 s
           error swapped_routed_gate: the command fails without the fault: ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for buea_crx6: run once with --record, and commit it

The record had no ``buea_crx6`` rows yet. The fault's clean pass proves the
routed netlist against the placed one, and found registers without a
partner. That build had been copied from a folder whose placed netlist
``4_place.v`` had been written from an earlier placement; in the build
itself it was older than ``4_place.odb`` and was written again, but the
fault's copy of the project took the stale file. Written again from the
placed database, it differed from the stale one, and the proof passed in the
build (in 7 s at one thread) and in the clean record run above.

The release run
---------------

Once the derived outline was among the locked limits of ``buea_crx6`` (a
die-area goal of 6.040 to 6.085 mm2, one row either way), the project took
the locked files as they stand and dropped its own die-area goal from
``signoff/buea_crx6.toml`` (``146902b``). In a checkout of ``146902b``,
placed where the locked files are found, on a copy of the record run's
build (final DEF SHA-256 beginning ``8be0f43534a00d3b``, the recorded one),
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` under ``env -i`` with an
empty ``HOME`` rebuilt nothing and gave::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 55 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS buea_crx6: 31 passed; not applicable: frozen, rebuilt, levels

Every own check that ``make signoff`` runs passed on the same layout
(``RESETX PASS``, both proofs, the scan flush, hold buffers, the clock
check with insertion 3.822 / 2.094 / 1.399 ns, and the views read back).
The whole target took 40 min 10 s. ``.ci/run`` then passed in a clean clone
of ``146902b`` with ``build/`` empty, an empty environment and ``HOME``, in
1037 s, and its final DEF has the same SHA-256.
