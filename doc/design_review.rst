Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, how
severe it was, the fix as it stands in the built design, and the run or
check that covers it now. Rows 1 to 16 were worked on the plan with six
lanes, and their failing cases keep the six-lane figures. Rows 10 to 14 come
from a second reading of the plan. Row 17 comes from the lane count that the
first synthesis set, which changed the memories and the floorplan. Rows 18
to 21 come from the review of the ``GAIN.headroom`` ECO of release 1.2, and
rows 31 to 36 from the review of the ``GAIN.settle`` ECO of release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix as built
     - covered by
   * - 1
     - A 3000 x 2140 um outline leaves 2.99 mm2 outside the macros and
       halos, so 1.2 mm2 of cells is 40% and not 55%.
     - high
     - Outline derived from the 55% rule, about 2810 x 2010 um for six
       lanes, band about 580 um, tiers of five. Four lanes needed a new
       floorplan, and the floorplan note (Buea-CRX floorplan, section
       Outline and utilization) derives it for eight upright macros in
       tiers of three.
     - ``make check-floorplan`` on the placed layout (outline and
       utilization), the same check on the final layout in
       ``make signoff``, and the ``goals`` check on the die area. The outline
       was redrawn from the measured cell area and the final layout reads
       55.7%.
   * - 2
     - With the lanes in the west of the band the MAC landed under the
       east tier, and about 280 nets read every cycle crossed the lanes.
     - medium
     - The two delay lines take the middle slots of both tiers, and the
       coefficient memory stands in the band under them, next to the
       channelizer. The range buffers take the outer slots and share one
       write bus.
     - ``make check-floorplan`` (macro slots and orientation), the
       congestion report of ``make place`` and the ``routing`` check in
       sign-off. No check counts the nets that cross the lanes.
   * - 3
     - A branch 1.0 ns early at ss is about 0.6 ns early at tt and 0.4 ns
       at ff, so a check of every corner against 1.0 ns fails at ff.
     - medium
     - Every scheduled offset has a planned value at each corner, scaled
       from its ss value by the repeaters' delay ratios in the kit's
       Liberty tables (Clock skew schedule, section Planned values at each
       corner).
     - ``make check-clocks`` on the final database at ss, tt and ff (Clock
       skew schedule, section Measurement). On the final layout every
       offset lies within 0.133 ns of its plan at every corner (Clock skew
       schedule, section Schedule as delivered).
   * - 4
     - Rotated macros' met4 supply stripes run east to west, parallel to
       met5, so straps over their interior meet no pin and narrow edge
       straps drop about 83 mV.
     - medium
     - Every macro stands upright (R0 in the north tier and the band, MX
       in the south tier), so its met4 supply stripes run north to south
       and the met5 straps cross them over the whole core. The macro grid
       places the via4 cuts, and the power-grid step stops unless every
       ``vccd1`` and ``vssd1`` pin has vias of its own net.
     - ``make pdn`` (macro supply check), ``make check-floorplan`` (macro
       orientation), and the ``grid`` and ``ir`` checks in sign-off. The
       second whole sign-off measured 7.76 mV on VDD and 7.78 mV on VSS.
   * - 5
     - The range FFT streamed a lane at one bin per cycle into a 32-word
       FIFO drained at 62.5 Mword/s, so about 430 bins per lane were
       lost.
     - medium
     - A column's 16 range-buffer reads are issued only when the output
       FIFO has room for its 16 bins beside the words in flight and held.
     - bench runs ``workload`` and ``rate_min``, which check every bin of
       every lane
   * - 6
     - With every slot starting together and the host at 15.6 Mword/s,
       lanes 3 to 5 were overwritten before they were read, and a long
       hold-off had no defined loss point.
     - medium
     - Each dwell is written where the previous readout freed places, in
       the order freed, and readouts are served two columns a turn. A
       readout that would be overwritten is abandoned. Its last delivered
       word carries ``rng_last`` and the loss is counted in
       ``BINS_DROPPED``. The lowest safe rate is one word in 16
       ``clk_fab`` cycles.
     - bench runs ``rate_min`` and ``holdoff``
   * - 7
     - 256 coefficient writes while six lanes run compete with the MAC for
       the coefficient SRAM's single port, and the ring has no
       back-pressure.
     - medium
     - A coefficient write is held for one cycle and then takes port 0
       ahead of the MAC, which waits that cycle. The handshake's round
       trip (6 ``clk_ring`` cycles) is shorter than the shortest packet
       (8).
     - bench run ``workload``, which rewrites all 256 coefficients at the
       shortest packet spacing while every lane sweeps
   * - 8
     - A ``clk_smp`` reset alone zeroed the FIFO's write pointer while the
       read side went on, so the host received 19 stale words. A
       ``clk_ring`` reset alone flipped a toggle request and wrote 0 to
       address 0.
     - high
     - Either reset clears both FIFO sides through the other side's
       synchroniser, with ``rng_valid`` low until both are out of reset.
       The ring handshake is four-phase, and its receiver is cleared from
       the sender's reset.
     - bench runs ``reset_smp``, ``reset_fab``, ``reset_ring`` and
       ``resets_all``
   * - 9
     - A ``clk_smp`` reset 0.2 s after a PPS restarted the count, and the
       re-armed slot started 0.2 s late. Without PPS the count wrapped
       every 1.31 s.
     - high
     - An accepted PPS sets the time-valid flag, and a reset or a missing
       PPS clears it. No slot starts while the flag is clear. Pulses
       outside the window are ignored and counted in ``PPS_IGNORED``.
     - bench run ``pps``
   * - 10
     - SRAM clocks 1.0 ns early: the macro's model makes ``dout`` unknown
       1 ns after its rising edge, which then falls at the capture edge,
       while timing analysis sees the next change half a cycle later.
     - high
     - The capture registers take the macro's own early clock branch, so
       both edges move together. At ss, tt and ff the clock check compares
       each capture register's hold requirement with the macro's early
       rising arrival plus 1.0 ns.
     - ``make cts`` builds the shared branches, and ``make check-clocks``
       judges the read-data hold to the SRAM model, with at least 0.96 ns of
       margin at every corner on the final layout.
   * - 11
     - A reset of one domain changed the other domain's handshake state
       and ``rng_valid`` at an arbitrary time against that domain's
       clock.
     - high
     - A reset entering another domain passes that domain's synchroniser
       on both edges, and the sender's payload and pointers hold until
       the receiver has stopped. The minimum reset lengths include it.
     - bench runs ``reset_smp``, ``reset_fab`` and ``reset_ring``, and the
       ``crossings`` check in sign-off
   * - 12
     - Coefficient writes sent while ``clk_smp`` is in reset, or while the
       settings reload, collided in the handshake and were lost without
       notice.
     - high
     - Such writes are returned with the rejected bit set and change
       nothing, so the host repeats them. ``WRITES_REJECTED`` counts them.
     - bench runs ``reset_smp`` and ``regmap``
   * - 13
     - A new sweep was filtered with the previous sweep's samples still in
       the delay line, and the sub-band averages started from old or
       random values.
     - medium
     - Delay-line samples from before the sweep's first block read as
       zero. The sub-band averages are loaded from each bin's own power
       for blocks 0 to 6 of a sweep (row 15).
     - bench run ``resweep``, and the ``gatesim`` check, which runs the
       bench on both netlists from random starts and from all ones
   * - 14
     - An abandoned readout whose last delivered word was already in the
       FIFO could not be flagged, so the host saw one readout of 544
       words.
     - medium
     - The newest bin is held in ``clk_smp`` until the next bin or an
       abandonment settles its ``rng_last``.
     - bench run ``holdoff``
   * - 15
     - Loaded from block 0 of a sweep, whose filter history is masked to
       one block, the sub-band averages started near zero, and frames 3 to
       7 of every sweep blanked 17 to 30 of their 32 bins.
     - medium
     - The average is loaded for blocks 0 to 6 and averaged from block 7,
       the first with a full history.
     - bench runs ``workload`` and ``resweep`` against the model
   * - 16
     - With the power taken as ``(I*I + Q*Q) >> 12``, noise that fills the
       ADC gave bin powers of a few LSB. The noise floor's step
       ``dc >> 3`` is then 0, so the floor could fall but never rise within
       a frame, and most bins were blanked.
     - medium
     - The power is taken as ``>> 6`` and saturated at 24 bits. A floor
       below 8 still cannot rise within a frame, but it restarts at every
       frame from the long-term power.
     - bench run ``workload``, and the model's blanking count, which the
       case generator checks for each case
   * - 17
     - Six lanes gave 110,273 cells at the first synthesis against about
       90,000, and the plan's rule (the count nearest 90,000 within 3 to
       8) picks four lanes at 85,021 cells. Four lanes have eight macros,
       and the band between tiers of rotated macros is then too short for
       the power SRAM.
     - high
     - ``LANES`` is 4, with four range buffers, two delay lines and the
       two 256 x 32 memories. The floorplan is redrawn for eight macros,
       which stand upright in two tiers of three with the coefficient and
       power memories in the band.
     - ``size`` check on the synthesized netlist, ``record`` check against
       its 85,021 cells, and ``make check-floorplan`` (macro count and
       slots)
   * - 18
     - The routed ECO netlist cannot be proved against the patched RTL
       directly. Against the RTL, the routed release 1.1 netlist was
       still undecided after 900 s.
     - high
     - Two steps, as for release 1.1. The cone copy is applied to the
       placed release 1.1 database too, and that netlist, without copies
       of the clock gates, is proved against the patched RTL. The routed
       ECO netlist is then proved against it register by register.
     - ``make gain-equivalence`` in CI and in ``make signoff``, and the
       fault ``broken_copied_cone``
   * - 19
     - Both new ``clk_smp`` registers in one chain give it 1218 flops while
       others hold 1216, a spread of two within the domain.
     - medium
     - Each new register joins a shortest chain of its domain, so chains 7
       and 10 take one each. The plan stage stops on a spread over one.
     - ``make gain-checks``: floorplan check (scan domains) and the scan
       flush through all 16 chains
   * - 20
     - At ``h = 1``, ``x = -4096`` fits in 13 signed bits and is not near
       full, while ``x = -4097`` is. A threshold on ``|x| >= 4096`` would
       hold the loop on -4096.
     - medium
     - The specification defines near full as not fitting in ``14 - h``
       signed bits, with a table of the values on both sides, and the RTL
       compares the sample's top ``h + 1`` bits.
     - bench run ``gain`` (limits at each ``h``), model self-test
   * - 21
     - Goals that count only the new gates would fail, because whole cones
       are replaced: 484 gates are copied and 286 cells removed, for 4 new
       registers.
     - medium
     - The cell and net goals are estimated from the whole cones that
       ``eco/registers.py`` counts (ECO note, section Estimates).
     - ``goals`` and ``frozen`` checks of the ECO's sign-off
   * - 22
     - Six lanes cost about 1.04 mm2 on the final layout, 1.9 mm2 of core
       at 55%, and overflow the 550 um west strip along the band to about
       x = 1,450 to 1,800 um. Delay lines in the second slot would sit over
       the lanes, about 140 nets read every cycle running 400 to 1,100 um
       from the channelizer.
     - medium
     - The lanes' east edge is derived from their area (floorplan note).
       Range buffers take the slots over the lanes and the slot beside the
       range FFT, the delay lines and the coefficient memory the slots east
       of the lanes over the channelizer, the power memory the band by the
       excision. The floorplan check holds each slot to its instance.
     - First six-lane placement (``runs/placement_six_lanes.rst``):
       channelizer centre at (1954, 1197) um, longest capture-to-MAC net
       962 um at +6.374 ns, congestion around the power memory at most 104%
       as in the rest of the band; the
       floorplan check fails on two swapped slots. On the signed-off
       layout of release 2.0 (``runs/release_2_0.rst``) the floorplan check
       holds every slot to its instance, and the sign-off passes.
   * - 23
     - With release 2.0's tree each word gate would be a domain of its own
       cut at 300 um, about 455 roots; the south-west tap would go from 47
       roots to about 328 and gain a mid-tap level. A mid-tap level cost
       0.2 ns and a 16-load tap stage 1.04 ns, against 0.178 ns of insertion
       margin.
     - high
     - Word gates are sinks of word roots, not domains. Release 2.1's first
       layouts show that a gate beside a word spread over 210 um of bit
       columns needs a tree of its own, so each word gate gets a copy beside
       every group of at most 8 of its flops within 60 um (16 in 100 um
       left 247 ps of clock slew at tt), and the word roots are padded
       0.12 ns shorter than other roots, since routing makes them latest.
     - ``runs/closure_gating.rst``: on the final layout 372 cluster roots
       (release 2.0: 317), insertion 3.900 ns at ss, clock slew within its
       limit. The south-west tap has 101 roots on 16 sub-taps below 4
       mid-taps (release 2.0: 47 on 8), wse 8 sub-taps against 7 and enw 8
       against 5, so the sub-tap rule is missed at three taps while
       insertion holds.
   * - 24
     - One comb gate opened on load or run would shift the comb delays in
       the load cycle, five places per output, and every CIC output from the
       second on would be wrong in all six lanes.
     - medium
     - Two gates per lane: the comb value's on load or a comb step, the comb
       delays' on a comb step outside the load cycle.
     - The locked bench's workload passes on the gated RTL, and ``make
       equivalence-release`` (up to release 2.2, at ``deadf92``) proves the
       RTL equal to release 2.0's register by register; its damaged run,
       with the delays' gate opened on load too, differs at
       ``comb_delay[3]``.
   * - 25
     - Of 27.5 mW in ``clkinv_16`` and ``inv_16``, 21.1 mW is switching of
       flop clock pins and wire; a ``clkinv_4`` leaf is 0.08 to 0.11 ns
       slower on the lane branches that set the latest arrival, for about
       5 mW.
     - medium
     - The tree builder keeps its default cells.
     - Power by group: clock tree 57.6 mW in release 2.0, 32.4 mW on the
       first 2.1 layout and 35.3 mW on the final one, whose 2,135 word gate
       copies add 8.4 mW of clock gates (``runs/closure_gating.rst``)
   * - 26
     - The settings gate was counted on every ``cfg_smp`` flop: 669 of 874
       flops are settings written on a ring write, and the status snapshot,
       overrange counters and ``held_*`` load often. The gain is 3.1 mW.
     - low
     - Row corrected. Release 2.1 puts the 668 settings flops behind one
       gate; one gate for each settings word made a four-level tree for a
       slot's flops, which spread to their lane, and 4.399 ns of insertion.
     - Power by group: settings registers 3.2 mW in release 2.0, 0.001 mW
       with their gate on release 2.1's final layout
       (``runs/closure_gating.rst``)
   * - 27
     - A 115 um grid misses the channels between the tier macros. The
       channel strips are 20.1 um wide and start 476.64 um apart, 4.14 grid
       pitches, so a 13.8 um cluster fits at most one of the four channel
       columns. About 190 capture registers stand 160 to 550 um from the
       nearest cluster, and the distance check would need a bound of about
       600 um, which no longer sees a region stripped of its clusters.
     - medium
     - The column pitch is a quarter of the slot pitch, 119.16 um, phased
       onto the channel centres, and the rows have the same pitch. The
       distance bound is a straight line from a cell to its nearest cluster,
       95 um against the grid's 90 um (Buea-CRX floorplan, section Release
       2.2 spare cells).
     - ``make check-floorplan`` on the placed and final layouts of release
       2.2: 6 clusters in each 683 um channel and 4 in each beside the
       coefficient memory, largest distance 89.5 um placed and 89.6 um
       final. The fault ``lanes_without_spares`` takes out the clusters west
       of x = 500 um, and the check fails at lane 0 with 295 um (largest
       distance 937 um).
   * - 28
     - The staging occupancy cannot be checked in the main bench. It is
       ``word_count`` inside ``lane_staging``, which no port or register
       shows. The bench keeps to the ports, the gate-level runs repeat it on
       flattened netlists, and it already has its 12 runs.
     - medium
     - A checker is bound into ``lane_staging`` in a simulation of the RTL
       on ``workload`` and on the run that ends every lane's block together,
       and is seen to fail with a shallower bound. Every bench run holds its
       block-cycle figure to 512 at the ports. A sequence that fills the
       staging would have been folded into an existing run.
     - ``make staging-bound``: ``workload`` and ``holdoff``, which both end
       every lane's block in the same cycle, deepest lane 39 words against
       42. ``make staging-bound-damaged``: bound 38, fails at lane 5 with 39
       words. Every bench run reports ``block_cycles`` against 512 (406 in
       ``workload``, 399 in the others). No port sequence fills the staging,
       so the mutant stays listed as unkillable (Top-level testbench,
       sections Staging occupancy check and Known survivors).
   * - 29
     - Spares of 1.5% leave less room than the placement spread. 0.0197 mm2
       of spares on the layouts of this outline (1.327 to 1.348 mm2 of cells
       over 2.443 mm2) reads 55.1% to 55.99%, and 1.327 mm2 with release
       2.0's spread of 2% reads 56.2%, over the final window while the die
       is locked.
     - medium
     - About 0.013 mm2 (175 clusters) was decided. The fabric as built has
       230 clusters, 0.0176 mm2 (1.31% of the final cells), because the
       90 um bound needs the full grid. The channel columns alone take 44
       clusters, and sparser grids on release 2.1's final layout left 94 to
       128 um at the core edges and channel ends (Buea-CRX floorplan,
       section Release 2.2 spare cells).
     - The floorplan check's final utilization: 55.1% (1.347 mm2 of cells,
       spares included) on the final layout of release 2.2, window 54 to
       56%. Release 2.1's largest cell area on this outline, 1.348 mm2, with
       the built fabric would read 55.9%, and 1.327 mm2 with release 2.0's
       spread of 2% would read 56.1%, so that spread is not covered.
   * - 30
     - Spares created before the scan stitch stop the placement script. It
       walks the clock of every scan flop back to its source, and a spare
       flop's clock pin is tied to a ``conb_1``. The incremental placement
       would also move the spares off the grid, and FIRM cells return to
       PLACED.
     - medium
     - Spares are created after the incremental placement and
       ``repair_design``, just before detailed placement, as FIXED cells
       with a free site on either side of each ``conb_1``.
     - The first placement of release 2.2, whose picture shows the grid.
       ``make check-floorplan`` counts 230 clusters with every cell FIXED on
       the placed and final layouts of release 2.2, so the ECO round kept
       them fixed. The scan flush of release 2.2's final netlist traces all
       23,967 scan flops on the chains and leaves the 58 spare flops off
       them.
   * - 31
     - Used spare flops fail the scan checks and the chain balance. The scan
       flush and the floorplan check dropped every ``spare_*`` flop from the
       expected set but traced any ``SCD``, so 23,970 traced flops against
       23,967 expected would fail both. The ``clk_smp`` chains hold 1,637
       or 1,638 flops, and a flop added to a 1,638 chain, or both to one
       chain, breaks the spread of one.
     - high
     - Both checks leave out only unused spares. The two ``clk_smp`` flops
       join chains 8 and 10, both of 1,637, and the ``clk_ring`` flop chain
       15.
     - The scan flush of the routed ECO netlist (17 passed, 23,970 flops)
       and the floorplan check's scan items (``clk_smp`` chains of 1,637 to
       1,638). The faults used_spare_off_chain and open_scan_enable.
   * - 32
     - The proofs have no netlist with the change in it. Release 2.3 places
       nothing, so the placed netlist is release 2.2's, which differs from
       the patched RTL at the ``adc_blank`` port register once ``settle`` is
       1, and the by-name proof of placed against routed finds three
       unmatched registers.
     - high
     - The connection list is also applied, unrouted, to release 2.2's
       placed database. The patched RTL is proved against that netlist, and
       it against the routed ECO netlist by register names.
     - ``make settle-equivalence``: both EQUIVALENT. The faults
       used_spare_left_out (a used spare left out of the routed netlist),
       swapped_settle_mux and swapped_routed_gate.
   * - 33
     - Holding every other net blocks the spares' pins and drops the
       trunks' spacing. Logic was routed over the open spare outputs, so a
       held met1 wire can shut a pin in, and held trunk copies lose the
       ``clock_top`` rule's double spacing. Release 2.2 has 20 ps left at
       ``u_range.g_buffer[5]``.
     - high
     - 39 held nets with met1 within 1 um of a used spare pin are freed and
       routed again. The held ``clock_top`` copies are widened by the rule's
       extra 0.3 um on met3 and met4. The ``nets_rerouted`` goal is 94, the
       changed and freed nets of the first ECO layout.
     - The clock check on the ECO layout (SRAM offsets within 0.129 ns of
       plan, ``clk_smp`` insertion 3.907 ns and skew 0.439 ns at ss against
       3.907 and 0.438 ns), the sign-off's ``frozen`` check (88 nets
       rerouted) and its routing check.
   * - 34
     - Antennas cannot be repaired with diodes in a metal-only change. The
       flow's ECO round calls diode repair, which adds cells and fails
       ``cells_added`` and ``base_layers``.
     - medium
     - No diode repair. Repeaters (three ``buf_4`` spares) keep the long
       runs short, the router's layer jumpers mend the rest, and the scratch
       session's antenna check must find nothing before the splice.
     - ``eco/antennas.py`` on the scratch session (0 nets, 0 pins, 6
       jumpers) with its fault antenna_left, and the sign-off's antenna and
       DRC checks on the ECO layout.
   * - 35
     - A leaf near the new flop may be a gated one. Near the ADC interface
       most ``clk_smp`` leaves are behind lane, word or comb gates, and
       ``u_adc.blank_settle`` on lane 0's gated leaf would never give the
       extra cycle with lane 0 idle.
     - medium
     - Each new flop takes the clock leaf, reset net and scan enable of its
       functional neighbour (``u_adc.atten_changed``,
       ``u_cfg.gain_headroom[0]``, ``u_map.gain_headroom[0]``).
     - The sign-off's gate-level runs of the bench on the final ECO netlist
       (the gain run among them, from four start states), the proof of the
       patched RTL against the placed ECO netlist, in which the flop's
       clock is the neighbour's, and the clock check.
   * - 36
     - An existing run writes bit 24. The register-map run writes all ones
       to ``GAIN`` and expects the writable mask ``0x00311FFF``, so with bit
       24 writable it fails, and it leaves ``settle`` at 1.
     - low
     - The bench patch sets the mask to ``0x01311FFF``, and the run writes
       ``settle`` back to 0.
     - The register-map run on the patched RTL, in the sign-off's bench and
       gate-level runs.
