Outline, global routing and the ECO's parasitics
================================================

Outline at 55%
--------------

The final layout of ``75bd66f`` held 1.057 mm2 of cells over 1.971 mm2
outside the macros and halos, 53.6%. The outline was redrawn from that
figure at 55% and 1.40:1, with 640 rows (``811a323``, derivation in the
floorplan note, section Outline and utilization).

================================ ================= =================
figure                           ``75bd66f``       ``095bae4``
================================ ================= =================
die                              2482.82 x 1773.44 2467.58 x 1762.56
die area                         4.403 mm2         4.349 mm2
free core                        1.971 mm2         1.912 mm2
placed cells, utilization        1.013 mm2, 51.4%  1.015 mm2, 53.1%
final cells, utilization         1.057 mm2, 53.6%  1.065 mm2, 55.7%
================================ ================= =================

``python3 scripts/check_floorplan.py --stage final`` reads 55.7% against its
54 to 56% window. The placed window moved from 47 to 53% to 50 to 54%, since
the placed design of the new outline reads 53.1%. The sign-off's goal on
``die_area_um2`` reads 4,349,260 um2 against 4,300,000 to 4,370,000.

Global-route overflow
---------------------

Detailed routing starts from the global route, which reports the gcell edges
over their adjusted capacity and writes them to
``build/pnr/reports/route_congestion.rpt``. Each attempt was judged at global
route and run through to the ECO from the same netlist.

======================== ========= ============================================ ===============
attempt                  overflow  where                                        setup after ECO
======================== ========= ============================================ ===============
new outline alone        21 tracks gap between the band memories, north end, at +0.012 ns
                                   the coefficient memory's north-east corner
half of the gap blocked  2 tracks  coefficient memory's south-west corner;      +0.111 ns
                                   north of the power memory
three quarters blocked   3 tracks  band north of the memories                   -0.025 ns
half, and pin fronts     41 tracks north channel mouth between N2 and N3        +0.037 ns
half, final layout       1 track   coefficient memory's south-west corner       +0.020 ns
======================== ========= ============================================ ===============

"Pin fronts" is a soft blockage in front of the band memories' control pins.

The first report listed nets of the channelizer's FFT and the east clock
trunk on vertical edges at the gap's north end: every route between the
band's south and north halves east of the middle passes that 162 um gap,
where the FFT also sits. Holding global placement to half the gap's rows
(``811a323``) took the overflow from 21 to 2 tracks and lifted setup after
the ECO from +0.012 to +0.111 ns. Wider, the blockage pushed the FFT further
out and cost setup. A soft blockage 20 um deep in front of the band
memories' control pins, meant for the remaining track at the coefficient
memory's corner, moved the cells into the north channel mouth and made 41
tracks of overflow, so it was taken out.

The remaining track is one horizontal edge (capacity 13, usage 14) at the
coefficient memory's south-west corner, where its port-0 control pins turn
in. Detailed routing ends with no violation, and the sign-off's routing
check finds no open, short or rule violation. Zero overflow at global route
was not reached in three attempts.

Parasitics of the ECO round
---------------------------

The ECO round used to read the parasitics of the last sign-off run where it
found any, so a working tree and a clean checkout built different layouts.
Since ``e984d37`` it extracts the routed database itself with the kit's max
rules at ss and min rules at ff, as the clock check and the sign-off do. The
final DEF of a clean clone of ``68eed49`` with ``build/`` empty
and of the working tree at the same commit had the same SHA-256.

========================== ============================= ===========================
figure, same layout        ECO's extraction              sign-off
========================== ============================= ===========================
setup, func, ss            +0.020 ns                     +0.217 ns
hold, func, ff             +0.157 ns                     +0.176 ns
========================== ============================= ===========================

Both name the same worst setup path, from ``u_chan.u_fft.stage[*]`` to
``u_chan.u_fft.b_imag[16]``, and the ECO's extraction and timer read it
0.2 ns slower than the sign-off's. Where on the path the difference lies was
not examined. It is on the safe side, so no calibration is applied, and the
ECO repairs somewhat more than the sign-off needs.
