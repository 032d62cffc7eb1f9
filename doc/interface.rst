================================================================================
Interleaved-ARQ Link Layer: Interface
================================================================================

This document gives what is seen at the ports and registers of ``arq_link``,
``lane_decoder`` and ``tx_engine``. It is the reference for the testbenches.
Every level has one clock, ``clk`` (SDC clock ``core_clk``), at 1.000 ns in
the functional mode and 10.000 ns in scan shift. Every input is sampled and
every output changes on the rising edge of ``clk``. At every level
``scan_out`` is zero in the RTL, because the flow inserts the chains.

1. Data formats
================================================================================

1.1 Segment
--------------------------------------------------------------------------------

A segment is 832 bytes, numbered 0 to 831. Multi-byte fields are little
endian. The fields are listed in this table.

==========  ====================  ==============================================
Bytes       Field                 Content
==========  ====================  ==============================================
0 to 1      sequence number       16 bits, modulo 2^16
2           kind                  0x00 data, 0x01 idle with number,
                                  0x03 idle without number
3 to 827    payload               idle segments carry zeros
828 to 831  CRC                   CRC-32 of bytes 0 to 827
==========  ====================  ==============================================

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
7:0          command            0x01 read, 0x02 write, returned unchanged
11:8         target             0 ``arq_link``, 1 to 4 ``u_dec0`` to ``u_dec3``,
                                5 ``u_tx``, returned unchanged
21:16        address            register address at the target, returned
                                unchanged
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

``req_data`` and ``req_valid`` are register outputs and hold while
``req_valid`` is high and ``req_ready`` is low.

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

Each lane has a FIFO of 16 beats in front of the merge (specification,
section 5.3), and the words of a beat are written into its entry as they arrive.
A beat of a forwarded copy whose first word finds the lane's FIFO full aborts
the copy. Its later beats are dropped, and a closing beat with zero data,
``egr_tlast`` = 1, abort = 1 and crc_good = 0 follows as soon as the FIFO has
room. The entry then becomes LOST with a request of cause 3 (section 2.5) and
ABORTS counts one. A copy that the decoder closes on loss of lock
(``seg_abort``) ends with abort = 1 on its last beat, which holds the words
received so far padded with zeros, and crc_good from its verdict. It is not
counted as an abort. With ``egr_tready`` held high the FIFOs never fill while
no advance of H sweeps more than four words (section 2.5), because the four
lanes together deliver at most one beat per cycle and a header is decided by
the word that reaches the decoder pins 57 cycles after its first word, before
the copy's sixteenth beat starts.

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
                                            rescan enable, other bits read as
                                            zero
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

2.5 ARQ behaviour
--------------------------------------------------------------------------------

The scoreboard keeps one of four states for each sequence number: EMPTY,
INFLIGHT, LOST and RECEIVED. Entry s mod 4,096 holds number s. H is the
highest number confirmed by a good CRC. Sequence arithmetic is modulo 2^16,
and the terms below are used in the rules.

=====================  =========================================================
Term                   Definition
=====================  =========================================================
s beyond H             (s - H) mod 2^16 lies in 1 to 32,767
s at or below H        (H - s) mod 2^16 lies in 0 to 4,031
window                 the 4,096 numbers H - 4,031 to H + 64
s ahead of the window  (s - H) mod 2^16 lies in 65 to 32,767
=====================  =========================================================

After reset H is unset, and every number counts as inside the window until
the first good verdict sets it. Each lane passes four kinds of event to the
scoreboard: the header of a data copy (first word, the number in bytes 0
and 1), its verdict (with the last word), an abort when its lane FIFO
overflows, and a numbered idle (kind 0x01 with a good CRC). Idles without a
number and idles with a bad CRC are ignored. The scoreboard keeps a flag for
each lane, which the header sets to forwarded, ahead or none. A verdict or
abort acts through that flag, and clears it. The rules are listed in this
table.

=============================================  =================================
Event                                          Outcome
=============================================  =================================
header, in the window, entry EMPTY or LOST     entry INFLIGHT, earlier state
                                               kept, copy forwarded
header, in the window, INFLIGHT or RECEIVED    copy suppressed
header, ahead of the window                    copy suppressed, flag ahead
header, otherwise                              copy suppressed
good verdict, forwarded                        entry RECEIVED. H is set to s
                                               when unset, and advances to s
                                               when s is beyond it
bad verdict, trusted header, forwarded         entry LOST, request s (cause 0)
bad verdict, untrusted header, forwarded       entry released
good verdict, flag ahead                       H advances to s when s is
                                               beyond it, with s in the gap
