First six-lane placement
========================

This is the first placement of release 2.0 in the slot order of the
floorplan note: range buffers in slots 1, 2 and 5, delay lines and the
coefficient memory in slots 3 and 4, the power memory in the band on the
channel between slots 4 and 5. The netlist is the six-lane synthesis of
111,251 cells (1,100,608 um2, 23,967 flops, 11 macros). The stages ran with

::

    make place BUILD=<build> THREADS=4
    make check-floorplan BUILD=<build> THREADS=4

on the scripts of this change, on the die of 2905.50 x 2075.36 um that the
floorplan note derives. Floorplan, grid, scan swap and placement take under
40 s together at 4 threads, the placement stage about 28 s of it. Timing is at
ss_100C_1v60 in ``func`` with ideal clocks, the scan flops and clock gates in
the netlist, 5% derates and 0.293 ns of uncertainty on ``clk_smp``.

Channels
--------

The first run kept global placement out of the channel mouths only, as
release 1.x did. It missed by 0.632 ns in a lane's NCO:

::

    Startpoint: g_lane[1].u_lane.u_nco.frequency[16]$_DFF_P_
    Endpoint: g_lane[1].u_lane.u_nco.phase[30]$_DFF_P_
         1    0.086    0.382    0.474    9.116 ^ load_slew22662/X (sky130_fd_sc_hd__buf_4)
         1    0.084    0.372    0.608    9.724 ^ load_slew22663/X (sky130_fd_sc_hd__buf_4)
                                        -0.632   slack (VIOLATED)

The phase adder of lane 1 stood in the channel between N1 and N2 at
x = 1005 um, and its register ``phase[30]`` at x = 538 um, west of N1. The
wire between them ran round the macro through the band, and repair drove it
with two ``buf_4``. The channels are 683 um long with 20.1 um of rows, and
global placement counts a net across a macro as if it crossed it, so it
filled them with lane logic. The floorplan now puts a soft blockage over each
whole channel, from the core edge to 20 um into the band. The capture
registers are placed there by hand before the incremental placement, and
repair can still add buffers there.

========================================= ================ ================
figure                                    mouths only      whole channels
========================================= ================ ================
WNS, TNS (ns)                             -0.632, -1.027   -0.118, -0.172
worst lane path                           NCO phase adder  mixer product
global-route overflow, first routes       20,444 tracks    10,470 tracks
global-route overflow, final              0                0
tightest gcell                            117% at          112% at
                                          (2415, 1573)     (1021, 1270)
die above 100% of routing capacity        0.9%             0.6%
global-route wire length (um)             8,167,446        7,893,744
========================================= ================ ================

Results
-------

The figures below are from the second run.

============================================ ==============================
figure                                       value
============================================ ==============================
cell area, after the scan swap               1.251 mm2
cell area, placed                            1.337 mm2
utilization, placed                          51.9% (window 50 to 54%)
repair_design                                648 buffers, 273 resized
capture registers at their dout pins         338
ADC port registers at their pins             21
WNS, TNS (ss, ideal clocks)                  -0.118 ns, -0.172 ns
placed electrical violations                 1 slew, 5 capacitance
floorplan check                              PASS, 18 items
============================================ ==============================

Worst path of each unit (``reports/placed_groups.rpt``):

============ ================================================================= ========
unit         endpoint                                                          slack ns
============ ================================================================= ========
lanes        ``g_lane[3].u_lane.u_mixer.product_i[26]``                        -0.12
channelizer  ``u_chan.u_fft.product_ri[27]``                                   +0.29
range        ``u_range.u_fft.product_real_wr[31]``                             +0.37
excision     ``u_exc.square_imag_2[31]``                                       +0.43
output FIFO  ``u_fifo.words[24][15]``                                          +0.63
scheduler    ``u_sched.pps_missed[10]``                                        +0.88
ADC port     ``u_adc.atten_changed``                                           +1.10
ports        ``adc_blank``                                                     +2.22
settings     ``u_cfg.overrange_low[15]``                                       +2.26
============ ================================================================= ========

Four endpoints fail, all in the lane mixers' products: ``product_i[26]`` of
lane 3 (-0.118 ns), ``product_q[21]`` of lane 5 (-0.044 ns), and
``product_i[26]`` and ``product_i[25]`` of lane 1 (-0.010 and -0.001 ns). The
worst runs from ``u_mixer.sample_delayed[1]`` through 28 cells of the
multiplier and its adder tree and arrives at 9.10 ns. Its nets are short (no
load over 0.051 pF), so the cause is logic depth, not place. It is within 5%
of the period (0.49 ns). A pipeline stage in the mixer's product would remove
it in the RTL. Repair of timing starts at the clock tree stage and was not run
here.

The electrical report lists the ``din0[6]`` pin of delay line 1 (slot S4) at
a slew of 0.91 ns against 0.75 ns, driven by a ``buf_1`` at the channel's
mouth 141 um away, and five of its ``dout0`` pins 0.00 pF over their
0.03 pF limit. The clock tree stage repairs these again.

