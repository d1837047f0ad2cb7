Buea-CRX specification
======================

Buea-CRX is the signal-processing core of the oblique sounder network
receiver. It takes one 14-bit real ADC sample in every ``clk_smp`` cycle
(102.4 MHz), dechirps it against the sweeps of ``LANES`` transmitter slots in
parallel, splits each lane into 32 sub-bands, blanks bins that hold a swept
broadcast carrier, and range-compresses 16 frames per sub-band into 512 range
bins per lane per dwell. The bins leave on a 32-bit valid/ready port in the
host fabric clock ``clk_fab``. Settings and coefficients arrive on a byte-wide
register ring in ``clk_ring``. The block is one flat sky130hd level,
``buea_crx``.

``LANES`` is a top-level parameter that the RTL accepts from 3 to 8.
Releases 1.0 to 1.2 are built with four lanes. Release 2.0 carries the
function of release 1.2 with six lanes and 11 SRAM macros: six range
buffers, three delay-line memories, the coefficient memory and the power
memory. Figures below are given for six lanes unless a section says
otherwise. The reference model's lane-count budgets derive the figures
that depend on ``LANES`` for any count.

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. The port-level behaviour is in the interface
description and the register ring in the register map. Both are part of this
specification.

Notation
--------

All arithmetic is on two's-complement integers.

* ``rnd(x, s)`` is ``floor((x + 2**(s-1)) / 2**s)`` for ``s`` of 1 or more
  (round half up, then arithmetic shift right).
* ``sat(x, w)`` clamps ``x`` to ``[-2**(w-1), 2**(w-1) - 1]``.
* ``wrap(x, w)`` keeps the low ``w`` bits of ``x`` as a signed number.
* ``bitrev5(j)`` and ``bitrev4(j)`` reverse the 5 or 4 bits of ``j``.
* ``rotl9(a, r)`` rotates the 9-bit value ``a`` left by ``r`` bits.
* A complex word ``{I16, Q16}`` holds I in bits 31:16 and Q in bits 15:0.

Clocks and edges
----------------

Every register is clocked on the rising edge. Edges of ``clk_smp`` are
numbered, and "the sample taken at edge E" is the value of ``adc_data`` that
the port register captures at edge E.

========== =============== ============================================
clock      frequency       use
========== =============== ============================================
clk_smp    102.4 MHz       sample clock, all signal processing
clk_fab    62.5 MHz        range output port, asynchronous to clk_smp
clk_ring   20 MHz          register ring, asynchronous to both
========== =============== ============================================

In scan shift all three run at 25 MHz. There are no generated clocks. Slow
work runs on clock enables, so no path is multicycle.

Rates
-----

A lane's CIC decimates by 256, and every later stage keeps the number of
words. A block of 32 CIC outputs becomes one frame of 32 bins, and 16
frames become the 512 range bins of a dwell. A lane's output rate is
therefore its CIC rate.

============================== ============================ =========================
quantity                       derivation                   value
============================== ============================ =========================
lane rate                      102.4 MHz / 256              400 kS/s complex
block, one frame per lane      32 x 256 cycles              8192 cycles (80 us)
dwell                          16 x 8192 cycles             131,072 cycles (1.28 ms)
range bins per lane and dwell  16 x 32                      512
output of one lane             512 bins / 1.28 ms           0.4 Mword/s
output of six lanes            3072 bins / 1.28 ms          2.4 Mword/s
output port                    one word per ``clk_fab``     62.5 Mword/s
============================== ============================ =========================

Six lanes use 3.84% of what the port can take. At the full port rate a
lane's 512 words could leave in 8.19 us (839 ``clk_smp`` cycles) and six
lanes' words in 49.2 us (5,033 cycles). The range readout sets a slower
pace than the port. It issues a column of 16 reads through the range FFT
about every 49 cycles, so six readouts that start together take about
9,400 cycles, more than the 8,192 cycles between frames. Nothing is lost,
because each readout only has to stay one frame (two columns) ahead of the
next dwell's writes (see Range readout). The host may take words more
slowly. The lowest rate at which nothing is lost is derived with the range
readout.

Time base and sweep schedule
----------------------------

PPS and the time count
~~~~~~~~~~~~~~~~~~~~~~

``pps_in`` is asynchronous. It passes a two-stage synchroniser and a rising
edge detector. Let ``E_p`` be the first ``clk_smp`` edge that samples
``pps_in`` high after it was sampled low. The pulse is *accepted* when the
time-valid flag is clear, or when the number of edges ``n`` from the last
accepted pulse's ``E_p`` to this one satisfies
``PPS_PERIOD - PPS_TOL <= n <= PPS_PERIOD + PPS_TOL``. Any other pulse is
ignored and counted in ``PPS_IGNORED``.

