Release 2.2: spare cells and the power memory at the mean
=========================================================

Release 2.2 is release 2.1's frozen RTL (``2a85def``) on release 2.1's
outline (744 rows, 2871.23 x 2050.88 um) with a fabric of spare cells for
metal-only changes. The fabric, its grid and its checks are described in the
floorplan note, section Spare fabric, and their use in the integration
notes. Every run below was made with ``THREADS=8``.

First layout
------------

The first layout (``3109dc5``, scripts as committed there, working build)
placed 230 clusters with 58 flops (17,642 um2) after ``repair_design`` and
legalized the logic around them. The grid showed in the picture as expected,
with one column down the middle of every channel.

================================ ===================== =====================
figure                           release 2.1 (final)   release 2.2, first
================================ ===================== =====================
placed utilization               49.5%                 50.2%
placed WNS, ideal clocks, ss     -0.048 ns             -0.073 ns
final utilization                54.3%                 55.1%
largest distance to a cluster    ``-``                 91.6 um
setup / hold, sign-off           +0.286 / +0.129 ns    +0.177 / +0.118 ns
power on the workload, tt        218.41 mW             218.61 mW
IR drop                          0.90%                 0.90%
clk_smp insertion at ss          3.900 ns              3.896 ns
power memory clk0 at ss          -0.882 (plan -1.00)   -0.852 (plan -1.00)
================================ ===================== =====================

``signoff run signoff/buea_crx6sp.toml --only`` every check but the bench,
mutants, DRC, LVS, faults and record passed 20 checks and failed only
``goals``, whose locked bench figure the run had not measured. The spares
cost 0.8 points of utilization and nothing in timing or power that the
sign-off reports. The first floorplan check had a bound of one cluster per
grid row in every channel, which failed the two north channels beside the
coefficient memory (4 clusters); that memory is 479.78 um tall, not 683.1,
so the bound became one cluster for each 119.16 um of a channel's length.
The largest distance, 91.6 um, is at the band's top row under the north
tier, 68 um above the last grid row, and the bound was set to 95 um.

The power memory at the mean
----------------------------

With the plan of the power memory set to the mean and the tree as release
2.1 built it, a trial on the first layout repeated release 2.1's miss::

   PASS  ss_100C_1v60  u_exc.u_power clk0          -0.052 ns  plan +0.000
   PASS  ss_100C_1v60  u_exc.u_power clk1          -0.076 ns  plan +0.000
   FAIL  ss_100C_1v60  u_exc.u_power capture (32)  -0.156 to -0.083 ns  plan +0.000, worst -0.156 from plan

The tree step balanced each SRAM branch by the mean of its macro pins, and
the branch's 32 capture registers stood up to 0.10 ns earlier than those
pins. The routed ECO round could not mend it, since its smallest delay cell
(``clkbuf_4``, about 0.21 ns) would have taken the macro pins past the
tolerance on the other side. The tree step now balances an SRAM branch by
the middle of its earliest and latest pin, macro pins and capture registers
together (``a7a8ace``). On the next layout the step left the power branch
0.049 ns short, routing made it about 0.06 ns earlier, and the ECO round put
one ``clkbuf_4`` in front of its root::

   PASS  ss_100C_1v60  u_exc.u_power clk0          +0.123 ns  plan +0.000
   PASS  ss_100C_1v60  u_exc.u_power clk1          +0.114 ns  plan +0.000
   PASS  ss_100C_1v60  u_exc.u_power capture (32)  +0.036 to +0.107 ns  plan +0.000

The noise-floor path out of the power memory's capture registers has
+0.948 ns at ss at the mean (``scripts/sram_paths.tcl`` on that layout), so
the offset is no longer needed. Every SRAM pin lies within 0.130 ns of its
plan at ss. The other branches moved by up to 0.1 ns with the new measure,
all inside the tolerance. Routed setup rose from +0.051 to +0.204 ns in the
flow's own timing.

Checks on that layout
---------------------