numbered idle N                                H is set to N when unset, and
                                               advances to N when N is beyond
                                               it, with N in the gap
abort, forwarded                               entry LOST, request s (cause 3)
any verdict or abort, flag none                no action
=============================================  =================================

A released entry stands for the number u in the window that maps to it,
which differs from s only for a copy forwarded before H was set. If u is at
or below H, the entry becomes LOST with a request for u (cause 0, or 3 for an
abort). Otherwise it returns to the state it had before the header. A
forwarded copy whose number has left the window by the time of its verdict or
abort is released in the same way, and a good verdict then still advances H
if s is beyond it.

When H advances from h to s, the entries of h + 65 to s + 64 are cleared
first, each LOST one counting in EXPIRED. A forwarded lane flag whose entry
is cleared is dropped, and an ahead flag is kept. Then every EMPTY entry of
the gap becomes LOST.
The gap runs from h + 1 to s - 1, or to s where the table says that s is
included, and is clipped to start no lower than s - 4,031. One request covers
the whole gap whatever the states in it (cause 1, count 1 to 4,032), so a
number that was already LOST can be asked for twice. The advancing
operation sweeps its own word at once, and the other words of the range are
swept one per operation before any other event is taken.

A data copy whose header is still undecided when one of its beats finds no free
FIFO entry leaves no beat at all. This happens only when egress is stalled, or
when a sweep of more than four words holds the header back, which needs an
advance of H by more than 33 numbers. If the header is then forwarded, the
entry becomes LOST with a cause 3 request and ABORTS counts one.

The request record is given in section 1.4. The re-request scan reads one
word of 32 numbers at a time. It reads a word once every number in it trails
H by at least the rescan distance (CONTROL bits 11:0, default 2,048) and lies
in the window, and it raises one request of cause 2 for each run of
consecutive LOST entries. A word that holds an INFLIGHT entry is read again
later, and such a read raises nothing. The request list holds up to 258
requests, 256 in its memory and two in its output stages (the memory's read
output and the output register). The scan waits while the request list is
full. When a request is
dropped on a full list, LIST_FULL counts one, and if the scan has already
passed that number its pointer moves back to the number's word.

The scan pointer is placed at the word that holds H less the distance when H
is set, and when a write turns the scan on (CONTROL bit 16 from 0 to 1), with
the distance of that write. That word is read once all of it trails H by the
distance. With bit 16 clear the pointer follows the word of H less the
distance and nothing is read. When H moves so far that the pointer no longer
lies in the window, whatever the size of the jump, the pointer moves to the
first whole word of the window (word H/32 - 125), and no word outside the
window is read.

When H has not changed for 8,192 cycles, a quiet pass starts at the first
whole word of the window and reads one word in every 64 cycles, up to the
word that holds H. It then starts again at the first word, for as long as H
stands and bit 16 is set. It raises requests as the scan does, also for
entries nearer H than the distance, and its reads go before those of the
scan. A pass reads 126 words, so while H stands every LOST entry of the
window is asked for again within 16,384 cycles of the last change of H.
Time in which the request list is full, or in which the word read holds an
INFLIGHT entry, adds to this bound. The quiet pass asks for one entry at
most once in 8,000 cycles and raises at most 16 requests in 64 cycles.

With the scoreboard and the request list idle, ``req_valid`` rises 7 cycles
after ``vrd_valid`` at a decoder's pins. The count runs from the cycle in
which the decoder holds ``vrd_valid`` high to the first cycle with
``req_valid`` high, and covers the top's input register, the lane event
queue, arbitration, the macro read, the modify stage, the request register
and the output register. The limit is 9 cycles.

2.6 Egress and configuration ordering
--------------------------------------------------------------------------------

Every scoreboard access goes through one read-modify-write pipeline. A
word read in the cycle after another operation modified it is taken from
that operation's write, so operations on the same word act in the order in
which they were taken. The orders at each shared resource are listed in this
table.

========================  ======================================================
Resource                  Order
========================  ======================================================
scoreboard                A sweep goes first, then lane events, lowest lane
                          first among the lanes that have no event in the
                          pipeline, then the scan. The events of one lane
                          keep their order. An advancing operation cancels the
                          two behind it, which are taken again after its
                          sweep. Of two headers of one number, the first taken
                          is forwarded and the second suppressed.
request list              A scoreboard request goes before a scan request of
                          the same cycle. Requests leave in the order they
                          entered. On a full list scoreboard requests are
                          dropped and the scan waits.
