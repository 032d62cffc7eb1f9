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
bytes 16b to 16b + 15.

2.3 Egress
--------------------------------------------------------------------------------

Each forwarded copy of a segment leaves as 52 beats with ``egr_tid`` equal to
its lane. Beats of different lanes may interleave. The fields of
``egr_tuser`` are listed in this table.

=========  =============  ======================================================
Bits       Field          Content
=========  =============  ======================================================
15:0       sequence       the copy's sequence number, on every beat
16         crc_good       on the last beat: the corrected segment's CRC held
17         abort          on the last beat: the copy was cut short
=========  =============  ======================================================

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

5. Register bus
================================================================================

The top reaches each partition's registers over its ``cfg_`` port. A request
is one cycle with ``cfg_valid`` high. ``cfg_rdata`` gives the addressed
register's value, after a write the new value, two cycles later and holds it
until the next request. A write to a counter clears it. Requests are at least
three cycles apart.