An accepted pulse restarts the 27-bit time count and sets the time-valid
flag. The count is 0 at edge ``E_p + 3``, the flag is set from that edge,
and the count rises by one at every edge after that. If no pulse is
accepted with ``n`` up to ``PPS_PERIOD + PPS_TOL``, no slot starts from edge
``E_p + PPS_PERIOD + PPS_TOL + 1`` until a pulse is accepted again. The
time-valid flag (``STATUS`` bit 0) is cleared and ``PPS_MISSED`` counts one
at the next edge, ``E_p + PPS_PERIOD + PPS_TOL + 2``. If a write lowers
``PPS_PERIOD + PPS_TOL`` to ``W - E_p - 2`` or less, where ``W`` is the edge
at which the working copy changes, that edge has already passed. No slot
then starts from ``W``, the flag is cleared and ``PPS_MISSED`` counts one at
``W + 1``, and a pulse first sampled high at ``W`` or later is accepted as a
first pulse. The count keeps running and wraps at 2**27. A ``clk_smp``
reset clears the flag.

``PPS_PERIOD`` defaults to 102,400,000 and ``PPS_TOL`` to 256 cycles. With
these values the window is 2.5 us either side of one second, so pulses are
accepted as long as ``clk_smp`` stays within 2.5 ppm of GPS time. The count
wraps after 134,217,728 cycles (1.31 s), later than the missing-pulse edge.

The rules give the cases below, with ``P`` for ``PPS_PERIOD``, ``T`` for
``PPS_TOL`` and ``n`` as above.

=========== ============================== ==================================================
case        condition                      result
=========== ============================== ==================================================
first pulse flag clear                     accepted, count 0 at ``E_p + 3``, flag set
in window   flag set, ``P - T <= n``       accepted, count restarts, flag stays set
            and ``n <= P + T``
early       flag set, ``n < P - T``        ignored, ``PPS_IGNORED`` counts one, count and
                                           flag go on
missing     no accepted pulse with         no start from edge ``E_p + P + T + 1``, flag
            ``n <= P + T``                 cleared and ``PPS_MISSED`` counting one at the
                                           next edge, count and running sweeps go on
late        ``n > P + T``                  the missing rule has already cleared the flag,
                                           so the pulse is accepted as a first pulse
shortened   a write lowers ``P + T`` to    no start from ``W``, flag cleared and
            ``W - E_p - 2`` or less        ``PPS_MISSED`` counting one at ``W + 1``, a pulse
                                           from ``W`` on is a first pulse
reset       ``rst_smp_n``                  flag clear, count and counters 0, the next
                                           pulse is a first pulse
=========== ============================== ==================================================

Note the two boundaries. A pulse at ``n = P + T`` is accepted and no miss is
counted. A pulse at ``n = P + T + 1`` is counted as missed and accepted as a
first pulse.

Slot starts
~~~~~~~~~~~

Slot ``s`` (0 to ``LANES - 1``) feeds lane ``s``. The slot starts a sweep at
the edge ``E`` at which the time count equals ``START_COUNT[s]``, if at that
edge the time-valid flag is set, ``SLOT_CTRL[s].armed`` is 1,
``SLOT_CTRL[s].length`` is not 0 and the lane is not busy (sweeping, or
holding samples that the channelizer has not yet taken). The sample taken
at edge ``E`` is sample 0 of the sweep. A sweep lasts ``length`` dwells,
that is ``length * 131072`` samples, and the lane is then idle until its
next start. The lane takes ``START_FREQ``, ``RATE`` and ``length`` at the
start, and later writes apply to the next sweep.

Since the count restarts at each accepted pulse, an armed slot starts once
a second. A sweep that is running when the flag clears runs to its end.

Dechirp lane
------------

Each lane holds a chirp NCO, a mixer, a CIC decimator and the block staging.
For sample ``n`` of a sweep (``x[n]``, the 14-bit ADC sample):

Chirp NCO
~~~~~~~~~

* 48-bit frequency ``F``, 32-bit phase ``P``. At ``n = 0``,
  ``F = START_FREQ * 2**16`` and ``P = 0``.
* After each sample, ``P = (P + F[47:16]) mod 2**32`` and then
  ``F = (F + sext48(RATE)) mod 2**48`` (``RATE`` is signed). Both use the
  values from before the sample, so ``P[1] = F[0][47:16]``.
* The table index is ``theta = P[31:22]``, 10 bits.

The quarter-wave table has 256 entries,
``T[i] = floor(8191 * sin(2 * pi * (i + 0.5) / 1024) + 0.5)``. With
``q = theta[9:8]`` and ``i = theta[7:0]``::

    sinv(theta) = T[i]        q = 0
                  T[255 - i]  q = 1
                  -T[i]       q = 2
                  -T[255 - i] q = 3
    cosv(theta) = sinv((theta + 256) mod 1024)

Mixer
~~~~~

``I[n] = sat(rnd(x[n] * cosv(theta[n]), 13), 14)`` and
``Q[n] = sat(rnd(-(x[n] * sinv(theta[n])), 13), 14)``.

CIC decimator
~~~~~~~~~~~~~