egress                    Lanes 0 to 3 and the response are served round
                          robin, one beat per grant, starting after the last
                          source granted. Beats of different copies
                          interleave.
configuration registers   One request is served at a time. A write acts at the
                          end of its access cycle, and a counter event in that
                          cycle is lost.
partition register bus    One request is served at a time, so requests are
                          more than three cycles apart.
========================  ======================================================

A scan request reflects the word as it was read, so an entry that a
retransmission takes after the read can still be asked for once more. The
order between a lane's egress beats and its scoreboard events is free.

2.7 Reset and clearing
--------------------------------------------------------------------------------

``rst_n`` is synchronous and must stay low for at least 8 cycles. The top
passes it through two register stages. The partitions and the transmit
output stage take it through one register of the top, so they see every reset
edge one cycle after the top's port, and the partitions' own edges (sections
3.5 and 4.2) count from that cycle.
Edges are counted below from the first rising edge at which ``rst_n`` is
sampled low (edge 1), or high (edge 0).

==========================  ====================================================
Item                        State after reset
==========================  ====================================================
H                           unset, and STATUS reads 0
scoreboard                  all 128 words EMPTY, written after reset
lane flags, event queues    none and empty
lane FIFOs and inputs       empty, and a copy in progress is dropped
request list                empty, and requests waiting are lost
rescan pointer              follows the word of H less the distance until
                            H is set, and is placed there again when CONTROL
                            bit 16 changes from 0 to 1
quiet pass                  idle until H has stood for 8,192 cycles
CONTROL, counters           0x00010800 and zero
ingress buffer              empty, and a configuration packet in progress is
                            dropped
egress registers            output and skid registers empty, and a beat on the
                            port is withdrawn
==========================  ====================================================

``ing_tready``, ``egr_tvalid`` and ``req_valid`` are cleared by a register of
``rst_n`` of their own at edge 2 of the low phase, one edge ahead of the logic
behind them, so they are sampled low from edge 3 of the low phase. After
``rst_n`` rises, the scoreboard is written with EMPTY at edges 2 to 129.
``ing_tready`` is high from edge 130, so the first ingress beat can be accepted
at edge 131, and ``egr_tvalid`` and ``req_valid`` can rise from the same cycle.
Decoder outputs are ignored until the clearing has ended, and a copy whose first
word reaches the pins after edge 129 is handled in full.

2.8 Transmit lanes
--------------------------------------------------------------------------------

Each lane of ``u_tx`` reaches its DSP pins through one register stage of the
top. ``dsp_txk_data`` and ``dsp_txk_valid`` are register outputs, and the
values sampled at edge e + 1 are those of ``txk_data`` and ``txk_valid`` at
edge e. The partition takes ``rst_n`` one register after the top's port, so
the edge numbers of section 4.2 equal those of section 2.7, with edge 0 the
first to sample ``rst_n`` high. The timing at the DSP pins is listed in this
table, where D(j) = 5 + 60j is the decision edge of slot j (section 4.2).

=====================================  =========================================
Event                                  Edge at the DSP pins
=====================================  =========================================
first word of slot j                   D(j) + 18 = 23 + 60j, on lane j mod 4
first ``dsp_txk_valid`` of lane k      23 + 60k
lane stream word t of lane k           23 + 60k + t
=====================================  =========================================

A first beat that the ingress port takes at edge A is offered to ``u_tx``
from edge A + 1. The segment goes to slot j, the first slot whose decision
edge is at or after the edge at which ``u_tx`` takes that beat, and its first
word reaches the DSP pins at edge D(j) + 18. While ``seg_ready`` is 1, ``u_tx``
takes the beat at edge A + 1, and the first word follows 19 to 78 cycles after
A. The specification sets no limit on this transmit latency.

``dsp_txk_valid`` is cleared by the partitions' reset register. It goes low at
edge 2 of the low phase, so it is sampled low from edge 3 of the low phase
until the first word of lane k at edge 23 + 60k after the reset. The top's
minimum reset of 8 cycles covers the 4 cycles that ``u_tx`` needs.
``dsp_txk_data`` has no reset, and the DSP must ignore it while
``dsp_txk_valid`` is 0.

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

Every input is registered at the port and every output is a register output.

3.2 Registers
--------------------------------------------------------------------------------

The registers of ``lane_decoder`` are reached over its ``cfg_`` port (section
5). Every register is 32 bits. A counter counts up for each event, wraps, and
is cleared by any write. An event in the cycle of that write is lost.
Addresses not listed read as zero and ignore writes. The registers are listed
in this table.

