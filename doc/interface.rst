================================================================================
Interleaved-ARQ Link Layer: Interface
================================================================================

This document gives what is seen at the ports and registers of ``arq_link``,
``lane_decoder`` and ``tx_engine``. It is the reference for the testbenches.
Every level has one clock, ``clk`` (SDC clock ``core_clk``), at 1.000 ns in
the functional mode and 10.000 ns in scan shift. Every input is sampled and
every output changes on the rising edge of ``clk``.

1. Data formats
================================================================================

1.1 Segment
--------------------------------------------------------------------------------

A segment is 832 bytes, numbered 0 to 831. Multi-byte fields are little
endian. The fields are listed in this table.

=========  =====================  ==============================================
Bytes      Field                  Content
=========  =====================  ==============================================
0 to 1     sequence number        16 bits, modulo 2^16
2          kind                   0x00 data, 0x01 idle with number,
                                  0x03 idle without number
3 to 827   payload                idle segments carry zeros
828 to 831 CRC                    CRC-32 of bytes 0 to 827
=========  =====================  ==============================================

The CRC is that of IEEE 802.3: reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF and final inversion, taken over bytes 0 to 827 in order. A receiver
treats any kind value whose bit 0 is clear as data, and any with bit 0 set as
idle. Bit 1 of an idle's kind marks a header that carries no number.

1.2 Codeword and lane stream
--------------------------------------------------------------------------------

A segment is sent as four codewords of RS(240,208) over GF(256), with the
field polynomial x^8 + x^4 + x^3 + x^2 + 1, primitive element 2 and generator
g(x) = (x - 1)(x - 2)...(x - 2^31). Codeword c carries segment bytes 208c to
208c + 207 as its data bytes 0 to 207, followed by 32 parity bytes. The code
is systematic and byte 0 is the coefficient of x^239.

A lane carries 4 bytes in every cycle. Byte i of the lane's byte stream is
bits 8(i mod 4) + 7 to 8(i mod 4) of its word. Codewords are sent back to
back, so codeword bytes 0 to 3 form one word, and a codeword takes exactly 60
words.

The transmit interleaver has 60 branches. Byte i of the codeword stream goes
to branch i mod 60, and every codeword starts on branch 0. Branch j delays its
bytes by 4j of its own bytes (4j x 60 stream bytes). The lane decoder's
deinterleaver delays branch j by 4(59 - j) of its own bytes, so every byte
leaves it 3,540 words after it entered the interleaver. A lane's erasure
flags travel with its bytes: flag k of a DSP word belongs to byte k.

1.3 Configuration packet
--------------------------------------------------------------------------------

A configuration packet is one ingress beat with ``ing_tuser`` = 1 and
``ing_tlast`` = 1. Its response is one egress beat with ``egr_tid`` = 4. The
fields of both are listed in this table; bits not listed are zero in the
response and ignored in the request.

===========  =================  ================================================
Bits         Field              Content
===========  =================  ================================================
7:0          command            0x01 read, 0x02 write
11:8         target             0 ``arq_link``, 1 to 4 ``u_dec0`` to ``u_dec3``,
                                5 ``u_tx``
21:16        address            register address at the target
31:24        tag                returned unchanged
63:32        data               write data in a request; in a response, the
                                register's value after the access
64           error              response only: unknown command or target
===========  =================  ================================================

1.4 Request record
--------------------------------------------------------------------------------

A request asks the host to send again a range of sequence numbers. Its fields
on ``req_data`` are listed in this table.

=========  =============  ======================================================
Bits       Field          Content
=========  =============  ======================================================
15:0       first          first sequence number of the range
28:16      count          numbers in the range, 1 to 4,096
30:29      cause          0 bad CRC, 1 gap, 2 re-request scan, 3 egress abort
63:31      reserved       zero
=========  =============  ======================================================

2. Top level ``arq_link``
================================================================================

2.1 Ports
--------------------------------------------------------------------------------

The ports of ``arq_link`` are listed in this table. Lane k is 0 to 3.

