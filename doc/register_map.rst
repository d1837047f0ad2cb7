Register ring and register map
==============================

Settings and coefficients reach Buea-CRX on a byte-wide daisy-chained ring
in ``clk_ring`` (20 MHz). Every node on the ring forwards what it does not
serve, so one host port reaches every node.

Packets
-------

A packet is exactly 7 bytes, presented on ``ring_in_data`` with
``ring_in_valid`` high in 7 consecutive ``clk_ring`` cycles. At least one
cycle with ``ring_in_valid`` low separates two packets, so the shortest
packet takes 8 cycles (400 ns).

===== ================= ====================================================
byte  bits              content
===== ================= ====================================================
0     7                 1 for a write, 0 for a read
0     6                 served: set by the node that takes the packet
0     5                 rejected: set when a served write was refused
0     4:0               hop count
1     7:0               address bits 15:8
2     7:0               address bits 7:0
3..6  7:0               data, most significant byte first
===== ================= ====================================================

A node takes a packet whose served bit is 0 and whose hop count is 0. It
sets the served bit, and for a read it replaces bytes 3 to 6 with the
register's value. A packet with served 0 and a hop count above 0 is
forwarded with the hop count less one. A served packet is forwarded
unchanged. A byte taken at ``clk_ring`` edge ``j`` is on ``ring_out_data``,
with ``ring_out_valid`` high, from edge ``j + 1``, so the next node takes it
at edge ``j + 2``.

A write takes effect when its seventh byte arrives. A valid run of fewer
than 7 bytes performs nothing. Bytes after the seventh of a run are
forwarded unchanged and start no packet.

Whether a write is rejected is decided on the state just after the
``clk_ring`` edge that takes its byte 0. A write is rejected, with bit 5 set
and nothing changed, while the ``clk_smp`` side is in reset (as seen through
the ring side's synchroniser, from the edges given in the specification,
section Resets) or is reloading the working settings, or while an earlier
write still waits in the one-word queue. An accepted write that finds the
previous write's handshake still open at its seventh byte waits in that
queue. At legal packet spacing the handshake is always closed by then, so
the queue is used only when ``rst_smp_n`` asserts within about three
``clk_ring`` cycles of a packet, and the queued write is completed after
the release. The host can repeat a rejected write. ``WRITES_REJECTED``
counts only whole 7-byte packets, and a run of fewer than 7 bytes whose
byte 0 was rejected leaves with bit 5 set but is not counted. Writes to
read-only or unmapped addresses are served and do nothing. Reads of
unmapped addresses and of ``COEF`` return 0.

While ``rst_ring_n`` is low, and in the first 2 ``clk_ring`` cycles after it
rises, the node takes no byte and ``ring_out_valid`` is 0. A packet whose
first byte comes in the third cycle after the release or later is handled
normally. The rest of a run that began earlier is forwarded unchanged and
starts no packet.

Registers
---------

Addresses are word addresses. Unused bits read as 0. Defaults apply after
``rst_ring_n``.

============== ================ ==== ============ =================================================
address        name             acc  default      content
============== ================ ==== ============ =================================================
0x0000-0x00FF  COEF[i]          W    none         bits 17:0 prototype tap ``h[i]``, signed
0x0100         ID               R    0x43525831   block identifier
0x0101         CONFIG           R    6            bits 3:0 number of lanes (``LANES``)
0x0102         PPS_PERIOD       RW   102400000    bits 26:0 nominal clk_smp cycles per PPS
0x0103         PPS_TOL          RW   256          bits 15:0 accepted deviation in cycles
0x0104         EXCISION         RW   0x00000144   bits 3:0 ASHIFT, 7:4 TH, 8 BLANK_EN
0x0105         GAIN             RW   0x00011410   bits 7:0 hold, 12:8 decay, 16 enable,
                                                  21:20 headroom, 24 settle