The decimator is fourth order with R = 256 and M = 1, and I and Q each have
their own. Integrators and combs are 46 bits wide, which is the 14-bit input
plus 4 x 8 bits of gain, so the wrapped sums give the exact result. All
state is zero before sample 0. With ``x`` standing for I or Q::

    a1[n] = wrap(a1[n-1] + x[n], 46)
    a2[n] = wrap(a2[n-1] + a1[n], 46)
    a3[n] = wrap(a3[n-1] + a2[n], 46)
    a4[n] = wrap(a4[n-1] + a3[n], 46)
    u[m]  = a4[256*m + 255]
    c1[m] = wrap(u[m]  - u[m-1],  46)      (u[-1] = 0)
    c2[m] = wrap(c1[m] - c1[m-1], 46)      (c1[-1] = 0)
    c3[m] = wrap(c2[m] - c2[m-1], 46)
    c4[m] = wrap(c3[m] - c3[m-1], 46)
    z[m]  = sat(rnd(c4[m], 30), 16)

The RTL may pipeline the integrators in any way that gives these values.

Blocks
~~~~~~

Block ``b`` of a sweep is ``z[32b]`` to ``z[32b + 31]`` as ``{I16, Q16}``
words. Its frame number is ``b mod 16`` and its dwell ``b div 16``. A sweep
of ``length`` dwells gives ``16 * length`` blocks. The lane's staging holds
a finished block and the samples that arrive while it waits for the back
end. Its depth is derived with the cycle budget.

Channelizer
-----------

The channelizer serves the lanes' finished blocks one at a time, oldest
first. Blocks that finish in the same cycle are taken in lane order. For
each block it writes the 32 new samples into the lane's delay line, runs the
polyphase filter and a 32-point FFT.

Polyphase filter
~~~~~~~~~~~~~~~~

``h[0..255]`` are the prototype taps, 18-bit signed (``COEF`` registers).
For block ``b`` of a lane, with ``s[n]`` the lane's CIC output and
``s[n] = 0`` for every sample of a block before block 0 of the current
sweep, branch ``p`` (0 to 31) is::

    acc[p] = sum over t = 0..7 of h[32*t + p] * s[32*(b - t) + p]
    v[p]   = sat(rnd(acc[p], 16), 18)

on I and Q separately. The delay line in SRAM keeps the lane's last 256
samples, and samples written before the current sweep started read as 0.

The formula pairs the newest block with ``t = 0``. A low-pass prototype
``g[n]`` in time order is therefore loaded as ``h[32*t + p] = g[32*t + 31 - p]``,
which for a symmetric ``g`` is the same as ``g[32*(7 - t) + p]``.

32-point FFT
~~~~~~~~~~~~

The FFT is radix-2 decimation in frequency with five stages and 18-bit
data. Twiddles are ``Wr(k) = floor(32767 * cos(2*pi*k/N) + 0.5)`` and
``Wi(k) = floor(-32767 * sin(2*pi*k/N) + 0.5)`` for ``N = 32``.
Stage ``g`` (0 to 4) has span ``d = 16 >> g``. For every index ``i`` with
``(i mod 2d) < d``, with ``a = x[i]``, ``b = x[i+d]`` and
``k = (i mod 2d) * 2**g``::

    x[i]   = (rnd(ar + br, 1), rnd(ai + bi, 1))
    e      = a - b                        (19-bit)
    k = 0:      x[i+d] = (sat(rnd(er, 1), 18), sat(rnd(ei, 1), 18))
    k = N/4:    x[i+d] = (sat(rnd(ei, 1), 18), sat(rnd(-er, 1), 18))
    otherwise:  x[i+d] = (sat(rnd(er*Wr - ei*Wi, 16), 18),
                          sat(rnd(er*Wi + ei*Wr, 16), 18))

The trivial twiddles are exact, but ``rnd(e, 1)`` can still reach
``2**17``. Every difference output therefore saturates.

After the last stage, array index ``j`` holds bin ``k = bitrev5(j)``. The
bins leave in output positions ``j = 0..31``, that is in bit-reversed order.

Excision
--------

Bins are processed in FFT output order, one per cycle. For the bin at
position ``j`` (sub-band ``k = bitrev5(j)``) of lane ``l``:

* Power: ``p = min((I*I + Q*Q) >> 6, 2**24 - 1)``, 24 bits.
* Long-term power, 32 bits with 8 fraction bits, in the power SRAM at
  address ``{l[2:0], k[4:0]}``. Six lanes use words 0 to 191, 192 of the
  memory's 256. For blocks 0 to 6 of a sweep (tag bits 7:5 below 7),
  ``A' = p * 256``. Otherwise ``A' = A + ((p * 256 - A) >> ASHIFT)`` with
  an arithmetic shift on the signed 33-bit difference. ``L = A' >> 8``.

  The average is loaded rather than updated while the filter's history is
  still partly masked, because those frames carry only part of the window
  and would start the average far too low. Block 7 is the first with a full
  history, and it averages into the value of block 6.
* Noise floor: ``nf`` starts each frame at ``L`` of position 0. For each
  position, the bin is blanked when ``BLANK_EN`` is 1 and
  ``p > nf * 2**TH`` (``nf`` before its update at this position). Then::

      d  = L - nf                     (25-bit signed)
      dc = nf if d > nf else d
      nf = nf + (dc >> 3)             (arithmetic shift)