=======  ==============  ======  ============  =================================
Address  Name            Access  Reset         Content
=======  ==============  ======  ============  =================================
0x00     STATUS          read    0x00000000    bit 0 locked, bit 1 aligned
                                               (also set while locked), bit 2
                                               filled, bits 11:8
                                               commutator phase, bits 13:12
                                               codeword phase, bits 17:16
                                               segment phase
0x01     CONTROL         write   0x00000804    bits 7:0 LOCK_GOOD, bits 15:8
                                               LOCK_LOSS, bit 16 relock (reads
                                               as zero), other bits read as
                                               zero
0x02     CODEWORDS       count   0             codewords judged while aligned
0x03     CORRECTED       count   0             of these, neither clean nor
                                               uncorrectable
0x04     UNCORRECTABLE   count   0             of these, uncorrectable
0x05     ERASURES        count   0             sum of their erasure counts
                                               (33 for more than 32)
0x06     SEGMENTS        count   0             verdicts, closing words included
0x07     CRC_ERRORS      count   0             verdicts with ``vrd_crc_good`` = 0
0x08     LOCK_LOSSES     count   0             drops to hunting at the same
                                               phases, relock included
=======  ==============  ======  ============  =================================

The states behind locked, aligned and filled are defined in section 3.4. The
commutator phase counts the words dropped by the lock unit since reset,
modulo 15. A LOCK_GOOD or LOCK_LOSS of zero acts as one.

A request sampled at edge n updates the register at edge n + 1, and
``cfg_rdata`` holds the register's value after the access from edge n + 1
until the next request's. A write therefore returns the new value, and a
counter write returns zero.

3.3 Operation
--------------------------------------------------------------------------------

Times are counted in rising edges of ``clk``, and a word at edge n is one
sampled at edge n. Each ``rx_data`` word with ``rx_valid`` high is one line
word. A word with ``rx_valid`` low is no word and moves nothing.

The deinterleaver delays branch j by 4(59 - j) of its own bytes, so every byte
leaves it 3,540 line words after it entered the far end's interleaver. The
deinterleaved stream is cut into codewords of 60 words, and each codeword goes
through the erasure decoder (``rs_erasure_decoder``) while its data words wait
in the in-flight buffer. A codeword is uncorrectable when it has more than 32
erasures or evaluator coefficients e to 31 are not all zero, and it then
leaves uncorrected.

While the lane is locked, every codeword leaves as 52 words on consecutive
cycles with ``seg_valid`` high. Codeword k of a segment holds segment words
52k to 52k + 51, and word i holds segment bytes 4i to 4i + 3 with byte 4i in
bits 7:0. ``seg_first`` is high with segment word 0 and ``seg_last`` with
segment word 207. Between two codewords ``seg_valid`` is low for at least 8
cycles, and for exactly 8 when the line words arrive without gaps.

Every codeword leaves at one fixed latency. When the last line word of a
codeword is at ``rx_data`` at edge n, its first word is at ``seg_data`` at
edge n + 48, whatever the gaps before. The last line word of a codeword is
the one that carries its byte 239 (branch 59). The latency is
``rs_decoder_pkg::CORE_LATENCY`` + 6 cycles, with a core latency of 42.

A verdict leaves with the last word of each segment, and ``vrd_valid`` is high
exactly when ``seg_last`` is. Its fields are listed in this table. They hold
their values between verdicts.

================  ==============================================================
Field             Content
================  ==============================================================
``vrd_seq``       corrected segment bytes 0 and 1, byte 0 in bits 7:0
``vrd_kind``      bits 1:0 of corrected segment byte 2
``vrd_trusted``   the segment's first codeword had at most 31 erasures and
                  passed the evaluator check
``vrd_crc_good``  the CRC-32 of corrected bytes 0 to 827 equals bytes 828 to
                  831 (section 1.1)
================  ==============================================================

3.4 Lock
--------------------------------------------------------------------------------

The line has no frame marker, so the lock unit finds three phases from the
data. They are listed in this table.

=================  =======  =====================================================
Phase              Choices  Meaning
=================  =======  =====================================================
commutator         15       which line word carries branches 0 to 3
codeword           4        which round of 15 words starts a codeword
segment            4        which codeword starts a segment
=================  =======  =====================================================

The lane is hunting after reset. Its deinterleaver is filled once 3,540 line
words have entered since reset or since the last change of the commutator
phase, and no codeword is given to the core before that. A change of the
commutator phase drops one line word. Each codeword returned by the core is
judged against the phases it was fed under, and a codeword fed under earlier
phases is ignored. The judgements are listed in this table, where e is the
codeword's erasure count.