Units
-----

.. image:: ../doc/placement_six_lanes.png
   :width: 640

The picture is the placed DEF of the second run, drawn by
``flow/picture.tcl`` under ``openroad -gui`` with ``QT_QPA_PLATFORM=offscreen``
and reduced to 640 pixels and 64 colours for ``doc/placement_six_lanes.png``.
Cells and macros are coloured by the first name of their instance path: lanes
0, 2 and 4 green, lanes 1, 3 and 5 dark green, channelizer yellow, excision
cyan, range compression magenta, output FIFO red, ring, map, settings and
scheduler purple, ADC port blue. Logic that synthesis left unnamed is grey,
most of it in the multipliers' round clusters. The channels hold only their
capture registers and repair buffers.

Centres of the named cells, from ``flow/place.tcl``:

============ ======= ==================
unit         cells   centre (um)
============ ======= ==================
lanes 0 to 5 2,719   x 187 to 898, y 409 to 1391
channelizer  2,057   (1954, 1197)
excision     660     (2480, 1182)
range        1,695   (1778, 841)
output FIFO  1,248   (2768, 908)
map          905     (1689, 1123)
settings     874     (1464, 1133)
============ ======= ==================

The channelizer's centre lies in the north half of the band at
x = 1954 um, between the delay lines of slots 3 and 4 and under the bay of
the coefficient memory, where its FFT stands. Range compression fills the
south half of the band from x = 1,280 to 2,450 um. Its FFT centre is
(1672, 788) um, in the middle of the band and not at the east end: four of
its six buffers are in slots 1 and 2. The lanes' cells reach x = 1,260 um
(95% of them) and 1,375 um (98%), short of the 1,450 to 1,813 um that the
floorplan note derives for the final layout at 55%, since the placed design
is at 51.9%.

The longest net from a channelizer capture register to the MAC runs 962 um,
from ``u_chan.u_mac.g_line[2].u_line.read_data[13]`` in the channel between
N2 and N3 (x = 1491, y = 1659 um) to the delay-line select ``_133986_`` at
(1667, 873) um, near the two delay lines of the south tier. Its register's
output has +6.374 ns of slack, so the north delay line costs nothing at this
stage. The SRAM read paths from the clock pins to the capture registers
have +3.53 to +3.74 ns with ideal clocks, and the paths into the SRAM pins
+2.44 ns and more.

Congestion around the power memory
----------------------------------

Global routing of the placed design ends with no overflow on the whole die,
so none near the power memory. Its tightest gcell is at the mouth of the
channel between N1 and N2, at 112% of what detailed routing can fill, and
0.6% of the die is above 100%. The router reports no map, so the map is
OpenROAD's RUDY estimate from the placed nets' boxes, drawn and dumped by
``flow/picture.tcl`` (``CONGESTION_PICTURE``).

======================================== ========== ======= ======
RUDY, 6.9 um cells                       cells      mean %  max %
======================================== ========== ======= ======
within 120 um of the power memory's halo 5,040      49.8    104.3
west of it                               945        50.6    104.3
east of it                               945        50.6    97.5
south of it                              1,575      49.6    90.6
north of it                              1,575      48.9    98.5
band outside the power memory (median)   26,555     48.3    121.0
======================================== ========== ======= ======

The ring round the power memory is no busier than the rest of the band. Its
peak is at the north-west corner (2122, 1198) um, where the channelizer's FFT
meets the excision.

Checks seen to fail
-------------------

The floorplan check was run on a copy of the placed DEF in which slots S2
and S3 swap their macros (``u_range.g_buffer[1]`` and
``u_chan.u_mac.g_line[0]``, both turned the same way):

::

    FAIL macro slots: south slot 2 holds u_chan.u_mac.g_line[0].u_line.u_macro, the plan has u_range.g_buffer[1].u_buffer.u_macro; south slot 3 holds u_range.g_buffer[1].u_buffer.u_macro, the plan has u_chan.u_mac.g_line[0].u_line.u_macro
    FAIL floorplan: 1 failed

A copy with the south delay lines in ``FE`` instead of ``E`` failed
``macro orientation``. ``flow/pdn.tcl`` was run on a copy of the floorplan
database in which the coefficient memory's ``vccd1`` was taken off ``VDD``
and out of the global connections, and stopped:

::

    pdn: u_chan.u_mac.u_coef.u_macro                vccd1     0 vias
    Error: pdn.tcl, 217 pdn: 1 macro supply pins are not joined to the grid

Not run
-------

The clock tree, routing and the later stages were not run, and nor was any
sign-off check beyond the early one. ``signoff run --early`` on the placed
DEF passed lock, placement, constrained, exceptions and sdc (SIGNOFF
PARTIAL). The IR drop figures of the floorplan note are estimates. The SRAM
path slacks rest on the SRAMs' typical-only model and are estimates too.
