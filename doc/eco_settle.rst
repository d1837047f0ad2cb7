GAIN.settle ECO
===============

This is the note of release 2.3, which was built at commit ``9e35a5e``.
Release 2.4 carries the same function in its sources, on a new layout.
Release 2.3 adds the ``GAIN.settle`` field (specification, section Gain loop
and blanking strobe) to the signed-off release 2.2 layout with release 2.2's
spare cells and metal alone. No cell is added, removed, moved or resized, so
the base layers of release 2.2 serve unchanged. At that commit the RTL,
scripts and database of release 2.2 stay as they are, and ``make`` rebuilds
them. The change lives in ``eco/``: patches to the RTL, the model and the
testbench, scripts that make the change on the routed release 2.2 database,
and the sign-off configuration ``signoff/buea_crx6sp-settle.toml``.

Flow
----

Each stage is stamped with its inputs, as the base flow is, and saves what
it makes under ``build/eco/``.

================ ======================= ===========================================
stage            script                  result
================ ======================= ===========================================
patched sources  ``eco/eco.mk``          a copy of ``rtl``, ``model``, ``tb`` and
                                         ``tests`` with the three patches applied
synthesis        the frozen synthesis    ``build/eco/synth/buea_crx.v``, the
                 script                  reference for the sign-off's ``equiv``
plan             ``eco/settle.tcl``      spares picked, chain places, and the
                                         connection list ``connections.tcl``
patched layout   ``eco/layout.tcl``,     the list applied to ``8_eco.odb``, the
                 ``eco/apply.tcl``       wiring of the changed and freed nets taken
                                         off, ``9_patched.def``
scratch route    ``eco/route.tcl``       those nets routed with every other net
                                         held, ``9_scratch.def``
splice           ``eco/splice.py``       their wiring in the patched DEF, which is
                                         the final ``buea_crx.def``
final database   ``eco/final.tcl``       ``9_settle.odb``, the routed netlist and
                                         timing at both corners in both modes
GDS              ``flow/gds.py``         ``build/eco/pnr/buea_crx.gds``
proof netlist    ``eco/logic.tcl``       the same list on the placed release 2.2
                                         database, ``build/eco/placed.v``
================ ======================= ===========================================

The logic
---------

The change was mapped onto the spare mix by hand, from the release 2.2
netlist. Every signal that it reads is named in ``eco/settle.tcl`` by the
cell pin that drives it, or by the register input that reads it, so that the
same list applies to the placed and to the routed database. The functions of
those taps were read off the netlist and are proved by the equivalence checks
below.

============= ========================= ===========================================
tap           pin                       signal
============= ========================= ===========================================
write_gain    ``_108731_/X``            a ring write to ``GAIN`` (0x0105)
write_data_24 ``u_ring.hold[8]/Q``      ``write_data[24]``
read_gain     ``_074027_/Y``            the ring address is 0x0105
read_byte_3   ``_073840_/Y``            the read word's top byte goes out this edge
read_old      ``ring_out_data[0]/D``    release 2.2's next ``ring_out_data[0]``
reload_gain   ``_080086_/Y``            the reload is at group 0, item 3 (``GAIN``)
reload_idle   ``rebuffer15359/X``       low when a reload word is launched
reload_old    ``settings_data[24]/D``   release 2.2's next ``settings_data[24]``
held_data_24  ``u_cfg.held_data[24]/Q`` the held settings word, bit 24
load_gain_n   ``_117342_/Y``            low when ``clk_smp`` applies ``GAIN``
atten_changed ``u_adc.atten_changed/Q`` the attenuator stepped
adc_old       ``adc_blank/D``           release 2.2's next ``adc_blank``
============= ========================= ===========================================

Each OR into an existing register input is exact, because the term added is
zero whenever release 2.2's logic chose another source. At a reload of
``GAIN`` the old ``settings_data[24]`` input is 0, and when the ring sends a
read word's top byte for 0x0105 the old ``ring_out_data[0]`` input is 0.

Spares used
-----------

The plan takes, for each new cell, the free spare of its type nearest the
cells it joins. A tap that a weak cell drives (``_0`` or ``_1``) weighs eight
times as much, so that its reader stands beside it, and a repeater takes the
spare nearest the middle of its run. The distance is the largest Manhattan
distance to a joined cell, from ``build/eco/pnr/plan.log``.

============== ====================== =============== ======== ======================
role           spare                  place (um)      farthest function
============== ====================== =============== ======== ======================
map_settle     ``spare_092_sdfrtp_1`` 1579.4, 907.1   127.6    ``u_map.gain_settle``
map_load       ``spare_114_mux2_2``   1574.8, 1024.1  121.6    its load on a write
read_nand      ``spare_114_nand2_2``  1578.0, 1026.8  121.1    read of 0x0105 and the bit
read_and       ``spare_114_inv_2``    1584.9, 1026.8  6.9
read_nor       ``spare_092_a21oi_2``  1584.9, 901.7   125.1    OR into ``ring_out_data[0]``
read_or        ``spare_092_inv_2_2``  1582.6, 904.4   47.1
reload_nand    ``spare_092_nand2_2``  1574.4, 904.4   144.7    reload of ``GAIN`` and the bit
reload_and     ``spare_112_nor2_2``   1331.9, 1024.1  362.1    and its launch
reload_drive   ``spare_112_buf_4``    1334.5, 1024.1  2.5      repeater
reload_nor     ``spare_134_nor2_2``   1331.9, 1143.8  122.2    OR into ``settings_data[24]``
reload_or      ``spare_134_inv_2``    1336.5, 1143.8  31.5
cfg_settle     ``spare_132_sdfrtp_1`` 1098.3, 1146.5  83.1     ``u_cfg.gain_settle``
cfg_drive      ``spare_132_buf_4``    1102.6, 1143.8  7.1      repeater
cfg_load       ``spare_134_mux2_2``   1336.5, 1141.0  243.7    its load on apply
adc_settle     ``spare_108_sdfrtp_1`` 861.8, 1026.8   48.1     ``u_adc.blank_settle``
adc_nand       ``spare_108_nand2_2``  859.5, 1024.1   362.8    settle and the last step
adc_drive      ``spare_108_buf_4``    864.3, 1024.1   4.8      repeater
adc_repeat     ``spare_104_buf_4``    387.8, 1024.1   476.6    repeater, middle of the run
adc_old_n      ``spare_101_inv_2``    25.5, 1026.8    10.0
adc_or         ``spare_101_nand2_2``  18.6, 1026.8    7.7      OR into ``adc_blank``
============== ====================== =============== ======== ======================