=============  =================================  ==============================
Judgement      Condition                          Effect while hunting
=============  =================================  ==============================
good           correctable and e at most 16       the good run grows by one
wrong          uncorrectable and e at most 32     next codeword phase, and after
                                                  codeword phase 3 the next
                                                  commutator phase
neutral        any other codeword                 the good run restarts, and the
                                                  phases stay
=============  =================================  ==============================

A neutral codeword does not move the phases, because a fade with more than 32
erasures per codeword says nothing about them. After LOCK_GOOD good codewords
in a row the lane is aligned. It then checks the CRC of the next whole segment
at the current segment phase. A good CRC makes the lane locked, and output
starts with the segment after it. A bad CRC moves the segment phase on by one
and the check is repeated with the next whole segment. The segment that gave
lock is not sent.

While aligned, a wrong codeword has the same effect as while hunting. The
lane returns to hunting at the next codeword phase (after codeword phase 3,
the next commutator phase), and this takes precedence over LOCK_LOSS and
relock. The rule is needed because a cut of 60 words inside the zero payload
of idle segments is a good codeword at false phases too, so a LOCK_GOOD of 1
or 2 can align the lane there. Every such phase gives a wrong codeword in
each segment, where the cut meets a header, CRC or parity.

On a channel without fades, when no codeword has more than 16 erasures, the
lane locks within 69,587 + 60 x LOCK_GOOD line words of reset. This is within
70,000 line words for a LOCK_GOOD of up to 6, the reset value included.

While aligned or locked, LOCK_LOSS uncorrectable codewords in a row drop the
lane to hunting at the same phases. No word is dropped and no refill is
needed, so after a fade the lane is aligned again after LOCK_GOOD good
codewords, and locked after one good segment at the old segment phase. A
write of CONTROL with bit 16 set drops the lane in the same way at the next
codeword that it judges while aligned or locked. While hunting it has no
effect.

When lock drops at a codeword that lies inside a segment being sent (its
codeword 1, 2 or 3), that codeword is replaced by one closing word, in the
cycle where its first word would have left. The closing word has
``seg_valid``, ``seg_last``, ``seg_abort`` and ``vrd_valid`` high,
``seg_data`` zero, ``vrd_crc_good`` zero, and ``vrd_seq``, ``vrd_kind`` and
``vrd_trusted`` from the segment's first codeword. When lock drops at the
first codeword of a segment, nothing is sent for it.

3.5 Reset
--------------------------------------------------------------------------------

``rst_n`` is synchronous and active low. It passes through the two-stage
reset pipeline and then through one register in each unit, placed with that
unit, so that no single register drives the whole partition. Edge 1 is the
first rising edge that samples ``rst_n`` high. If edge n is the first to
sample ``rst_n`` low, the logic is reset at every edge from n + 3 to edge 3.
``seg_valid``, ``vrd_valid`` and ``cfg_rdata`` are cleared at edge n + 3, so
they are sampled as 0 from edge n + 4. ``seg_valid`` and ``vrd_valid`` then
stay low until the lane is locked again, and ``cfg_rdata`` stays 0 until the
first request after the reset is answered.

The minimum reset length is 4 cycles, the shortest for which these outputs
are 0 from edge 1 on. After a reset of 3 cycles they can still carry their
values from before the reset at edge 1, and after one of a single cycle up to
edge 3. No clear runs during reset and no register needs more than one reset
edge, so the outputs alone set the minimum. The first transfer that each
input port accepts after reset is given in this table.

=====================  ==========  ============================================
Port                   First edge  Before it
=====================  ==========  ============================================
line (``rx_*``)        4           a word is ignored and does not count
                                   towards the fill of section 3.4
register (``cfg_*``)   4           a request is dropped, and ``cfg_rdata``
                                   stays 0
=====================  ==========  ============================================

A reset clears the lock state and phases, the counters and CONTROL. The
memories are not cleared, because no codeword is decoded before the
deinterleaver has been refilled.

3.6 Memories and bank schedules
--------------------------------------------------------------------------------

The deinterleaver holds 4 x (0 + 1 + ... + 59) = 7,080 bytes and as many
erasure flags. The data go to four banks of 256 x 64 (``u_bank0`` to
``u_bank3``), the flags to one bank of 256 x 34 (``u_flags``), and codewords
in flight to one bank of 256 x 64 (``u_inflight``). Every bank is single
port, the macros have no write mask, and no bank sees two accesses in one
cycle. An assertion in the RTL checks each bank's requests in every cycle.

