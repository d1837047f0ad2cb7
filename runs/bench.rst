Bench and mutants on the RTL
============================

``signoff run signoff/buea_crx.toml --only lock,design,bench`` at commit
``835a8d2`` (four lanes) passed 16 of 16 items in 16 s of simulation. The
worst block took 406 cycles against 512 (``bench_max_block_cycles``).

====================== ====== =============
run                    s      block_cycles
====================== ====== =============
workload               1.74   406
rate_min               2.06   399
holdoff                1.75   399
resweep                2.19   399
reset_smp              1.78   ``-``
reset_fab              2.06   399
reset_ring             1.08   ``-``
resets_all             0.09   ``-``
pps                    0.30   ``-``
gain                   0.06   ``-``
regmap                 0.19   ``-``
====================== ====== =============

The times are those of the six-lane bench just before the lane count
changed; the four-lane runs together took 14 to 16 s.

``--only mutants`` passed both bars in 230 s. Five mutants survived:

* ``clock_gate.sv``: a lane gate's test enable stuck at 1, which holds the
  gate open and changes only power.
* ``reset_sync.sv``: the ring reset's test-mode bypass stuck, which shows
  only in test mode. The register-map run now accesses the ring in test
  mode.
* ``range_compress.sv:142``: ``turn_active`` stuck at 1.
* ``reg_map.sv:297``: ``handshake_idle`` with the request term stuck.
* ``fft32.sv:34``: the FFT's ``reading`` term stuck at 0 in ``issue``.

The last three need better tests and are open.

From a random start state (Verilator, two seeds and all ones) the data runs
``rate_min``, ``holdoff`` and ``resweep`` failed while the other eight
passed. The cause is open; signoff's gate-level check runs from such
starts.