===========================  =====  ======  ====================================
Port                         Dir    Width   Function
===========================  =====  ======  ====================================
``clk``                      in     1       core clock
``rst_n``                    in     1       synchronous reset, active low
``scan_en``                  in     1       scan shift enable
``scan_in``                  in     8       scan chain inputs
``scan_out``                 out    8       scan chain outputs
``dsp_rxk_data``             in     32      receive lane k word
``dsp_rxk_erase``            in     4       erasure flag of each byte
``dsp_rxk_valid``            in     1       word valid
``dsp_txk_data``             out    32      transmit lane k word
``dsp_txk_valid``            out    1       word valid
``ing_tdata``                in     128     ingress beat, byte 0 in bits 7:0
``ing_tvalid``               in     1
``ing_tready``               out    1
``ing_tlast``                in     1       last beat of a segment or packet
``ing_tuser``                in     1       1 for a configuration packet
``egr_tdata``                out    128     egress beat
``egr_tvalid``               out    1
``egr_tready``               in     1
``egr_tlast``                out    1
``egr_tid``                  out    3       lane 0 to 3, or 4 for a response
``egr_tuser``                out    18      see 2.3
``req_data``                 out    64      request record
``req_valid``                out    1
``req_ready``                in     1
===========================  =====  ======  ====================================

2.2 Ingress
--------------------------------------------------------------------------------

A segment is 52 beats, the last with ``ing_tlast``. Beat b carries segment
bytes 16b to 16b + 15. ``ing_tready`` is a register output. Segment beats
(``ing_tuser`` = 0) pass through a two-beat buffer to ``u_tx`` in their
arrival order, and the top checks neither their length nor their content.

``ing_tuser`` is taken beat by beat. A beat with ``ing_tuser`` = 1 and
``ing_tlast`` = 1 is a configuration packet (section 1.3). From the cycle
after it is accepted, ``ing_tready`` stays low for every beat, segment or
configuration, until its response has been accepted at the egress port. A
beat with ``ing_tuser`` = 1 and ``ing_tlast`` = 0 opens a packet that is too
long. That beat and every following beat up to and including the next one
with ``ing_tlast`` are dropped, MALFORMED counts one, and no response is sent.

A request to target 0 is answered from the top's registers (section 2.4). A
request to targets 1 to 5 is one cycle of the partition's ``cfg_valid``
(section 5), and the response carries ``cfg_rdata`` taken two cycles later.
An unknown command or a target above 5 is answered with the error bit set and
zero data, and nothing is accessed.

2.3 Egress
--------------------------------------------------------------------------------

Each forwarded copy of a segment leaves as 52 beats with ``egr_tid`` equal to
its lane. Beats of different lanes may interleave. Beat b of a copy holds the
decoder words 4b to 4b + 3, word i of the beat in bits 32i + 31 to 32i.
Suppressed copies and idle segments never appear on egress. A response is one
beat with ``egr_tid`` = 4, ``egr_tlast`` = 1 and ``egr_tuser`` = 0. The egress
signals are register outputs and hold while ``egr_tvalid`` is high and
``egr_tready`` is low. The fields of ``egr_tuser`` are listed in this table.

=========  =============  ======================================================
Bits       Field          Content
=========  =============  ======================================================
15:0       sequence       the copy's sequence number, on every beat
16         crc_good       on the last beat: the corrected segment's CRC held
17         abort          on the last beat: the copy was cut short
=========  =============  ======================================================

Each lane has a FIFO of 4 beats in front of the merge. A beat that finds its
lane's FIFO full aborts the copy. Its later beats are dropped, and a closing
beat with zero data, ``egr_tlast`` = 1, abort = 1 and crc_good = 0 follows as
soon as the FIFO has room. The entry then becomes LOST with a request of
cause 3 (section 2.5) and ABORTS counts one. A copy that the decoder closes
on loss of lock (``seg_abort``) ends with abort = 1 on its last beat, which
holds the words received so far padded with zeros, and crc_good from its
verdict. It is not counted as an abort. With ``egr_tready`` held high the
FIFOs never fill, because the four lanes together deliver at most one beat
per cycle.

