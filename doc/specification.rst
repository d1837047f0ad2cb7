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
``buea_crx``, with ``LANES`` = 6 and 11 SRAM macros.

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. The port-level behaviour is in the interface
description and the register ring in the register map; both are part of this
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

A lane's CIC decimates by 256, so a lane gives 400 kS/s complex. A block of
32 CIC outputs, and so one frame of 32 bins, comes from each lane every
8192 cycles. A dwell is 16 frames, 131,072 cycles or 1.28 ms, and gives
512 range bins per lane. Six lanes give 3072 bins per 1.28 ms, 2.4 Mword/s,
against 62.5 Mword/s that the output port can take.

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
and the count rises by one at every edge after that. If ``PPS_PERIOD + PPS_TOL + 1`` edges pass after an accepted
``E_p`` with no accepted pulse, the time-valid flag is cleared at that edge
and ``PPS_MISSED`` counts one. The count keeps running and wraps at 2**27.
A ``clk_smp`` reset clears the flag.

``PPS_PERIOD`` defaults to 102,400,000 and ``PPS_TOL`` to 256 cycles.

Slot starts
~~~~~~~~~~~

Slot ``s`` (0 to ``LANES - 1``) feeds lane ``s``. The slot starts a sweep at
the edge ``E`` at which the time count equals ``START_COUNT[s]``, if at that
edge the time-valid flag is set, ``SLOT_CTRL[s].armed`` is 1,
``SLOT_CTRL[s].length`` is not 0 and the lane is not busy (sweeping, or
holding samples that the channelizer has not yet taken). The
sample taken at edge ``E`` is sample 0 of the sweep. A sweep lasts
``length`` dwells, that is ``length * 131072`` samples, and the lane is then
idle until its next start. The lane takes ``START_FREQ``, ``RATE`` and
``length`` at the start; later writes apply to the next sweep.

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

Fourth order, R = 256, M = 1, 46-bit integrators and combs, on I and Q
alike. All state is zero before sample 0. With ``x`` standing for I or Q::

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
end (see the cycle budget).

Channelizer
-----------

The channelizer serves the lanes' finished blocks one at a time, oldest
first; blocks that finish in the same cycle are taken in lane order. For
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

Radix-2 decimation in frequency, five stages, 18-bit data. Twiddles are
``Wr(k) = floor(32767 * cos(2*pi*k/N) + 0.5)`` and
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
``2**17``, so every difference output saturates.

After the last stage, array index ``j`` holds bin ``k = bitrev5(j)``. The
bins leave in output positions ``j = 0..31``, so in bit-reversed order.

Excision
--------

Bins are processed in FFT output order, one per cycle. For the bin at
position ``j`` (sub-band ``k = bitrev5(j)``) of lane ``l``:

* Power: ``p = min((I*I + Q*Q) >> 6, 2**24 - 1)``, 24 bits.
* Long-term power, 32 bits with 8 fraction bits, in the power SRAM at
  address ``{l[2:0], k[4:0]}``. For blocks 0 to 6 of a sweep (tag bits 7:5
  below 7), ``A' = p * 256``. Otherwise ``A' = A + ((p * 256 - A) >> ASHIFT)``
  with an arithmetic shift on the signed 33-bit difference. ``L = A' >> 8``.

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

Readout
~~~~~~~

After frame 15 of a dwell is written, the lane's readout is pending. Pending
readouts are served round-robin in turns of two columns (32 reads), lowest
lane first after reset. A column's 16 reads go to a 16-point FFT only when
the output FIFO and the words in flight leave room for its 16 bins, so the
FIFO never overruns and the back end never waits on the output.

The 16-point FFT follows the same rules as the 32-point one with ``N = 16``,
four stages, span ``8 >> g``, and 16-bit data (``sat(..., 16)``), on the
column's words ``y[f]``, ``f = 0..15``. Position ``j`` holds range bin
``bitrev4(j)``. The lane's 512 words leave column by column (``k = 0..31``),
each column in FFT output order, tagged with ``rng_lane``, and the last
word of the lane's readout carries ``rng_last``.

Abandoned readout
~~~~~~~~~~~~~~~~~

Frame ``f`` of the next dwell needs positions ``32*f`` to ``32*f + 31``
(columns ``2f`` and ``2f+1``) read. If the first write of that frame comes
before both columns' reads have been issued, the readout is abandoned: no
further column is read, the columns already issued are delivered, the last
word delivered carries ``rng_last``, and the bins not delivered are added to
``BINS_DROPPED``. The newest bin is held in ``clk_smp`` until the next bin
or an abandonment settles its ``rng_last``. A new readout of that lane then
starts when the new dwell is complete.

