Buea-CRX interface
==================

Buea-CRX sits between the ADC front end on the west edge, the GPS timing
unit on the north edge, and the host fabric and register ring on the east
edge. This note gives what is seen at the ports and registers, which is
what the testbench checks. The arithmetic behind the output words is in the
specification, and the ring's packets and registers in the register map.

Ports
-----

============================ ==== ========= ========== ==========================================
port                         dir  clock     budget     function
============================ ==== ========= ========== ==========================================
clk_smp                      in             9.765625   sample clock from the ADC front end
rst_smp_n                    in   async                sample-domain reset, active low
adc_data[13:0]               in   clk_smp   6.35 ns    ADC sample, two's complement
adc_ovr                      in   clk_smp   6.35 ns    ADC overrange
adc_atten[4:0]               out  clk_smp   6.35 ns    attenuator step
adc_blank                    out  clk_smp   6.35 ns    high in the cycle the attenuation changes,
                                                       and in the next with ``GAIN.settle``
pps_in                       in   async                GPS pulse per second
clk_fab                      in             16 ns      host fabric clock
rst_fab_n                    in   async                fabric-domain reset, active low
rng_data[31:0]               out  clk_fab   7.2 ns     range bin ``{I16, Q16}``
rng_lane[2:0]                out  clk_fab   7.2 ns     lane of the bin, 0 to 5
rng_last                     out  clk_fab   7.2 ns     last bin of a lane's readout
rng_valid                    out  clk_fab   7.2 ns     word available
rng_ready                    in   clk_fab   7.2 ns     host takes the word
clk_ring                     in             50 ns      register ring clock
rst_ring_n                   in   async                ring-domain reset, active low
ring_in_data[7:0]            in   clk_ring  20 ns      ring bytes in
ring_in_valid                in   clk_ring  20 ns      ring byte valid
ring_out_data[7:0]           out  clk_ring  20 ns      ring bytes out
ring_out_valid               out  clk_ring  20 ns      ring byte valid
scan_en                      in   any                  scan shift enable, 0 in operation
test_mode                    in   any                  test mode, 0 in operation
scan_in[15:0]                in   shift                scan chain inputs
scan_out[15:0]               out  shift                scan chain outputs
============================ ==== ========= ========== ==========================================

Budgets are the outside delays, counted from the mean clock arrival at the
block's registers. Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and
every output sees 20 fF. In scan shift all clocks run at 25 MHz and every
port has 16 ns outside.

ADC port
--------

The sample on ``adc_data`` is taken at every ``clk_smp`` edge while the
block is out of reset. ``adc_ovr`` is sampled the same way. A change of
``adc_atten`` leaves the block two edges after the edge that sampled
``adc_ovr`` high (the requirement allows four), and ``adc_blank`` is high
for that one cycle. During ``rst_smp_n`` and in the two cycles after its
release both outputs are 0 and the samples are ignored.

With ``GAIN.headroom`` (``h``) from 1 to 3, a sample that does not fit in
``14 - h`` signed bits holds the attenuation like an overrange. It restarts
the decay count, and a step down that was due at the edge after it does not
come. It never steps the attenuation up and is not counted in ``ADC_OVR``.
The exact cycles are in the specification, sections Decay count and
Headroom.

From release 2.3, ``GAIN.settle`` at 1 keeps ``adc_blank`` high for one more
cycle after each change of ``adc_atten``, so steps in consecutive cycles
give one unbroken strobe. At 0, its default, the ADC port behaves exactly as
in release 2.2. ``rst_smp_n`` clears the working copy of the field until the
settings are reloaded, and no step from before the reset is blanked after
it. The exact rule is in the specification, section Settle.

Range output
------------

A word moves on a ``clk_fab`` edge at which ``rng_valid`` and ``rng_ready``
are both high. While ``rng_valid`` is high and ``rng_ready`` low, the word
and its tags hold. The host may hold ``rng_ready`` low at any time.

A lane's readout gives its 512 bins column by column, each column of 16
in FFT output order, and the last word carries ``rng_last``. The words of
one lane always arrive in this order. Readouts of several lanes interleave,
mostly in turns of 32 words of one lane, but the order between lanes is
free. A lane holds back the last word of its turn until its next turn or
the end of its readout, so that word can follow words of other lanes. The
host sorts words by ``rng_lane``.

Nothing is lost while the host takes at least one word in every 16
consecutive ``clk_fab`` cycles in which ``rng_valid`` is high. Below that, a
lane whose next dwell reaches unread words loses the rest of its readout.
Its last delivered word then carries ``rng_last``, and ``BINS_DROPPED``
counts the bins that were not delivered.

Register ring
-------------

Packets, latency and the registers are in the register map. The ring port
takes no byte while ``rst_ring_n`` is low and in the two ``clk_ring`` cycles
after its release, and nothing is forwarded then.

Requests that meet
------------------

============================================ ==========================================================
case                                         outcome
============================================ ==========================================================
coefficient write while the MAC reads        the write goes first and the MAC waits one cycle, so a
the coefficient SRAM                         block in flight uses the old or new tap depending only on
                                             the cycle of the write
ring write to a setting that ``clk_smp`` is  the handshake holds the address and data until
copying                                      acknowledged, so the working copy takes either the old
                                             or the new value whole
second ring write while the first write's    the second waits in a one-word queue and is
handshake is open                            completed. A third that finds the queue full is
                                             rejected (bit 5). Legal packet spacing never fills it
ring write while ``clk_smp`` is in reset or  rejected, nothing changes, the host repeats it after
reloading settings                           ``STATUS`` bit 1 is set
slot start while the lane is still sweeping  the start is skipped and the lane finishes its sweep
new dwell against an unfinished readout      the readout is abandoned at the first write that would
                                             reach an unread word (see Range output)
blocks of every lane ending in one cycle     taken in lane order, each cleared within 512 cycles of
                                             being taken, and no sample is lost while a lane waits
readouts of several lanes pending            served round-robin, two columns a turn. Each
                                             lane's words stay in order, and the order
                                             between lanes is free
PPS during a sweep                           the count restarts, the sweep goes on
``rst_smp_n`` alone                          sample side cleared, output FIFO cleared on both sides,
                                             ``rng_valid`` low until both sides are out of reset,
                                             settings reloaded from the ring map, no start until a
                                             new PPS
``rst_fab_n`` alone                          output FIFO cleared on both sides, pending and running
                                             readouts abandoned without ``rng_last``, bins not yet in
                                             the FIFO counted in ``BINS_DROPPED``, words already in
                                             the FIFO or on the port (at most 33) lost uncounted,
                                             output restarts at a readout's first word
``rst_ring_n`` alone                         ring map to defaults, pending request withdrawn,
                                             processing and working settings unchanged
============================================ ==========================================================

Reset lengths
-------------

============ ======== ==========================================
reset        minimum  first access after release
============ ======== ==========================================
rst_smp_n    200 ns   ADC sample at the third ``clk_smp`` edge
rst_fab_n    64 ns    ``rng_valid`` may rise from the third
                      ``clk_fab`` edge, once the other side is out
                      of reset too
rst_ring_n   200 ns   ring byte at the third ``clk_ring`` edge
============ ======== ==========================================