On the build of ``a7a8ace`` (final DEF SHA-256 beginning
``c0b393008b064498``) every own check of ``make signoff`` passed: the
floorplan check placed (50.2%) and final (55.1%, 0 failed), the staging
occupancy check and its damaged run, both netlist proofs with 2,358 spare
cells left out of each netlist (``EQUIVALENT``), the scan flush (17 passed,
58 spare flops off the chains), hold buffers (0.25%, 713 cells), the clock
check at three corners (0 failed, insertion 3.907 ns at ss) and the views
read back. The sign-off's faults passed 10 of 10 there, the new
``lanes_without_spares`` among them.

The record run
--------------

In a clean clone of ``a7a8ace``, placed where the locked files are found,
with ``build/`` an empty folder, ``env -i`` with only ``PATH``, an empty
``HOME`` and ``TERM``::

   make signoff SIGNOFF_FLAGS=--record THREADS=8

built the design from the RTL to the GDS (final DEF SHA-256 beginning
``c0b393008b064498``, the same as the working build of ``a7a8ace``) and ran
the whole sign-off of ``buea_crx6sp`` in 46 min 43 s::

   PASS  mutants      2 of 2 items passed, 1601 s
   PASS  drc          3 of 3 items passed, 2483 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR faults       0 of 10 items passed, 8 s
           error flipped_delay_memory: the project could not be copied: [Errno 28] No space left on device: ...
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL buea_crx6sp (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

The faults could not copy the project, because the machine's disk was full
of earlier builds, and ``make`` stopped before the own checks. Once the old
builds were removed, ``signoff run signoff/buea_crx6sp.toml --only faults``
on the same build passed 10 of 10 in 74 s. The 21 figures are the
``buea_crx6sp`` rows of ``runs/signoff.csv`` (``deadf92``): setup slack
+0.388 ns and hold slack +0.120 ns over both modes and all corners,
218.89 mW, 5.37 m of wire, 94,201 cells synthesized, 1.347 mm2 of standard
cells on the die of 5.889 mm2 (1.400:1), 105,006 timed endpoints. The
mutation check caught 30 of 30 mutants over all modules and 18 of 20 in
control logic (``turn_active`` and the staging word gate, both argued
unkillable in ``tb/README.rst``), and the runs covered 98.1% of the lines
and 97.9% of the branches.

The release run
---------------

The outline of release 2.2 is release 2.1's, which the locked limits of
``buea_crx6sp`` hold already, so the sign-off run was made with
``--release``. In a clean clone of ``deadf92`` (the record's commit), placed
where the locked files are found, with ``build/`` empty, ``env -i`` with
only ``PATH``, an empty ``HOME`` and ``TERM``::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

built the design again (final DEF ``c0b393008b064498``, the recorded
layout) and gave, in 49 min 30 s for the whole target::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  drc          3 of 3 items passed, 2506 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 76 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS buea_crx6sp: 31 passed; not applicable: frozen, rebuilt, levels

Own checks on the same layout, all passed:

================================= ===================================================
check                             result
================================= ===================================================
four-state reset check            ``RESETX PASS``
floorplan, scan and spares        0 failed placed (50.2%) and final (55.1%), 230
                                  clusters, largest distance 89.6 um
staging occupancy                 ``STAGING PASS`` on ``workload`` and ``holdoff``,
                                  the damaged run failed at a bound of 38 as it must
proof, placed netlist to the RTL  equivalent, 37 s, 2,358 spare cells left out
proof, routed to placed netlist   equivalent register by register, 3 s
proof against release 2.0         both jobs equivalent (16 s and 18 s)
scan flush                        17 passed: all 23,967 flops on 16 chains, 58 spare
                                  flops off the chains
hold buffers                      0.25% of 1.347 mm2 (713 cells), limit 2%
clocks at ss, tt, ff              0 failed; insertion 3.907 / 2.134 / 1.417 ns,
                                  skew 0.438 / 0.237 / 0.161 ns, every SRAM pin
                                  within 0.130 ns of the mean, 58 spare flops and
                                  no other register without a clock
hand-off views read back          netlist and abstract, 0 failed at each corner
================================= ===================================================

``make integration-figures`` on that build wrote
``doc/integration_figures.rst`` (218.9 mW, 121.6 mA a rail, drop 0.90% on
``VDD`` and 0.86% on ``VSS``). ``make pin-table`` and ``make picture`` on
the record run's build left ``doc/pins.rst`` unchanged and wrote
``doc/layout.png``.