* A blanked bin becomes 0. Every bin is then reduced to 16 bits,
  ``sat(rnd(I, 2), 16)`` and ``sat(rnd(Q, 2), 16)``, as ``{I16, Q16}``.

``ASHIFT`` (default 4), ``TH`` (default 4) and ``BLANK_EN`` (default 1) are
in the ``EXCISION`` register. The update of ``nf`` is the one-cycle loop:
a compare, a clip multiplexer, a subtract, a fixed shift and an add.

Range compression
-----------------

Corner turn
~~~~~~~~~~~

Each lane has a 512 x 32 range buffer. The word of frame ``f`` and sub-band
``k`` has the logical index ``w = 32*f + k`` and is written at the physical
address ``rotl9(w, rot)``, where ``rot`` is the lane's rotation for the
dwell. The readout of a dwell visits position ``r = 0..511`` in column
order, ``r = 16*k + f``, which is logical index ``rotl9(r, 5)``, so it reads
physical address ``rotl9(r, (rot + 5) mod 9)``. The next dwell uses
``rot' = (rot + 5) mod 9`` and so writes each word into the place that the
readout freed at the same position. ``rot`` is 0 after reset.

Address rotation
~~~~~~~~~~~~~~~~

We need the rotation because a 16 x 32 array read by columns does not map
onto itself. As 9-bit values the two orders are ``w = {f[3:0], k[4:0]}`` and
``r = {k[4:0], f[3:0]}``, so ``r = rotl9(w, 4)`` and ``w = rotl9(r, 5)``.
With a fixed map, frame 0 of the next dwell would land on positions 0, 16,
32 and so on up to 496, one word in every column. The whole readout would
then have to finish before the next dwell's first frame arrives.

With the rotation, the dwell written with ``rot`` holds position ``r`` at
``rotl9(rotl9(r, 5), rot) = rotl9(r, rot + 5)``. The next dwell writes
logical index ``w`` at ``rotl9(w, rot + 5)``. For ``w = r`` the two
addresses are the same, so the next dwell fills the places in exactly the
order in which the readout frees them. Frame ``f`` of the next dwell covers
``w = 32*f`` to ``32*f + 31``, which are the positions of columns ``2f`` and
``2f + 1``. The readout therefore has to stay only one frame ahead of the
writes.

A rotation by 9 leaves a 9-bit value unchanged, so ``rot`` is taken modulo
9. Stepping by 5 gives the sequence 0, 5, 1, 6, 2, 7, 3, 8, 4. Because 5 and
9 are coprime, the sequence visits every rotation and repeats every nine
dwells. For each of the nine rotations a readout visits all 512 addresses,
and each write of the next dwell lands on the address freed at its own
position.

Readout
~~~~~~~

After frame 15 of a dwell is written, the lane's readout is pending. Pending
readouts are served round-robin in turns of two columns (32 reads), lowest
lane first after reset. A column's 16 reads go to a 16-point FFT only when
the output FIFO, the words in flight and the held words below leave room
for its 16 bins, so the FIFO never overruns and the back end never waits on
the output.

The 16-point FFT follows the same rules as the 32-point one with ``N = 16``,
four stages, span ``8 >> g``, and 16-bit data (``sat(..., 16)``), on the
column's words ``y[f]``, ``f = 0..15``. Position ``j`` holds range bin
``bitrev4(j)``. The lane's 512 words leave column by column (``k = 0..31``),
each column in FFT output order, tagged with ``rng_lane``, and the last
word of the lane's readout carries ``rng_last``.

Each lane holds back its newest bin until it is known whether that bin ends
the readout (see Abandoned readout). The last bin of a column is settled
once all 16 reads of the lane's next column have been issued. The 32nd word
of a lane's turn therefore leaves during that lane's next turn, or when its
readout ends, and can follow words of the lanes served in between. Words of
one lane always leave in order, and the order between lanes is free.

Output FIFO
~~~~~~~~~~~

The FIFO holds 32 words of 36 bits (``{lane[2:0], last, data[31:0]}``) and
passes Gray-coded pointers through two-stage synchronisers. ``rng_valid``
and ``rng_data`` follow valid/ready, and a word moves on a ``clk_fab`` edge
where both are high.

Lowest output rate
~~~~~~~~~~~~~~~~~~

The interface gives the lowest rate at which the host can take words
without loss (section Range output). We derive it from the one deadline
that the readout has, with the host taking one word in every 16 ``clk_fab``
cycles. Columns ``2f`` and ``2f + 1`` of a lane must be issued before the
first write of frame ``f`` of its next dwell (see Abandoned readout).

The tightest case is frame 0. A lane's blocks finish every 8192 cycles, and
the back end may take any one of them up to ``5 * 512 = 2560`` cycles late,
behind a block of each of the five other lanes (see Staging depth). If
frame 15 is taken that late and the next frame 0 at once, the time from the
last write of frame 15, when the readout becomes pending, to the first
write of frame 0 is ``8192 - 2560 - 31 = 5601`` ``clk_smp`` cycles. That is
54.7 us, or 3418 ``clk_fab`` cycles. The 31 cycles are the spread of a
frame's 32 writes. Both blocks take the same path through the back end, so
no other latency enters apart from up to 13 coefficient stalls, which the
margin covers.

