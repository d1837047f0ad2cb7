Release 2.1: the release run
============================

Release 2.1 is the clock-gated six-lane design on the outline derived at its
RTL freeze (``rtl/`` as at ``2a85def``; floorplan note, section Outline at
release 2.1's RTL freeze). Its record and first sign-off runs are in
``runs/closure_gating.rst``. Once that outline was among the locked limits
of ``buea_crx6lp`` (a die-area goal of 5.872 to 5.905 mm2, one row either
way of 744), the project took the locked files as they stand and dropped
its own die-area goal of at most 5,888,600 um2 from
``signoff/buea_crx6lp.toml`` (``9ccc257``). The bench is no longer among
the locked files, so ``tb/pending`` is the project's own list, and it is
empty.

In a checkout of ``9ccc257``, placed where the locked files are found, on a
copy of the build of the sign-off run of ``d9be0a7`` (final DEF SHA-256
beginning ``ffc41078d0e37dcf``, the recorded layout)::

   env -i PATH=$PATH HOME=<empty folder> TERM=xterm make signoff SIGNOFF_FLAGS=--release THREADS=8

rebuilt nothing and gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2385 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 89 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS buea_crx6lp: 31 passed; not applicable: frozen, rebuilt, levels

Every own check that ``make signoff`` runs passed on the same layout:
``RESETX PASS`` (342 gates), the floorplan check placed (49.5%) and final
(54.3%), the placed and routed proofs and both jobs of the proof against
release 2.0 (``EQUIVALENT``), the scan flush (17 passed), hold buffers
(0.31%, 849 cells), the clock check at ss, tt and ff (insertion 3.900 /
2.144 / 1.423 ns, 0 failed) and the views read back (0 failed at each
corner). The whole target took 47 min 20 s. The final DEF still has the
SHA-256 beginning ``ffc41078d0e37dcf``.

``.ci/run`` then passed in a clean clone of ``9ccc257`` with ``build/``
empty, an empty environment and ``HOME``, in 1824 s, while release 2.2's
record run shared the machine. Its final DEF has the same SHA-256.