Output FIFO
~~~~~~~~~~~

32 words of 36 bits (``{lane[2:0], last, data[31:0]}``), Gray-coded
pointers through two-stage synchronisers. ``rng_valid`` and ``rng_data``
follow valid/ready: a word moves on a ``clk_fab`` edge where both are high.

Cycle budget
------------

The back end must clear one block in at most 512 cycles, counted from the
cycle the channelizer takes the lane's block to the cycle the last bin is
written into the range buffer. The figure ``block_cycles`` is the worst of
a run.

========================================== ========
step                                       cycles
========================================== ========
32 writes into the delay line              32
256 tap reads, one MAC per cycle           256
pipeline and FFT latency                   about 40
excision of 32 bins and its latency        about 40
total                                      about 380
========================================== ========

Blocks of every lane can finish in the same cycle, so the last lane waits
up to ``5 * 512`` cycles before it is taken. In that time its CIC gives at
most ``2560 / 256 = 10`` more samples, so the staging holds the finished
block and at least 16 more samples.

Register ring and settings
--------------------------

The ring, its packets and the registers are in the register map. The
ring-side map holds every setting. Writes reach ``clk_smp`` through a
four-phase request and acknowledge handshake whose data is held until
acknowledged; the ``clk_smp`` side keeps the working copies.

Handshake round trip
~~~~~~~~~~~~~~~~~~~~

The request is raised at the ``clk_ring`` edge that takes a write packet's
last byte. Through two-stage synchronisers each way, the request is seen in
``clk_smp`` within 3 cycles (29.3 ns), acknowledged one cycle later, and the
acknowledge is seen in ``clk_ring`` at the second edge after it; the return
to zero takes the same again. The round trip is at most 6 ``clk_ring``
cycles (300 ns), against 8 cycles (7 bytes and one idle cycle) for the
shortest packet, so no write waits on another.

Coefficient writes
~~~~~~~~~~~~~~~~~~

A coefficient write takes the coefficient SRAM's port 0 in the cycle after
the ``clk_smp`` side takes it, ahead of the MAC, which stalls that cycle. A
block in progress may use the old or the new value of that tap; which one
depends only on the cycle of the write.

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
rst_smp_n  200 ns      Clears all ``clk_smp`` state: lanes stop, time-valid
                       clears, readouts and counts are cleared, ``rot`` is
                       0. Both sides of the output FIFO are cleared and
                       ``rng_valid`` is low until both sides are out of
                       reset. The ring rejects writes from the assertion
                       until the working settings are reloaded from the
                       ring-side map. No slot starts until a new PPS is
                       accepted.
rst_fab_n  64 ns       Clears both sides of the output FIFO. Every readout
                       in progress is abandoned and its remaining bins are
                       counted as dropped; output restarts at the start of
                       the next readout.
rst_ring_n 200 ns      Returns the ring-side map to its defaults, withdraws
                       any pending request and clears the ``clk_smp`` side
                       of the handshake. Working settings, coefficients and
                       processing go on unchanged.
========== =========== =====================================================

The minimum lengths cover four cycles of the slowest clock whose
synchroniser the reset must pass (``clk_ring`` at 50 ns for ``rst_smp_n``
and ``rst_ring_n``, ``clk_fab`` at 16 ns for ``rst_fab_n``).

Gain loop and blanking strobe
-----------------------------

``adc_atten`` starts at 0. When the registered ``adc_ovr`` is 1 and
``adc_atten`` is below 31, the attenuation steps up by one, at most once in
``GAIN.hold`` cycles. After ``2**GAIN.decay`` cycles without overrange it
steps down by one, down to 0. A change of ``adc_atten`` leaves the block
two edges after the edge that samples ``adc_ovr`` high, within the
requirement of four cycles. ``adc_blank`` is high in the cycle in which
``adc_atten`` changes. During ``rst_smp_n`` both outputs are 0.

Clock gating and scan
---------------------

Every lane, the channelizer, the excision and the range FFT sit behind a
``sky130_fd_sc_hd__sdlclkp`` clock gate whose test enable is ``scan_en``.
Scan has 16 chains: 14 on ``clk_smp``, one on ``clk_fab`` and one on
``clk_ring``. ``scan_out`` is tied low in the RTL and rewired when the
chains are stitched.