Round-robin lets every other lane take at most one turn of 32 words before
the new readout's first turn. With all six lanes pending, the last lane's
columns 0 and 1 therefore come within the first ``6 * 32 = 192`` words,
its own included. We count all 192 as delivered, which is conservative
because a column is issued once the FIFO has room for it, not once it has
left. The held words do not change this, since they take part of the same
room. To that we add the latency of the first column. We allow 64
``clk_smp`` cycles (39 ``clk_fab`` cycles) for the arbitration, the
two-cycle SRAM read, the 16-point FFT pipeline, the FIFO write and the
write pointer's synchroniser.

================================================ =====================
item                                             ``clk_fab`` cycles
================================================ =====================
shortest time from pending to frame 0's write    3418
192 words at one word in 16 cycles               3072
latency of the first column                      39
margin                                           307 (9%, 4.9 us)
================================================ =====================

After the first column the port never waits on the buffer. A new column is
issued once the FIFO has room for its 16 bins beside the words in flight
and held. With at most one held word per lane, at least 10 words are then
still queued or on their way to the FIFO, and they take 160 ``clk_fab``
cycles to leave at this rate. That is far longer than the column's latency,
even when its reads pause for the 32 cycles (20 ``clk_fab`` cycles) in which
a frame of the same lane is written. The later frames are easier. Each
frame period of 8192 cycles (5000 ``clk_fab`` cycles) lets 312 words pass
at this rate, against 192 that six lanes need for their next two columns.

The conservative count still holds at one word in 17 cycles
(``192 * 17 + 39 = 3303``, 115 cycles to spare) and fails at one in 18
(3495). We keep one in 16 as the stated rate, because it holds for every
``LANES`` from 3 to 6. Seven and eight lanes would need one word in 13 and
in 10 cycles.

Abandoned readout
~~~~~~~~~~~~~~~~~

Frame ``f`` of the next dwell needs positions ``32*f`` to ``32*f + 31``
(columns ``2f`` and ``2f+1``) read. If the first write of that frame comes
before both columns' reads have been issued, the readout is abandoned. No
further column is read, the columns already issued are delivered, the last
word delivered carries ``rng_last``, and the bins not delivered are added to
``BINS_DROPPED``. Each lane holds its newest bin in ``clk_smp`` until the
lane's next bin or an abandonment settles its ``rng_last``. A new readout
of that lane then starts when the new dwell is complete.

Cycle budget
------------

The back end must clear one block in at most 512 cycles. We count them
from the cycle in which the channelizer pops the block's first word from
the lane's staging to the cycle in which the block's last bin is written
into the range buffer, both included. The figure ``block_cycles`` is the
worst of a run.

The work per block is set by the polyphase filter. Its 32 branches of 8
taps make 256 products of a coefficient and a complex sample, and the
shared MAC does one per cycle. The 32-point FFT streams one bin per cycle,
so its latency is about its length plus its pipeline registers. Excision
takes the 32 bins one per cycle, plus the power SRAM's read-modify-write.

========================================== ========
step                                       cycles
========================================== ========
32 writes into the delay line              32
256 tap reads, one MAC per cycle           256
pipeline and FFT latency                   about 40
excision of 32 bins and its latency        about 40
total                                      about 380
========================================== ========

Coefficient writes stall the MAC one cycle each. A ring write packet takes
at least 8 ``clk_ring`` cycles (400 ns, 41 ``clk_smp`` cycles), so at most
13 stalls fall into one block, and the total stays under 400 cycles. That
leaves about 110 cycles of the 512 for deeper pipelines in the RTL. The RTL
took 406 cycles at worst in the four-lane bench of release 1.2's whole
sign-off (figure ``bench_block_cycles``), which leaves 106. The count starts
at the pop, so the time a block waits in the staging does not enter it and
the figure does not depend on ``LANES``. Release 2.0's own bench measures
it again with six lanes.

The 512-cycle limit also bounds how busy the back end is. Six lanes need at
most ``6 * 512 = 3072`` of the 8192 cycles between a lane's blocks (37.5%),
and eight lanes 4096. At 406 cycles a block, six lanes keep it busy for
``6 * 406 = 2436`` cycles (29.7%).

Staging depth
~~~~~~~~~~~~~

Blocks of every lane can finish in the same cycle, and at most one block of
each other lane is ever ahead of a lane's block, since six blocks take at
most 3072 of the 8192 cycles between a lane's blocks. The last lane
therefore waits up to ``5 * 512 = 2560`` cycles before it is taken. Its CIC
gives one sample every 256 cycles, so at most ``2560 / 256 = 10`` more
samples arrive in that time. None arrives during the 32 cycles in which the
channelizer takes the block, since ``2560 + 32`` is less than ``11 * 256``.

The staging holds the finished block and at least 16 more samples, 48 words
in all, against the 42 that six lanes need in this worst wait. Eight lanes
wait up to ``7 * 512 = 3584`` cycles and need ``32 + 14 = 46`` words, so
the same depth covers the whole accepted range of ``LANES``.