2.4 Registers
--------------------------------------------------------------------------------

The registers of ``arq_link`` are reached as target 0 of a configuration
packet. Every register is 32 bits. A counter counts up by one for each event,
wraps, and is cleared by any write. An event in the cycle of that write is
lost. Addresses not listed read as zero and ignore writes. The registers are
listed in this table.

=======  ===========  ======  ============  ====================================
Address  Name         Access  Reset         Content
=======  ===========  ======  ============  ====================================
0x00     ID           read    0x41525101    identifier of the top level
0x01     CONTROL      write   0x00010800    bits 11:0 rescan distance, bit 16
                                            rescan enable
0x02     STATUS       read    0x00000000    bits 15:0 H, bit 16 H valid, bit 17
                                            sweep busy (look-ahead clearing or
                                            gap marking still running)
0x03     REQUESTS     count   0             requests taken by the request list
0x04     EXPIRED      count   0             LOST entries cleared as the window
                                            advanced (one per entry)
0x05     ABORTS       count   0             copies aborted on lane FIFO overflow
0x06     MALFORMED    count   0             configuration packets longer than
                                            one beat
0x07     SUPPRESSED   count   0             data copies not forwarded at their
                                            header
0x08     DELIVERED    count   0             forwarded copies whose verdict had a
                                            good CRC
0x09     LIST_FULL    count   0             requests dropped on a full list
=======  ===========  ======  ============  ====================================

A response carries the register's value one cycle after the access, so a
write returns the new value and a counter write returns zero.

3. Lane decoder ``lane_decoder``
================================================================================

3.1 Ports
--------------------------------------------------------------------------------

The ports of ``lane_decoder`` are listed in this table.

===========================  =====  ======  ====================================
Port                         Dir    Width   Function
===========================  =====  ======  ====================================
``clk``                      in     1
``rst_n``                    in     1
``scan_en``                  in     1
``scan_in``                  in     8
``scan_out``                 out    8
``rx_data``                  in     32      DSP word
``rx_erase``                 in     4       erasure flag of each byte
``rx_valid``                 in     1       a low word is no word
``seg_data``                 out    32      corrected data word
``seg_valid``                out    1
``seg_first``                out    1       first word of a segment
``seg_last``                 out    1       last word of a segment
``seg_abort``                out    1       with ``seg_last``: segment cut short
``vrd_valid``                out    1       verdict, with ``seg_last``
``vrd_seq``                  out    16      header sequence number
``vrd_kind``                 out    2       bits 1:0 of the header's kind byte
``vrd_trusted``              out    1       header codeword decoded and checked
``vrd_crc_good``             out    1       CRC of the corrected segment held
``cfg_valid``                in     1       register access
``cfg_write``                in     1
``cfg_address``              in     6
``cfg_wdata``                in     32
``cfg_rdata``                out    32      two cycles after ``cfg_valid``
===========================  =====  ======  ====================================

A segment leaves as 208 data words, 52 for each codeword, with a gap of 8
cycles between codewords. Every codeword's first word leaves a fixed number
of cycles after its last word entered at ``rx_data``, at most 75.

4. Transmit partition ``tx_engine``
================================================================================

4.1 Ports
--------------------------------------------------------------------------------

The ports of ``tx_engine`` are listed in this table. Lane k is 0 to 3.

===========================  =====  ======  ====================================
Port                         Dir    Width   Function
===========================  =====  ======  ====================================
``clk``                      in     1
``rst_n``                    in     1
``scan_en``                  in     1
``scan_in``                  in     8
``scan_out``                 out    8
``seg_data``                 in     128     segment beat from the parser
``seg_valid``                in     1
``seg_ready``                out    1
``seg_last``                 in     1
``cfg_valid``                in     1
``cfg_write``                in     1
``cfg_address``              in     6
``cfg_wdata``                in     32
``cfg_rdata``                out    32      two cycles after ``cfg_valid``
``txk_data``                 out    32      lane k word
``txk_valid``                out    1
===========================  =====  ======  ====================================