0x0180         STATUS           R    0            bit 0 time valid, bit 1 settings loaded,
                                                  bit 8 + s lane ``s`` busy (sweeping, or holding
                                                  samples that the channelizer has not taken),
                                                  bits 13:8 with six lanes
0x0181         PPS_IGNORED      R    0            bits 15:0 pulses ignored, saturating at 0xFFFF
0x0182         PPS_MISSED       R    0            bits 15:0 missing pulses, saturating at 0xFFFF
0x0183         BINS_DROPPED     R    0            bits 31:0 bins of abandoned readouts that never
                                                  reached the output FIFO, saturating at
                                                  0xFFFFFFFF
0x0184         ADC_OVR          R    0            bits 31:0 samples taken with ``adc_ovr`` high,
                                                  saturating at 0xFFFFFFFF
0x0185         WRITES_REJECTED  R    0            bits 15:0 rejected ring writes, saturating at
                                                  0xFFFF
0x0186         BLOCK_CYCLES     R    0            bits 15:0 worst back-end cycles for one block
0x0200+16*s    SLOT_CTRL[s]     RW   0            bit 0 armed, bits 15:8 length in dwells
0x0201+16*s    START_COUNT[s]   RW   0            bits 26:0 time count of the start
0x0202+16*s    START_FREQ[s]    RW   0            bits 31:0 start phase increment (2**-32 cycles)
0x0203+16*s    RATE[s]          RW   0            bits 31:0 signed, frequency step (2**-48 cycles)
============== ================ ==== ============ =================================================

``s`` runs from 0 to ``LANES - 1``, that is 0 to 5 from release 2.0 on,
so the slot registers lie in 0x0200 to 0x0253. Slot addresses of absent
lanes (``s`` of 6 and 7) and words 4 to 15 of each slot are unmapped.
Writing 0 to ``GAIN.enable`` returns the attenuation register to 0 at the
first edge after the working copy changes, and it stays at 0 while the bit
is 0. ``adc_atten`` and ``adc_blank`` follow as for any change of the
attenuation. ``GAIN.headroom`` holds the attenuation while samples are near
full scale, as the specification defines in its section Headroom. At 0, its
default, the loop behaves as it did before the field was added in release
1.2. ``GAIN.settle`` keeps ``adc_blank`` high for one more cycle after each
change of the attenuation, as the specification defines in its section
Settle. It is added in release 2.3, and releases up to 2.2 read bit 24 as 0.
At 0, its default, the block behaves at every port as release 2.2.

Status registers 0x0180 to 0x0184 and 0x0186 are kept in ``clk_smp`` and
copied to the ring side continuously through a second handshake, so a read
returns a value at most 1 us old. ``rst_smp_n`` clears them. ``rst_ring_n``
clears only the ring-side copy, so they read 0 until the next copy arrives
and then show the ``clk_smp`` values again. ``WRITES_REJECTED`` is kept in
``clk_ring`` and cleared by ``rst_ring_n``.

Settings path
-------------

Every write to a RW register updates the ring-side map and is then copied to
the ``clk_smp`` working copy through the handshake. Slot settings are taken
by the lane at its next start. ``PPS_*``, ``EXCISION`` and ``GAIN`` apply
from the cycle the working copy changes. A ``COEF`` write goes through the
same handshake straight to the coefficient SRAM.

Release 2.1 keeps this map, its reset values and its timing at the ring.
The ``clk_smp`` working copy of the global and slot settings sits behind one
clock gate there, which opens on any settings write while each register
keeps its own load enable (specification, section Clock gating and scan),
so the working copy changes in the same cycle as in release 2.0.

After ``rst_smp_n`` the ring side copies every RW register to ``clk_smp``
again, and ``STATUS`` bit 1 is set once that is done. The reload sends the
four global settings, four words for each slot and a closing marker, 29
words with six lanes. Each takes a handshake round trip of at most 6
``clk_ring`` cycles (specification, section Handshake round trip), so the
reload holds the handshake for up to 8.7 us after the ``clk_smp`` side
leaves reset. Ring writes are rejected until it ends.
