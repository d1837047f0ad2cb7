Routed netlist equivalence
==========================

The clock tree copies the seven clock gates of the RTL into 57 copies, one
for each cluster of registers, and the own equivalence check proved only the
placed netlist against the RTL. Against the RTL the routed netlist was not
decided in any of the settings that the Tools notes list in section
Equivalence. The runs below are on the netlists of the release 1.0 layout
(commit ``8333017``) unless noted: the placed netlist ``build/pnr/4_place.v``,
written from ``4_place.odb`` with the scan chains stitched, and the routed
netlist ``build/pnr/buea_crx.v`` after the ECO round.

Cause and fix
-------------

Against the RTL, the equivalence tool has to find the register
correspondence through synthesis and through the copies at once. One more
attempt gave it the placed netlist as an extra synthesis stage among its
hints, with the clock gates taken as enables, at 4 threads. It ended as
before, with 72,129 points open when its 900 s budget ran out.

Between the placed and the routed netlist every register keeps its name,
and the copies of the clock gates are the only new state. We therefore
prove the routed netlist against the placed one, register by register, with
each copy of a clock gate paired with its original and scan free, and chain
that with the existing proof of the placed netlist against the RTL. ``make
equivalence`` runs both on the same placed netlist, and ``make ci`` and
``make signoff`` call it in place of the placed-netlist proof alone. The
equivalence tool decides the new step, so no open tool stands in for it.

``make equivalence THREADS=8`` proved both steps, with exit 0: the placed
netlist against the RTL in 24 s (541 compare points), with scan held off,
and the routed netlist against the placed one in 4 s (74,164 points), with
its 53 antenna diodes let off. The whole target took 28 s. The tool's own
verdict lines are quoted in the Tools notes, section Equivalence.

======================== ============== ================= ========================= =======
proof                    golden         candidate         result                    time
======================== ============== ================= ========================= =======
before, placed only      RTL            placed netlist    exit 0, 541 points        24 s
routed, placed as hint   RTL            routed netlist    exit 2, 72,129 open       900 s
after, routed step       placed netlist routed netlist    exit 0, 74,164 points     4 s
======================== ============== ================= ========================= =======

The registers counted 17,880 in the placed netlist and 17,937 in the routed
one, the difference being the 57 copies.

``make equivalence`` also ran in a clean checkout of ``487a61c`` with this
change and an empty ``build/``. It built synthesis and the layout through
the ECO round, whose clock tree made 58 copies, and both proofs passed (26
and 2 s, 206 s for the whole target). On the release 1.1 layout, in the
clean-checkout ``make signoff`` of ``1c70bbd``, they passed in 23 and 2 s
(``runs/release_1_1.rst``).

Damaged routed netlist
----------------------

Each damage below was planted in a copy of the routed netlist. The first
was run as ``make -o build/pnr/4_place.odb -o build/pnr/buea_crx.v
equivalence-routed THREADS=1`` in a copy of the project whose build held
only the placed database and the routed netlist, so the placed netlist was
written first. The same command passed on the undamaged copy in 5 s. The
other three ran the same job by hand at 2 threads.

.. list-table::
   :header-rows: 1

   * - damage
     - exit
     - point named
     - time
   * - ``_069166_`` nand2_1 swapped for nor2_1
     - 2
     - ``u_map.pps_tolerance[0]$_DFFE_PP0P_``, data
     - 13 s
   * - ``_069207_`` a21oi_1 with A1 and B1 swapped
     - 2
     - ``u_range.g_buffer[0].u_buffer.u_macro.addr0[8]``
     - 31 s
   * - lane 0 gate copy 2 with lane 1's enable
     - 2
     - ``g_lane[0].u_lane.u_staging.read_pointer[5]$_DFFE_PP0P_``, clock
     - 35 s
   * - power memory's early gate with the enable of the channelizer's early
       gates
     - 2
     - ``u_exc.u_power.u_macro.clk0``
     - 35 s

Each verdict names the point as differing among registers that no name
pairs. A difference thus ends as exit 2, not 1, because the copies are
paired by structure rather than by name, and the target fails on any exit
but 0. The point named for the first damage depends on the layout and the
thread count. At 1 thread it was the same in three runs, while at 2
threads, and on the layout of the clean checkout above, it was the data
input of ``u_map.carrying_reload$_DFFE_PP0P_``. The same kind of damage,
the first nand2_1 of the routed netlist swapped for a nor2_1, is the
``swapped_routed_gate`` fault of the sign-off configuration, which the
sign-off's fault check caught in both release 1.1 runs.

Not checked
-----------

* Glitches on clocks and resets, and clock-gate timing, are not judged in
  either step.
* The routed step takes each copy of a clock gate to power up like its
  original.
* The SRAMs are compared at their pins alone.