Register ring and settings
--------------------------

The ring, its packets and the registers are in the register map. The
ring-side map holds every setting. Writes reach ``clk_smp`` through a
four-phase request and acknowledge handshake whose data is held until
acknowledged. The ``clk_smp`` side keeps the working copies.

Handshake round trip
~~~~~~~~~~~~~~~~~~~~

The request is raised at the ``clk_ring`` edge that takes a write packet's
last byte. Through two-stage synchronisers each way, the request is seen in
``clk_smp`` within 3 cycles (29.3 ns) and acknowledged one cycle later. The
acknowledge is seen in ``clk_ring`` at the second edge after it, and the
return to zero takes the same again. The round trip is at most 6
``clk_ring`` cycles (300 ns), against 8 cycles (7 bytes and one idle cycle)
for the shortest packet, so no write waits on another.

We count the edges from ``R0``, the ``clk_ring`` edge that takes the last
byte. The three ``clk_smp`` cycles to "seen" cover the crossing path, which
is bounded to 9.77 ns, the first stage and the second stage. The
acknowledge therefore reaches the first ``clk_ring`` stage at most
39.1 + 9.77 = 48.8 ns after ``R0``, ahead of ``R1``.

========= =============== =========================================================
edge      time after R0   event
========= =============== =========================================================
R0        0               last byte taken, request raised
clk_smp   up to 29.3 ns   request out of the ``clk_smp`` synchroniser
clk_smp   up to 39.1 ns   working copy takes address and data, acknowledge raised
R1        50 ns           acknowledge in the first ``clk_ring`` stage
R2        100 ns          acknowledge out of the second stage
R3        150 ns          request lowered
clk_smp   up to 189.1 ns  low request seen in ``clk_smp``, acknowledge lowered
R4        200 ns          low acknowledge in the first stage
R5        250 ns          low acknowledge out of the second stage
R6        300 ns          handshake idle, the next request can be raised
========= =============== =========================================================

The next packet's last byte comes at ``R8`` at the earliest, so the
handshake is idle two ``clk_ring`` cycles (100 ns) before it is needed.

Coefficient writes
~~~~~~~~~~~~~~~~~~

A coefficient write takes the coefficient SRAM's port 0 in the cycle after
the ``clk_smp`` side takes it, ahead of the MAC, which stalls that cycle. A
block in progress may use the old or the new value of that tap. Which one
depends only on the cycle of the write.

Gain loop and blanking strobe
-----------------------------

``adc_atten`` starts at 0. When the registered ``adc_ovr`` is 1 and
``adc_atten`` is below 31, the attenuation steps up by one. A step up at
edge ``X`` starts a count of ``GAIN.hold`` edges, and the next step up can
come at ``X + GAIN.hold`` at the earliest (a hold of 0 acts as 1). A step
down does not restart the count. The count is clear after ``rst_smp_n`` and
while ``GAIN.enable`` is 0, and a new ``GAIN.hold`` applies from the next
step up. After ``2**GAIN.decay`` cycles without overrange or near-full
sample (see Headroom) it steps down by one, down to 0. A change of
``adc_atten`` leaves the block two edges after the edge that samples
``adc_ovr`` high, within the requirement of four cycles. ``adc_blank`` is
high in the cycle in which ``adc_atten`` changes, and with ``GAIN.settle``
in the cycle after it as well (see Settle). During ``rst_smp_n`` both
outputs are 0.

The two edges come from the port registers at both ends of the loop. Every
west-edge port keeps 6.35 ns of its 9.77 ns period outside the block, which
leaves 3.4 ns inside, so nothing but the port registers may sit next to the
pins.

====== ==============================================================
edge   event
====== ==============================================================
E0     the input port register takes ``adc_ovr``
E1     the attenuation register steps and the blanking flag is set
E2     the output port registers drive ``adc_atten`` and ``adc_blank``
====== ==============================================================

Counted at the pins, ``adc_ovr`` is valid 3.4 ns before ``E0`` and the new
``adc_atten`` leaves within 3.4 ns after ``E2``. That is at most
``3.4 + 2 * 9.77 + 3.4 = 26.4`` ns, 2.7 cycles against the 4 allowed. Note
that the front end's own registers see four cycles, from the edge ``E0 - 1``
that launches ``adc_ovr`` to the edge ``E2 + 1`` that captures the step.

Decay count
~~~~~~~~~~~

The decay count restarts at the edge after a sample taken with ``adc_ovr``
high or near full scale, and at the edge of every step down. Let ``E`` be
such an edge, and ``d`` the working ``GAIN.decay``. When the samples taken
at edges ``E`` to ``E + 2**d - 1`` are all free of overrange and near-full
values, the attenuation register steps down at edge ``E + 2**d`` and
``adc_atten`` changes at ``E + 2**d + 1``, with ``adc_blank`` high for that
cycle. The sample taken at ``E + 2**d - 1`` is the one that arrives in the
cycle in which the count reaches its limit. If it is near full, nothing
steps at ``E + 2**d``, the count restarts there, and the next step down can
come at ``E + 2 * 2**d`` at the earliest. With the attenuation at 0 the
count still restarts at ``E + 2**d``, with nothing to step.

