GAIN.headroom ECO
=================

Release 1.2 adds the ``GAIN.headroom`` field (specification, section
Headroom) to the signed-off release 1.1 layout as an ECO. The RTL, scripts
and database of release 1.1 stay as they are, and ``make`` still rebuilds
them. The change lives in ``eco/``: patches to the RTL, the model and the
testbench, scripts that apply the patched logic to the routed release 1.1
database, and the sign-off configuration ``signoff/buea_crx_gain.toml``.

Flow
----

Each stage is stamped with its inputs, as the base flow is, and saves what
it makes under ``build/eco/``.

================ ========================== =========================================
stage            script                     result
================ ========================== =========================================
patched sources  ``eco/eco.mk``             a copy of ``rtl``, ``model``, ``tb`` and
                                            ``tests`` with the patches applied
synthesis        the frozen synthesis       ``build/eco/synth/buea_crx.v``
                 script
register list    ``eco/registers.py``,      registers whose next state differs,
                 ``tools/eco.mk``           by a paired comparison of the two
                                            synthesized netlists
cones            ``eco/registers.py``       the data cones of those registers and
                                            of the new ones, as Tcl data
plan             ``eco/plan.tcl``           places, clock and reset neighbours and
                                            chain positions of the new registers
layout           ``eco/layout.tcl``,        ``9_gain.odb``, DEF and netlist
                 ``eco/apply.tcl``
GDS              ``flow/gds.py``            ``build/eco/pnr/buea_crx.gds``
proof netlist    ``eco/logic.tcl``          the same cone copy on the placed
                                            release 1.1 database
================ ========================== =========================================

The register list is not typed. The frozen netlist gets the four new
registers as placeholders with their data tied low, so that every register
pairs by name, and the comparison lists each register whose next state
reads a new one or otherwise differs. A sweep decides every compare point
of the pair, and the list holds only when none is left undecided. A second
comparison must then find no difference off the list, so a list cut short
by the search fails the stage (Tools, section Register changes of the ECO). The patched synthesis rebuilt the
logic in front of 16,249 of the 17,873 registers in another form, so a
structural comparison would list nearly all of them.

Registers and cones
-------------------

================================ ========= ========== =================================
registers                        count     cone gates reason
================================ ========= ========== =================================
``u_adc.quiet_count[30:0]``      31        199        near-full samples restart the count
``u_adc.atten_state[4:0]``       5         160        near-full samples block a step down
``u_adc.atten_changed``          1         168        follows the attenuation's next state
``u_ring.hold[21:20]``           2         104        ring read-back of ``GAIN`` bits 21:20
``u_map.settings_data[21:20]``   2         149        settings reload word of ``GAIN``
``u_map.gain_headroom[1:0]``     2 (new)   27         ring-side field
``u_cfg.gain_headroom[1:0]``     2 (new)   12         ``clk_smp`` working copy
================================ ========= ========== =================================

The cones overlap, and together they hold 484 gates of the patched netlist
(``build/eco/cones/summary.txt``). Each cone is copied whole, from the
register's data pin back to registers, ports and macros, and replaces the
old one. The 25 buffers of those cones drive the patched netlist's own
fanout, so the copy passes through them, and every copied gate starts at
the smallest drive of its kind. Timing repair then sizes what the layout
needs. A first copy at the synthesized drives, buffers included, added
2,113 um2 more than it removed, against 1,309 um2 now, and took the final
utilization to 56.03%, over the window of 54 to 56%.

Once the changed registers take their new data, every gate that drove only
the old data nets is swept, 286 cells in all with the hold buffers and
diodes on those nets (``build/eco/pnr/eco_removed.txt``).

Placement
---------

Every cell of the release 1.1 database stays locked, and repair may not size
it. A copied gate starts at the mean place of the cells it connects to, and
the legalizer moves it to the nearest free sites. The new registers go
between the registers that feed their cones and those that read them.

============================ ==================== ========== ===============================
register                     place (um)           chain      inserted before
============================ ==================== ========== ===============================
``u_cfg.gain_headroom[0]``   979.3, 759.5         7          ``g_lane[3].u_lane.final_delay[0]``
``u_cfg.gain_headroom[1]``   979.3, 754.8         10         ``u_cfg.status_pps_ignored[14]``
``u_map.gain_headroom[0]``   1162.1, 584.6        15         ``u_map.slot_rate[77]``
``u_map.gain_headroom[1]``   1157.2, 549.9        15         ``u_map.slot_freq[112]``
============================ ==================== ========== ===============================