A bank word of data holds 4 visits of a branch pair h (branches 2h and 2h + 1).
Branch 2h is delayed by 2(29 - h) + 1 words of its own and branch 2h + 1 by
2(29 - h) words, so pair h needs a ring of 2(30 - h) words, 930 in all. The
ring is split by word parity between two banks, 30 - h words in each. Pairs
of even commutator cycles use banks 0 and 1 (248 words each), and pairs of
odd cycles banks 2 and 3 (217 words each). A cycle serves the 4 branches of
two pairs, whose word boundaries are two visits apart. A pair's word is
complete at the fourth visit of the word. The word, its bank and its address
are selected in the next cycle and written in the cycle after, because every
bank input is a register. The pair's two next words are read, one from each
of its banks, in the cycle after the write. A cycle therefore makes at most
three accesses, the write of one pair and the two reads of the pair that
wrote in the cycle before, and these always fall in three different banks.
The average is 1.5 accesses per word. The words read reach the pair five
cycles after its fourth visit, before its next visit, which comes at least 15
line words later. Each pair keeps one 64-bit register in which the bytes read
for the next 4 visits are replaced visit by visit by the bytes to be written,
which is 1,920 flops beside 256 flops that register the bank outputs and 64
that hold the word being written.

A bank word of flags holds 8 visits of a branch quad g (branches 4g to
4g + 3), flag of visit t and branch 4g + k in bit 4t + k, with bits 33:32
zero. Quads 0 to 13 need rings of 29 - 2g words, 224 in all. Quad 14 is kept
in 24 flops, because branch 58 needs its flags 4 visits after they enter,
before its word is complete. The single port makes one access in the cycle
after a visit of a quad, chosen by the visit's place in the word. The
accesses are listed in this table.

======  =====================================================  ===========
Visit   Access in the next cycle                               Word read
======  =====================================================  ===========
2       read for branch 4g + 2                                 P + 1
3       read for branch 4g                                     P
5       read for branch 4g + 3                                 P + 2
6       read for branch 4g + 1                                 P + 1
7       write of the completed word                            P (written)
======  =====================================================  ===========

P is the quad's ring position, modulo 29 - 2g. Branches 4g + 1 to 4g + 3 load
their next 8 flags before the last flag of the previous word is used, and
keep that flag aside, which costs 4 flops per quad beside 28 write-side and 32
read-side flops.

The in-flight buffer takes two data words per access. Words 0 to 51 of every
codeword given to the core are written in pairs, and a codeword that the core
drops is dropped from the buffer too. From the cycle of the core's first
corrected word, the buffer reads a pair in every other cycle for 52 cycles,
and writes use the cycles between, so one access per cycle is never exceeded.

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

The partition deals each segment to a lane slot, stages it in a pool spread
over the banks of all four lanes, encodes it into four codewords and sends
them through the lane's interleaver. Every lane carries one segment slot of
240 cycles after another, and a slot without a segment carries an idle
segment.

Times are counted in rising edges of ``clk``. Edge 1 is the first rising edge
that samples ``rst_n`` high after a reset of at least 4 cycles. A transfer at
edge n means that the signals concerned are sampled high at edge n. The slot
timing is listed in this table, where j = 0, 1, 2 and so on.

=============================  ==================================================
Event                          Edge
=============================  ==================================================
first ``seg_ready`` high       5
decision of slot j             D(j) = 5 + 60j
first word of slot j           D(j) + 17 = 22 + 60j, on lane j mod 4
first ``txk_valid`` of lane k  22 + 60k
=============================  ==================================================

The reset reaches the logic through three register stages, the two of the
reset pipeline and the reset register of each unit. If edge n is the first to
sample ``rst_n`` low, the logic is reset at every edge from n + 3 to edge 3
after the reset, and ``seg_ready`` and every ``txk_valid`` are 0 from edge
n + 4 up to edge 4 after the reset. ``txk_data`` is 0 until the lane's first
valid word. Lane k then keeps ``txk_valid`` at 1 from edge 22 + 60k until the
next reset, and its slots follow one another every 240 cycles. A reset
restarts this timing, so the far end must lock again.

The minimum reset length is 4 cycles, the shortest for which ``seg_ready``
and ``txk_valid`` are 0 from edge 1 on. After a shorter reset they can keep
their values from before the reset at edges 1 to 3, and a beat that transfers
then is lost. Every other register is cleared by a single reset edge. The
first transfer that each input port accepts after reset is given in this
table.