If a write shortens ``GAIN.decay`` so that ``E + 2**d`` is not later than
the edge ``W`` at which the working copy changes, the attenuation register
steps down at ``W + 1`` instead, provided the samples taken at edges ``E``
to ``W`` are free of overrange and near-full values. The count restarts at
``W + 1`` whether or not anything steps.

Headroom
~~~~~~~~

A steady carrier that overranges at attenuation ``k`` and not at ``k + 1``
makes the loop hunt. It steps up to ``k + 1``, steps down after ``2**d``
quiet cycles, overranges and steps up again, so every decay period costs a
clipped sample and two blanked cycles. ``GAIN.headroom`` (``h``, bits 21:20)
keeps the loop from stepping down while the signal is still near full
scale.

With ``h`` from 1 to 3, the sample ``x`` in the ADC input port register is
near full scale when it does not fit in ``14 - h`` signed bits, that is
when ``x >= 2**(13-h)`` or ``x < -2**(13-h)``. The port register is the one
that takes ``adc_data`` at the same edge as the overrange port register
takes ``adc_ovr``.

=== ================================ ================================
h   near full                        largest values that are not
=== ================================ ================================
0   never                            all
1   ``x >= 4096`` or ``x <= -4097``  4095 and -4096
2   ``x >= 2048`` or ``x <= -2049``  2047 and -2048
3   ``x >= 1024`` or ``x <= -1025``  1023 and -1024
=== ================================ ================================

A near-full sample restarts the decay count as an overrange does and blocks
a step down at the edge after it. It never steps the attenuation up and is
not counted in ``ADC_OVR``. A sample with ``adc_ovr`` high that is also near
full acts as an overrange alone. With ``h = 0``, or with ``GAIN.enable`` at 0,
the field has no effect, and the block behaves at every port as it did
without the field.

The working ``h`` is taken from the ``clk_smp`` copy of ``GAIN``, as ``hold``
and ``decay`` are. A write that changes it applies from the cycle in which
the working copy changes. The sample taken at the edge that loads the new
copy is the first judged with the new ``h``, and the decay count carries on
across the write. The resets act on the field as on every other setting
(see Resets), so the working ``h`` is 0 from ``rst_smp_n`` until the reload
copies the ring-side field.

Settle
~~~~~~

From release 2.3, ``GAIN.settle`` (``s``, bit 24) stretches the blanking
strobe by one cycle after every change of the attenuation. Releases up to
2.2 have no such field and read bit 24 as 0.

We write ``c(n)`` for "``adc_atten`` after edge ``n`` differs from
``adc_atten`` after edge ``n - 1``" and ``s(n)`` for the working ``s`` at
edge ``n``, which is the value the ``clk_smp`` copy holds in the cycle
before ``n``. After every edge ``n`` out of reset::

    adc_blank = c(n) or (s(n) and c(n - 1))

A step that leaves at ``E2`` in the gain loop table therefore keeps
``adc_blank`` high after ``E2 + 1`` as well when ``s`` is 1 at that edge.
Steps in consecutive cycles, or two cycles apart, give one unbroken strobe
that ends one cycle after the last change. With ``s = 0`` the block behaves
at every port as release 2.2, cycle for cycle, and only the read-back of
bit 24 differs.

====== ==============================================================
edge   event
====== ==============================================================
E1     the attenuation register steps
E2     ``adc_atten`` changes and ``adc_blank`` rises
E2 + 1 ``adc_blank`` stays high if ``s`` is 1 at this edge, and falls
       otherwise unless ``adc_atten`` changes again
====== ==============================================================

The field follows ``h`` in every rule. The working ``s`` sits in the
``clk_smp`` copy of ``GAIN`` behind the settings clock gate, and a write
applies from the cycle in which the working copy changes. The working value
at the edge that loads the ``adc_blank`` port register decides the extra
cycle, whatever it was when the step left.

``adc_blank`` is 0 during ``rst_smp_n`` and at the first edges after it, and
no step from before the reset gives an extra cycle after it. A step that
leaves before the reload has copied ``GAIN`` is blanked for one cycle only.

Clock gating and scan
---------------------

Every lane, the channelizer, the excision and the range FFT sit behind a
``sky130_fd_sc_hd__sdlclkp`` clock gate whose test enable is ``scan_en``.
Registers that hold their value for most cycles have gates of their own,
which are opened exactly in the cycles in which the register loads, so the
block behaves at every port as it would with enable flops.

=============================== ======= ======= =====================================
registers                       gates   flops   gate opens on
=============================== ======= ======= =====================================
staging word of a lane          48      32      the lane's write of that word
CIC comb value of a lane        1       92      comb load or comb step
CIC comb delays of a lane       1       368     comb step outside the load cycle
output FIFO word                32      36      the accepted write of that word
global and slot settings        1       669     any global or slot settings write
=============================== ======= ======= =====================================

