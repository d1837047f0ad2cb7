Pin plan by interface and bit order
===================================

Release 1.0 gave each edge a region and let ``place_pins`` choose the order
inside it. The buses left the block in string order (``adc_data[0]``,
``[10]``, ``[11]`` and so on), and on the east edge the range output and the
ring were interleaved over 240 um. Since ``8feca8d`` the floorplan computes
every pin's place from the port lists (floorplan note, section Pins), and
``scripts/check_floorplan.py`` holds the placed DEF to that order. On the
release 1.0 placement it reads::

   FAIL pin order: W edge: pin 7 from the south end is adc_data[0], the plan has clk_smp (smp_clock);
   E edge: pin 1 from the south end is ring_in_data[6], the plan has clk_ring (ring); S edge: pin 1
   from the west end is scan_in[0], the plan has scan_en (scan mouth 1)

Each step below was judged at placement and global route, then taken
through to the ECO from the same synthesized netlist. Timing is at
ss_100C_1v60 in ``func``, by the ECO round's own extraction, and the port
figures come from ``scripts/port_slacks.tcl`` on the final database.

============================================ ============= ============== ================= ==============
figure                                       release 1.0   pins grouped   ADC registers at  slew repair in
                                             (``8333017``) (``8feca8d``)  pins (``1d5d845``) ECO (``04109f8``)
============================================ ============= ============== ================= ==============
overflow, global route at placement          58 tracks     3 tracks       5 tracks          5 tracks
overflow, global route before routing        1 track       9 tracks       4 tracks          4 tracks
setup after detailed routing                 +0.126 ns     +0.044 ns      +0.198 ns         +0.198 ns
setup after the ECO round                    +0.020 ns     -0.031 ns      +0.079 ns         +0.079 ns
hold after the ECO round (ff)                +0.157 ns     +0.158 ns      +0.157 ns         +0.157 ns
slew or capacitance misses after the ECO     ``-``         ``-``          7                 0
ADC output arrival after the pin edge        5.446 ns      5.499 ns       4.977 ns          4.977 ns
ADC output setup slack                       +0.785 ns     +0.853 ns      +1.464 ns         +1.464 ns
ADC input setup slack                        +0.372 ns     +0.822 ns      +0.783 ns         +0.783 ns
range output setup slack                     +6.552 ns     ``-``          +6.512 ns         +6.512 ns
router DRC after detailed routing            0             0              0                 0
============================================ ============= ============== ================= ==============

The release 1.0 column was measured on the build of ``8333017`` with the
same scripts. A dash is a figure that step did not measure.

ADC port registers
------------------

With the pins grouped alone, the ADC output path at ss was::

   3.536  ^ u_adc.adc_atten[3]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   4.338  ^ u_adc.adc_atten[3]$_DFF_PP0_/Q   cap 0.019
   4.597  v rebuffer1720/Y (sky130_fd_sc_hd__inv_4)   cap 0.075
   4.957  ^ rebuffer1721/Y (sky130_fd_sc_hd__inv_4)   cap 0.077
   5.498  ^ output16987/X (sky130_fd_sc_hd__clkbuf_1)
   5.499  ^ adc_atten[3] (out)

The six attenuator and blanking registers stood at x = 632 to 644 um, beside
the gain logic, and drove two long wires to the pin. ``flow/place.tcl`` now
places the 21 registers behind the ADC data pins just inside the west edge,
level with their pins, and holds them there through the timing-driven
placement, as it does the SRAM capture registers. The arrival fell by
0.52 ns and setup after the ECO came back above release 1.0. The first
layout's miss (-0.031 ns at ``u_chan.u_fft.a_imag[6]``, in the band gap)
was gone with it.

Slew on the routed wires
------------------------

The sign-off's electrical check on the layout of ``1d5d845`` failed on five
pins at ss, worst ``_126406_/Y`` at 0.769 ns against 0.75 ns. The ECO round
only repaired setup and hold misses. It now counts slew and capacitance
misses by its own extraction too (7 on that layout) and runs
``repair_design`` in the same round, which left none.

Still open
----------

* Global routing before detailed routing leaves 4 tracks of overflow, one
  more than release 1.0's single track: one edge at the coefficient memory's
  south-west corner (capacity 13, usage 14, as before), one in the band gap's
  north end, and two in the channel between N2 and N3, all on nets of the
  channelizer's FFT. Detailed routing ends with no violation.
* The clock check reads the delay line ``u_chan.u_mac.g_line[0]``'s ``clk0``
  pin at -1.149 ns against its plan of -1.000 ns at ss, 1 ps inside the
  150 ps target. The ECO pads a branch only when a delay cell brings it
  within 80 ps past its plan, and the smallest cell (0.21 ns) does not for a
  branch 0.121 ns early on average. Two changes were tried on this layout
  and taken out. Passing the plan by up to 100 ps put ``clkbuf_4`` in front
  of the coefficient memory's branch, whose mean then read -0.864 ns
  (0.136 ns late). Adding ``buf_8`` at 0.16 ns to the table put it in front
  of five branches. On the three channelizer branches it added 0.18 to
  0.26 ns on the routed wires, and the second delay line's mean read
  -0.845 ns, 0.155 ns late. The tree's
  spread of the early branches at ss (-0.945 to -1.128 ns by the ECO's
  means) is the cause, and it was not narrowed.