==============================  ===========  ===================================
Port                            First edge   Before it
==============================  ===========  ===================================
``seg_valid``, ``seg_ready``    5            ``seg_ready`` is 0
``cfg_valid``                   4            a request is dropped, and
                                             ``cfg_rdata`` stays 0
==============================  ===========  ===================================

Dealing
~~~~~~~

A segment whose first beat transfers at edge A is dealt to slot j, the first
slot with D(j) at or after A. The dealer never gives two segments to one slot
and keeps ingress order on the line. While a segment is in transfer,
``seg_ready`` is 1. After its last beat, beat b, ``seg_ready`` is 0 until the
first decision edge that is later than the decision of the segment's own slot
and at least 4 - (b mod 4) edges later than that beat. It then stays 1 until
the next first beat. The next first beat goes to pool lane 0 (see Staging
pool), so the beats of every pool lane stay four cycles apart from one segment
to the next. A decision edge skipped this way, one to three edges after a
malformed segment, leaves its slot idle. At full rate a segment takes 52 of
every 60 cycles and every slot carries data, which gives 832 bytes per 60
cycles, or 110.9 Gb/s of payload at 1 GHz.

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

Lane stream word t is the word of lane k at edge 22 + 60k + t, and stream byte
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
slot j carries N as it stood at D(j). Host segments are sent as they arrive.
Every host segment counts as data for N and for the counters SEGMENTS and
RETRANSMISSIONS, whatever its kind byte.

Interleaver memory
~~~~~~~~~~~~~~~~~~

Each lane has four single-port banks of 256 words of 64 bits. Words 0 to 239
of every bank hold the lane's interleaver rings, and words 240 to 255 belong
to the staging pool. An interleaver word holds two visits of a quad, the four
branches that the lane serves in one cycle (quad g holds branches 4g to
4g + 3). Byte 4h + i of a word is visit h of the word for branch 4g + i. In
lane k the words of quad g begin at the visits v with v mod 2 = (g + k) mod 2.
A quad reads at the first visit of a word and writes the word at its second.

Branch 4g + i is delayed by 16g + 4i visits. At the first visit of word n it
therefore needs word n - 8g - 2i, and that word also supplies the byte of the
second visit. Quad g keeps 8g + 7 words alive, and its ring is 8(g + 1) words
long. Ring position P lies in bank (P div 2) mod 4, at word
g(g + 1) + 2(P div 8) + (P mod 2) of that bank. The four words of a first
visit lie at positions P - 8g - 2i and so in four different banks. Each ring
takes 2(g + 1) words of every bank, which gives 240 words per bank and 960 per
lane. Branch 0 has no delay and bypasses the ring.

The cycles of a lane alternate between four ring reads (three at quad 0) and
one ring write, 2.5 accesses per cycle on average. Lane k writes in the access
cycles whose number plus k is even, so in every cycle one lane of each pair (0
and 1, 2 and 3) is in its write phase. The ring write of lane k goes to bank
(B - k) mod 4, where B is the ring block, the number of whole 60-cycle blocks
since edge 19, modulo 4. The ring start of each quad is chosen so that every
quad of a lane writes the same bank within a block.

A quad's first visit waits 15 cycles for the write, and the second byte of
each read waits 15 cycles for the next visit. Both wait in lines of 15 words
of 32 bits, which are the 960 word-register flops of a lane. The macro outputs
are registered after the byte selection, in the output register of the lane
and in the pool read registers.

Staging pool
~~~~~~~~~~~~

The pool holds 256 words, 16 in each bank. Beat b = 13c + x of a segment,
with x from 0 to 12, is kept in the banks of lane b mod 4, which is its pool
lane. It is read in the window of four cycles that starts at edge
D(j) + 6 + 60c + 4x, whose word 2x goes to the encoder 5 cycles after the
window starts. Counting the windows V from one that starts a
slot of lane 0, lane k reads in window V a beat b with
b mod 4 = (V - 2(V div 15) + 3k) mod 4, so the four lanes read from four
different pool lanes at any time.

Each pool lane has two write-phase cycles in a window. The first reads the
window's beat, both words at once, and the second writes one arriving beat.
An arriving beat is written in the first write-phase cycle of its pool lane
after the cycle in which it transfers, one or two cycles later. When that is
the first cycle of a window, the read moves to the second. Beats that
transfer at consecutive edges go to pool lanes of opposite phase, so at most
one beat is written per cycle. Beats of one pool lane come at least four
cycles apart, within a segment and, by the dealing rule, across segments.