Seventeen gates and three flops of eight clusters. The ``adc_blank`` port
register stands at the west edge, 850 um from the attenuator, so its term
crosses the die in three strong stages. A first pick without weights and
repeaters left 21 pins over the 0.75 ns slew limit (up to 2.74 ns, on the
``o21ai_0`` in front of ``settings_data[24]``). The release 2.2 buffers
``rebuffer14176`` and ``rebuffer2422`` stay in the old paths, and the taps
read their outputs.

Each spare flop takes the clock leaf, reset net and scan enable of its
functional neighbour: ``u_map.gain_headroom[0]`` (``clknet_leaf_44_clk_ring``),
``u_cfg.gain_headroom[0]`` (the settings gate's copy 2, leaf 2) and
``u_adc.atten_changed`` (``clknet_leaf_0_clk_root_wne_2_clk``, ungated).

Scan chains
-----------

Each new flop goes into a chain ahead of the chain flop nearest to it. The
two ``clk_smp`` flops take two different chains of the shorter length, so
that the domain's 14 chains stay within one flop of each other.

============== ======= ============= =========================================== ========
flop           chain   length        ahead of                                    distance
============== ======= ============= =========================================== ========
map_settle     15      975 to 976    ``u_map.copy_bins_dropped[27]``             14.7 um
cfg_settle     10      1637 to 1638  ``u_cfg.pps_period[13]``                    142.9 um
adc_settle     8       1637 to 1638  ``g_lane[0]...g_word[24].word[8]``          5.5 um
============== ======= ============= =========================================== ========

No chain end moves, so none ends on a synchroniser's first stage.

Routing
-------

The list changes the pins of 55 nets: the 20 new nets, the taps, the clock
leaves, reset and scan enable nets of the three neighbours, the scan nets
and the tie nets of the used clusters. The spares' outputs were open, and
other nets were routed over their pins, so 39 held nets with met1 within
1 um of a used spare pin are freed too. Of the 94, three are left with a
single pin (the ``_hi`` tie nets of the used flop clusters), so 91 are
routed. The sign-off's ``frozen`` check counts 88 rerouted nets, under the
goal of 94.

The scratch session reads the patched DEF, turns each of the 119,801 other
nets into special wiring with its 2.2 million shapes as they stand, and
routes only the 91. The held copies of the ``clock_top`` nets are widened by
the rule's extra 0.3 um on met3 and met4, so a new wire keeps the spacing the
tree was built with. The widened copies leave 6 spacing violations between
held shapes, which stay in the scratch session. The splice fails on any
violation that touches a rerouted net, and on any change of the components.

============ ============
layer        new wiring
============ ============
met1         2,702 um
met2         3,529 um
met3         4,935 um
met4         1,625 um
met5, via4   none
============ ============

The router found 6 antenna violations after its first passes and mended
them with 6 layer jumpers, in metal alone. ``check_antennas`` in the scratch
session then finds no net and no pin over the ratio, and ``eco/antennas.py``
fails the stage otherwise. No diode is inserted, and the splice would fail
on any new component.

Proofs
------

Both follow release 1.2's scheme (``make settle-equivalence``).

* The patched RTL against ``build/eco/placed.v``, the connection list on the
  placed release 2.2 database: EQUIVALENT, with registers free, in 242 s.
* The routed ECO netlist against that netlist, register by register with
  the chains free: EQUIVALENT in 2 s.

Both netlists leave out only the 2,338 unused spares. The 20 used spares are
logic. Removing the used spare flop ``spare_108_sdfrtp_1`` from the routed
netlist fails the second proof and breaks chain 8 in the scan flush, and
swapping the data inputs of ``spare_134_mux2_2`` in the placed netlist fails
the first. Both are sign-off faults.

Results
-------

The sign-off figures and their run are in the Status table of the README
and in ``runs/release_2_3.rst``. The own checks on the ECO layout:

================================ ==============================================
check                            result
================================ ==============================================
floorplan, final                 0 failed, 55.1%, 20 spares in use (3 flops)
scan flush                       17 passed, 23,970 flops on 16 chains
clock check, ss / tt / ff        0 failed, insertion 3.907 / 2.134 / 1.417 ns,
                                 skew 0.439 / 0.239 / 0.162 ns
SRAM offsets                     within 0.129 ns of plan at ss
hold buffers                     713, 0.25%, none added
four-state check, patched RTL    RESETX PASS, 342 gates
hand-off views                   read back at three corners, 0 failed
================================ ==============================================
