First synthesis and the lane count
==================================

We synthesized the whole RTL at full size for every lane count around the
plan, flat, with every register kept, at ss_100C_1v60 and the functional
constraints. The RTL was commit ``bcee984`` with the channelizer and
excision of commit ``d0c4f7e`` and the ring units then in progress; the
ring units are about 1,800 flops of the total.

======= ========= ========= ======== ====== ============== ==============
LANES   cells     logic     flops    SRAMs  cell area um2  estimated WNS
======= ========= ========= ======== ====== ============== ==============
3       70,670    69,637    14,851   7      694,916        not recorded
4       85,021    83,963    17,873   8      829,277        -0.18 ns
5       97,452    96,037    20,941   10     965,201        -0.21 ns
6       110,273   108,686   23,963   11     1,100,312      -0.21 ns
======= ========= ========= ======== ====== ============== ==============

The cell count is the synthesis's own, macros left out. The slack is the
synthesis estimate with ideal clocks, and its worst path is the port path
from the ``adc_atten`` register to its pin, whose 3.4 ns inside the block
the estimate charges with a clock tree.

A lane costs about 13,000 cells, not the planned 10,000, because its 48-word
staging is in flops and each lane also adds a range buffer's share of the
read multiplexer, a slot in the register map and a delay-line memory every
second lane. The back end came out larger too, mostly the 32-point FFT's
register array with two read and two write ports (about 10,000 cells).

Decision
--------

The plan sets ``LANES`` to the count nearest 90,000 cells within 3 to 8.
That is 4 lanes at 85,021 cells (5 lanes are 7,452 over, 4 lanes 4,979
under). ``LANES`` is therefore 4, with four range buffers, two delay-line
memories and the coefficient and power memories, eight SRAMs in all.

With four lanes the tiers of rotated macros no longer leave room for the
power SRAM in the band, so the floorplan is redrawn (see the floorplan
note). The test cases were regenerated for four lanes.

Release 2.0
-----------

The six-lane derivative was synthesized at ``LANES = 6`` from the RTL of
release 1.2 with its patch folded in (commit ``f681b8b``), with the same
script and constraints: 111,251 cells (109,711 logic, 23,967 flops, 9 clock
gates), 11 SRAMs and 1,100,608 um2, in 23 s at four threads. The clock
estimate missed by 0.21 ns on the same ``adc_atten`` port path as before.
That is 978 cells more than the six-lane trial above, mostly release 1.2's
headroom logic and the register map's six slots, and under the locked
ceiling of 180,000.