The two words of a beat go to the two banks of its pool lane that the rule
in this table gives. The rule starts from the ring write bank w of the write
cycle and the block distance d, the read window's ring block less the write
cycle's, modulo 4. Both banks then differ from the ring write of the write
cycle and of the read window.

========  ================
d         Banks
========  ================
0 or 1    w + 2, w + 3
2         w + 1, w + 3
3         w + 1, w + 2
========  ================

A word takes the first free entry of its bank and a tag of 7 bits with its
window number, plus a bit for its half of the beat. Two cycles before the
first write-phase cycle of a window, the pool lane compares the window number
with the tags of its 64 entries, and the words found are read. A beat placed
in the cycle before the compare is found by a bypass, because its tags are
entered one cycle after its place is chosen. The entries found are freed in
the first write-phase cycle of the window, also when a write moves the read
to the second, and a word placed in the next cycle can take them. No beat of
the pool lane is placed before a moved read is made, because its beats come
at least four cycles apart.

Occupancy and throughput
~~~~~~~~~~~~~~~~~~~~~~~~

At full rate every first beat transfers at the decision edge. A segment is
written in 52 cycles and read over 232, so when a slot starts the segments of
the three slots before it still hold 78, 52 and 26 words. The new segment
writes 2 words and reads 0.5 words per cycle, while the older three read 1.5,
so the pool holds a constant 156 words (1,248 bytes). A segment can be
accepted up to 59 cycles before its decision only after an idle slot, and it
then adds up to 2 words per cycle ahead, while the idle slot leaves out one
segment's share. A cycle model of the allocation, which frees entries as
described above, gave the peaks in this table over 3,200 random slot patterns
(idle slots, first beats 0 to 59 cycles early, pauses within segments). The
figures are given by model/staging_pool.py, which make pool-model runs. One
bank needed all of its 16 entries in 14 of these patterns, and the pool kept
at least 68 words spare. A bank has no entry to spare, so the placement
assertion of the RTL checks every kept word in every testbench run.

==========================  ===========  ===========  ==========
Figure                      Full rate    All runs     Capacity
==========================  ===========  ===========  ==========
words in the pool           168          188          256
words in one bank           14           16           16
==========================  ===========  ===========  ==========

At full rate the ingress writes 2 words per cycle and the four lanes read 2.
Each pool lane writes one beat and reads one beat in every four cycles, which
is exactly 2 words each way per cycle over the four pool lanes. The pool
therefore keeps up with one segment every 60 cycles, or 110.9 Gb/s, and holds
back ``seg_ready`` only after a malformed segment, as given under Dealing.

The decision edge is the last at which a first beat can make its slot. Word
0 is due at edge D(j) + 1, its beat is written by the access cycle D(j) + 3,
and its window starts at edge D(j) + 6. The 17 edges from the decision to the
first line word are the presence lookup (2), the beat read (4 more), the
pick from the pool read register (5 more), the encoder (2), and the ring read
with the lane output register (3) before the word is sampled at the next
edge.

Every bank asserts in the RTL that it sees at most one access per cycle. The
pool also asserts that every kept word finds a free entry, that at most one
beat is written per cycle, that no beat of a pool lane is placed while its
moved read is still to come, and that each lane's pick agrees with the
presence lookup of the same words.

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
0x01     SEGMENTS         segments dealt, whatever their kind byte
0x02     IDLES            idle slots decided
0x03     UNDERRUNS        slots with words sent as zeros before the last beat
0x04     MALFORMED        segments whose last beat is not the 52nd
0x05     RETRANSMISSIONS  segments dealt with a number that is not new,
                          whatever their kind byte
=======  ===============  ======================================================

A request that transfers at edge R reads each counter with every event counted
at or before edge R. The events are counted at these edges: SEGMENTS and
RETRANSMISSIONS at A + 5 for a first beat at A, IDLES at D(j) + 1, MALFORMED
one edge after the last beat, and UNDERRUNS at D(j) + 5 + 60c + 2r for the
first word w = 26c + r of slot j that is sent as zeros. A counter write takes
effect at edge R + 1, and an event counted at that same edge is lost.

5. Register bus
================================================================================

The top reaches each partition's registers over its ``cfg_`` port. A request
is one cycle with ``cfg_valid`` high. ``cfg_rdata`` gives the addressed
register's value, after a write the new value, two cycles later and holds it
until the next request. A write to a counter clears it. Requests are at least
three cycles apart. The top holds ``cfg_write``, ``cfg_address`` and
``cfg_wdata`` from its request until the next one, and raises ``cfg_valid``
of only the addressed partition.