4.2 Operation
--------------------------------------------------------------------------------

The partition deals each segment to a lane slot, stages it in that lane's own
banks, encodes it into four codewords and sends them through the lane's
interleaver. Every lane carries one segment slot of 240 cycles after another,
and a slot without a segment carries an idle segment.

Times are counted in rising edges of ``clk``. Edge 1 is the first rising edge
that samples ``rst_n`` high after a reset of at least 8 cycles. A transfer at
edge n means that the signals concerned are sampled high at edge n. The slot
timing is listed in this table, where j = 0, 1, 2 and so on.

=============================  ==================================================
Event                          Edge
=============================  ==================================================
first ``seg_ready`` high       4
decision of slot j             D(j) = 4 + 60j
first word of slot j           D(j) + 17 = 21 + 60j, on lane j mod 4
first ``txk_valid`` of lane k  21 + 60k
=============================  ==================================================

The reset reaches the logic through two register stages. If edge n is the
first to sample ``rst_n`` low, ``seg_ready`` and every ``txk_valid`` are 0 from
edge n + 3 up to edge 3 after the reset, and ``txk_data`` is 0 until the
lane's first valid word. Lane k then keeps ``txk_valid`` at 1 from edge 21 + 60k until the next
reset, and its slots follow one another every 240 cycles. A reset restarts
this timing, so the far end must lock again.

Dealing
~~~~~~~

A segment whose first beat transfers at edge A is dealt to slot j, the first
slot with D(j) at or after A. The dealer never gives two segments to one slot
and keeps ingress order on the line. While a segment is in transfer,
``seg_ready`` is 1. After its last beat, ``seg_ready`` is 0 until the first
decision edge that is later than both that beat and the decision of the
segment's own slot. It then stays 1 until the next first beat. At full rate a
segment takes 52 of every 60 cycles and every slot carries data, which gives
832 bytes per 60 cycles, or 110.9 Gb/s of payload at 1 GHz.

Staging and underrun
~~~~~~~~~~~~~~~~~~~~

A segment is sent cut-through, so its beats may still arrive after its slot
has started. Segment word w (bytes 8w to 8w + 7, in beat w div 2) is written
as w = 26c + r, where c is its codeword and r runs from 0 to 25. The word is
sent as read from ingress when its beat transfers at or before edge
D(j) + 1 + 60c + 2r, and as zeros otherwise. A beat that comes too late is
dropped. The far end then sees a bad CRC and requests the segment again. The
first word of a slot that is sent as zeros while the segment's last beat has
not yet transferred counts once in UNDERRUNS.

A segment whose ``seg_last`` comes before its 52nd beat is padded with zeros.
Beats after the 52nd, up to ``seg_last``, are dropped. Both cases count in
MALFORMED and are still sent in their slot.

Line format
~~~~~~~~~~~

Lane stream word t is the word of lane k at edge 21 + 60k + t, and stream byte
i is byte i mod 4 of word i div 4. Byte i belongs to branch j = i mod 60 and to
visit v = i div 60. It carries byte 60(v - 4j) + j of the lane's codeword
stream when v is at least 4j, and zero when v is less than 4j, because that
branch has not been written since reset. Codewords 4s to 4s + 3 of the
codeword stream form slot s of the lane, which is global slot 4s + k.

An idle slot carries an idle segment with zero payload and a valid CRC. Its
kind is 0x03 with a number of zero until the first data segment after reset
has been dealt, and 0x01 with number N afterwards. N is the highest new number
dealt so far. A number s is new when (s - N) mod 2^16 lies in 1 to 32767, and
the first data segment after reset is always new. The header of an idle in
slot j carries N as it stood at D(j). Host segments are sent as they arrive,
whatever their kind byte.

Bank schedule
~~~~~~~~~~~~~

