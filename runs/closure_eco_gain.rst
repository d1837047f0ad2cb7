ECO of the gain-loop headroom: layout runs
==========================================

These runs built the ECO layout of release 1.2 on the routed release 1.1
database (``build/pnr/8_eco.odb`` of ``1c70bbd``), each judged by the ECO
stage's own extraction at ss and ff and by the floorplan check. Each run
took about a minute at 8 threads.

Register list
-------------

The patched synthesis gave 84,147 cells against 85,021, and a structural
comparison of the data cones found 16,249 of 17,873 registers built in
another form, so the list had to come from a comparison of functions. With
the four new registers as placeholders in the frozen netlist, the paired
comparison listed 49 points: the data of 41 registers and the data and clear
of the 4 placeholders. The 41 are ``quiet_count`` (31), ``atten_state`` (5),
``atten_changed``, bits 21:20 of the ring read-back ``u_ring.hold`` and of
``u_map.settings_data``. Without placeholders the comparison stopped on
unmatched registers and compared nothing.

Cone copy and utilization
-------------------------

The first copy took the 509 gates of the cones at their synthesized drives,
buffers included. It added 542 cells and removed 286, a net 2,113 um2, and
the final utilization came out at 56.03% against the window of 54 to 56%::

   FAIL utilization: 56.0% (1.071 mm2 of cells over 1.912 mm2 outside macros and halos), final window 54.0..56.0%

The cones carry 25 buffers and 35 gates of drive 2 to 16 (nine ``buf_16``,
six ``buf_12``, five ``clkbuf_16``, fourteen ``inv_8``), sized for the
patched netlist's own fanout. A variant that read nets which the frozen
logic builds gate for gate in place, instead of copying them, saved 66 gates
but no more than 120 um2 net, since the far nets then needed buffers, and
it was dropped. Passing through the buffers and starting every copied gate
at its smallest drive left 484 gates. Repair sized them and added 27
buffers, for a net 1,309 um2 and 55.99%.

============================== ========= ========= ========== ===========
copy                           added     removed   net um2    utilization
============================== ========= ========= ========== ===========
synthesized drives, buffers    542       286       +2,113     56.03%
smallest drives, no buffers    515       286       +1,309     55.99%
============================== ========= ========= ========== ===========

Held clock wiring
-----------------

Routed plainly, the incremental route gave 17 clock nets new wires, among
them ``clk_ring`` leaves that no new register joined, which the router had
ripped up next to new cells. Clock nets were then made special for the
detailed route, with their wires copied as special wires. The first such
run stopped with DRT-0073: the copies shut in the pins of 15 new gates
placed under clock met1. Clock nets whose met1 wires pass within 1 um of a
new cell were then left free, 26 of 1,524 in the first round.

That run met timing but the clock check failed at ss::

   INFO  ss_100C_1v60  mean free register arrival 3.429 ns
   FAIL  ss_100C_1v60  u_chan.u_mac.g_line[0].u_line clk0           -1.162 ns  plan -1.000, worst -0.162 from plan

Every ``clk_smp`` arrival had moved by about 20 ps (mean 3.408 to 3.429
ns). The trunk net ``clk_trunk_w_clk`` kept its wires, but its load rose
from 0.136 to 0.147 pF, and the trunk buffer's delay from 0.390 to 0.401 ns.
The special copies had lost the trunk's non-default rule of double spacing
on met3 and met4, so new signal wires ran beside the trunk at the plain
spacing. With the copies of those nets widened by the extra 0.3 um, the
mean came to 3.414 ns and the pin to -1.144 ns, inside the 0.15 ns
tolerance::

   PASS  ss_100C_1v60  u_chan.u_mac.g_line[0].u_line clk0           -1.144 ns  plan -1.000, worst -0.144 from plan

Eighteen clock nets have new wires in the final run, all leaves: the four
that the new registers joined and fourteen freed for pins of new gates,
twelve of them ``clk_ring`` leaves.

Repair
------

Routed with the copied gates at their smallest drives, setup read -3.99 ns
at ss with 166 slew or capacitance misses, mostly on the path from
``u_cfg.gain_decay`` through the decay limit to ``u_adc.atten_changed``
(21 gates). One round of ``repair_design`` and ``repair_timing -setup
-setup_margin 0.05``, with every start cell held by dont_touch and locked,
left +0.050 ns and no miss. Earlier runs resized 2 start cells and moved
10, and with dont_touch still moved 7 tap cells, since start cells were
locked only around the first legalization. The ``frozen`` check's placement
item forbids both. Locking every start cell but the fillers for the whole
run fixed that.

First whole sign-off
--------------------

The whole sign-off of the ECO configuration on this layout passed every
check but two. ``record`` had no row for the configuration yet, and the goal
on rerouted nets failed::

   FAIL  goals        12 of 13 items passed, 0 s
           fail nets_rerouted/max: 1413 (at most 1000)

The other figures: cells added 515, removed 286, resized 0, moved 0, setup
+0.246 ns at ss and hold +0.160 ns at ff, faults 9 of 9. A comparison of
every net's wires with the start database counted 515 new nets, 286 nets
gone with the removed cells, 232 nets whose pins changed and 363 whose pins
did not change but whose wires the router moved, 14 of them clock leaves.
The estimate had left out the second and the fourth kind, and the goal now
takes them (ECO note, section Estimates). A run that held every unchanged
net as a special wire, not only the clock nets, moved 279 such nets instead
of 363, and was dropped.

Checks seen to fail
-------------------

* ``eco/frozen_except.py --check`` on a removed-cell list with one extra
  line: ``FAIL  frozen list: 1 removed cells not listed (hold99999)``.
* ``eco/registers.py cones`` on a points file without the colon:
  ``unreadable point 'u_adc.quiet_count[3]$_DFF_PP0_ data'``, exit 1.
* The register-change job on the frozen netlist against itself: exit 0 from
  the comparison, and ``FAIL  register changes ... expected 1 (differences
  found)``.
* The plan stage stops where a domain's chains would differ by more than one
  flop. This was not provoked on a bad input.