Each of these gates takes the ungated ``clk_smp``. A gate inside a lane
holds the lane gate's enable in its own, so that it opens only on an edge
that also reaches the lane, and every register has exactly one gate between
the clock port and its clock pin. With six lanes there are 342 gates.
``settings_loaded`` and the status snapshot stay on the ungated clock.
Scan has 16 chains: 14 on ``clk_smp``, one on ``clk_fab`` and one on
``clk_ring``. ``scan_out`` is tied low in the RTL and rewired when the
chains are stitched.

Resets
------

Each reset is active low, asserts asynchronously and is released through a
two-stage synchroniser in its own domain. A reset that clears state in
another domain reaches it through that domain's synchroniser on both edges,
so nothing in a running domain changes between its edges. In ``test_mode``
the synchronisers are bypassed.

========== =========== =====================================================
reset      minimum     what it does alone
========== =========== =====================================================
rst_smp_n  200 ns      Clears all ``clk_smp`` state and sets every working
                       setting to its register default (``GAIN``
                       0x00011410) until the reload copies the ring-side
                       map (register map, section Settings path). Lanes
                       stop, time-valid clears, readouts and counts are
                       cleared, and ``rot`` is 0. Both sides of the output
                       FIFO are cleared. ``rng_valid`` falls at the third
                       ``clk_fab`` edge after the assertion, or the fourth
                       when the assertion falls in the first stage's
                       window at the first edge, and stays low until both
                       sides are out of reset. A ring write whose byte 0
                       is taken at the first ``clk_ring`` edge after the
                       assertion is accepted and completed after the
                       release. One taken at the second edge is rejected,
                       or accepted when the assertion falls in the first
                       stage's window at the first edge. From the third
                       edge on, every write is rejected until the reload
                       ends. No slot starts until a new PPS is accepted.
rst_fab_n  64 ns       Clears both sides of the output FIFO. Every pending
                       or running readout is abandoned, and no word marks
                       its end with ``rng_last``. Bins not yet written into
                       the FIFO when the reset reaches ``clk_smp`` are added
                       to ``BINS_DROPPED``. Words already in the FIFO (at
                       most 32) and the word on the port are lost without
                       being counted. Each lane's output restarts with the
                       first word of its next readout.
rst_ring_n 200 ns      Returns the ring-side map to its defaults, withdraws
                       any pending request and clears the ``clk_smp`` side
                       of the handshake. Working settings, coefficients and
                       processing go on unchanged.
========== =========== =====================================================

The minimum lengths cover four cycles of the slowest clock whose
synchroniser the reset must pass (``clk_ring`` at 50 ns for ``rst_smp_n``
and ``rst_ring_n``, ``clk_fab`` at 16 ns for ``rst_fab_n``).

In its own domain a reset acts at once, because it asserts asynchronously.
The length matters in the other domains, where the reset is the data input
of a two-stage synchroniser. One edge may fall in the first stage's setup
and hold window and resolve to the old value, so only a pulse longer than
two periods is sure to be taken by a clean edge. We double that, so that at
the minimum length the receiving side holds the reset for at least two of
its own edges whatever the phase of the clocks.

========== ======================================== =============== =========
reset      synchronisers it passes                  slowest clock   4 periods
========== ======================================== =============== =========
rst_smp_n  ``clk_smp`` (own), ``clk_fab`` (FIFO     ``clk_ring``    200 ns
           read side), ``clk_ring`` (handshake and  50 ns
           write rejection)
rst_fab_n  ``clk_fab`` (own), ``clk_smp`` (FIFO     ``clk_fab``     64 ns
           write side)                              16 ns
rst_ring_n ``clk_ring`` (own), ``clk_smp``          ``clk_ring``    200 ns
           (handshake receiver)                     50 ns
========== ======================================== =============== =========

Floorplan outline
-----------------

We define utilization as the standard-cell area over the part of the core
that the macros and their 20 um halos leave free::

    U      = A_cells / (A_core - A_blocked)
    A_core = A_blocked + A_cells / 0.55       (U = 55%)

Six lanes have ``LANES + ceil(LANES/2) = 9`` macros of 512 x 32 (six range
buffers and three delay lines) and two of 256 x 32.

================================== =============== ===== ========== ===============
macro                              size (um)       count area (mm2) with halos (mm2)
================================== =============== ===== ========== ===============
sky130_sram_2kbyte_1rw1r_32x512_8  683.1 x 416.54  9     2.561      2.971
sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.5  2     0.381      0.455
total                                              11    2.942      3.426
================================== =============== ===== ========== ===============

The macros take 2.94 mm2 and the halos add 0.48 mm2. When every halo lies
inside the core and no two overlap, ``A_blocked`` is 3.43 mm2.

The outline of release 2.0 is derived at RTL freeze of release 2.0, from
the cell area of its final layout at 55%, as release 1.x's was from the
four-lane layout. The floorplan note (Buea-CRX floorplan) gives the
six-lane cell estimate, the macro slots, the die and the measured
utilization. The outline of release 1.x does not carry over, because its
core is too small for the 11 macros with their halos and the cells of six
lanes at 55%.