Each lane has four single-port banks of 256 words of 64 bits. An interleaver
word holds four visits of the two branches of a branch pair (pair h holds
branches 2h and 2h + 1). Branch 2h is delayed by 2h words and branch 2h + 1 by
2h + 1 words. The word read at the start of a window therefore supplies branch
2h for this window and branch 2h + 1 for the next one, and it is read exactly
once. Each pair makes one read and one write in every 60 cycles. Pair 0 has
delays of zero and four visits and is held in registers. The 29 other pairs
make 58 accesses in 60 cycles, never more than one in a cycle. The slot read
at the start of a window is written again at its fourth visit, 45 cycles
later, so the ring of pair h holds 2h words, 870 words a lane. Reading both
branches of a pair separately would leave 6 instead of 10 bytes of read
registers per pair, but would raise the ring load to 1.5 accesses per cycle. A
lane that receives a segment at one beat per cycle would then need
1.5 + 2 + 0.5 = 4.0 accesses per cycle from four banks, with no bank to spare.

The pairs are spread over the banks so that the ring bank of any cycle differs
from that of the cycle two later. The fill of the banks is given in this table.

======  ==========  ===============
Bank    Ring words  Staging words
======  ==========  ===============
0       218         38
1       218         38
2       218         38
3       216         40
======  ==========  ===============

In a cycle a lane makes at most one ring access, one staging read and two
staging writes (one beat), which is exactly its four banks. Staging reads
follow fixed times in the slot, two cycles apart, 26 in each codeword. The
writer places each word in a bank that is used neither by the ring nor by the
staging read of its write cycle, nor by the ring in the later cycle in which
the word is read. The two words of a beat are read two cycles apart, so their
excluded read banks differ and a beat always finds two banks. A testbench
assertion on every bank checks that no bank sees two accesses in one cycle.

At full rate a segment's words are all written two cycles after its last beat,
by which time 24 have been read, so 80 words are staged. The earliest first
beat for slot j comes one cycle after D(j - 1). The segment is then staged
whole before its slot starts, while the lane's previous segment is almost read
out, and at most 106 words are staged. Both fit in the 154 staging words. The
decision edge is the last at which a first beat can make the slot, because
the first word of the slot is read 4 cycles after it. The remaining 13 cycles
of the 17 up to the first line word are fetch (5), encoder (4), interleaver (3)
and the lane output register (1).

4.3 Registers
--------------------------------------------------------------------------------

The registers of ``tx_engine`` are listed in this table. Counters are 32 bits
and wrap. A write to a counter clears it, whatever the write data, and its
response reads 0. Writes to STATUS and to unlisted addresses are ignored, and
unlisted addresses read 0.

=======  ===============  ======================================================
Address  Name             Content
=======  ===============  ======================================================
0x00     STATUS           bits 15:0 N, bit 16 N valid, other bits 0
0x01     SEGMENTS         segments dealt
0x02     IDLES            idle slots decided
0x03     UNDERRUNS        slots with words sent as zeros before the last beat
0x04     MALFORMED        segments whose last beat is not the 52nd
0x05     RETRANSMISSIONS  segments dealt with a number that is not new
=======  ===============  ======================================================

A request that transfers at edge R reads each counter with every event counted
at or before edge R. The events are counted at these edges: SEGMENTS and
RETRANSMISSIONS at A + 1 for a first beat at A, IDLES at D(j) + 1, MALFORMED
one edge after the last beat, and UNDERRUNS at D(j) + 5 + 60c + 2r for the
first word w = 26c + r of slot j that is sent as zeros. A counter write takes
effect at edge R + 1, and an event counted at that same edge is lost.

5. Register bus
================================================================================

The top reaches each partition's registers over its ``cfg_`` port. A request
is one cycle with ``cfg_valid`` high. ``cfg_rdata`` gives the addressed
register's value, after a write the new value, two cycles later and holds it
until the next request. A write to a counter clears it. Requests are at least
three cycles apart.