Each new register takes the clock leaf, reset net and scan enable of the
nearest register that shares its clock and reset in the patched netlist,
and joins a shortest chain of its own domain. The 14 ``clk_smp`` chains held
1216 or 1217 flops, so the two ``clk_smp`` registers join two of the
1216-flop chains, 7 and 10, and every chain of the domain then holds 1217
except chains 0 and 3. Both ``clk_ring`` registers join the one
``clk_ring`` chain, now 773 flops. The plan stops where a domain's chains
would then differ by more than one flop. The sign-off's fault
``unbalanced_start_chain`` takes three flops out of chain 0 of the start
database, and the plan then stops with ``the clk_smp chains would differ by
2 flops``.

Routing and held wiring
-----------------------

Only nets whose pins changed or moved lose their wires. While the router
runs, every clock net is special, with a copy of its wires as special wires
that the router has to route around, and the copy goes afterwards. A clock
net whose met1 wires pass within 1 um of a new cell would shut in that
cell's pins, so such a net stays free. Of the 1,524 clock nets, 18 have new
wires, all of them leaves: four that the new registers joined, and the
others freed for pins next to them. Twelve of them are ``clk_ring`` leaves.

The copies of the trunk nets, which carry a non-default rule of double
spacing on met3 and met4, are widened by the extra spacing. Without that,
new signal wires ran at the plain spacing beside ``clk_trunk_w``, whose load
rose by 11 fF. Every ``clk_smp`` arrival then moved by about 20 ps and the
``clk0`` pin of delay line 0 went from -1.149 to -1.162 ns against its plan
of -1.000 ns, out of the 0.15 ns tolerance. With the widened copies it
reads -1.144 ns.

Repair
------

The first route leaves the copied cones at their smallest drives, with
setup at -3.99 ns and 166 slew or capacitance misses. One round of
``repair_design`` and ``repair_timing`` with a setup margin of 0.05 ns,
routed and extracted again, gives +0.050 ns of setup and none of the misses
by the flow's own extraction. The round sizes copied gates and adds 27
buffers, and it adds no hold buffer.

What the ECO may not touch
--------------------------

The ports, pin shapes and pin order, the die and core, the clock tree's
cells and places, and every placed cell of release 1.1 but the swept ones
stay as they were. The sign-off's ``frozen`` check holds the ECO layout to
that, with the new registers and the swept cells listed under ``except``.
``eco/frozen_except.py`` writes the swept cells into the configuration from
the layout's list, and ``make gain-checks`` fails where the two part.

Estimates
---------

The cell goals of the ECO's sign-off were set from the counts of
``eco/registers.py`` before the layout ran, and the net goal after the first
whole sign-off, as said below the table.

================= ========= ========= =====================================================
figure            min       max       derivation
================= ========= ========= =====================================================
cells_added       488       610       484 copied gates and 4 registers, and up to a quarter
                                      more for repair buffers
cells_removed     265       400       265 frozen gates that only the replaced cones use,
                                      and up to half again for the repair and hold buffers
                                      that the layout added to them
cells_moved       0         0         every start cell is locked
nets_rerouted     1000      1600      515 new nets, 286 nets of removed cells, 232 nets
                                      whose pins changed and 363 that the router moved
                                      beside the changes, and up to 15% more
================= ========= ========= =====================================================

The first estimate of ``nets_rerouted`` was 600 to 1000: 488 nets inside the
cones, 139 that enter them, about 16 for the new registers' clock, reset,
scan enable and chain links, and half again. The first whole sign-off of
the ECO layout read 1413 and failed the goal. A count of the layout's wires
against the start database found what the estimate had left out: the 286
nets of the removed cells, which count as rerouted once their wires are
gone, and 363 nets whose pins did not change but whose wires the router
moved to clear its own violations beside the new wires (349 signal nets and
14 clock leaves). The bounds above are the second estimate, from those
counts. Holding every unchanged net, and not only the clock nets, cut the
moved nets from 363 to 279 and was not kept, since it gains little for the
time that copying 105,000 nets takes.

Proof
-----

The routed ECO netlist is proved equal to the patched RTL in two steps, as
the release 1.1 netlist is. ``eco/logic.tcl`` applies the same cones and
plan to the placed release 1.1 database, whose netlist has no copies of the
clock gates. That netlist is proved against the patched RTL with scan held
off, and the routed ECO netlist against it register by register, with the
58 copies of the clock gates paired to their originals
(``make gain-equivalence``).
