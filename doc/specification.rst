================================================================================
Interleaved-ARQ Link Layer: Specification
================================================================================

The link layer sits between the optical DSP of a free-space optical bridge and
its packet engine. It takes host segments from a 128-bit AXI4-Stream, protects
each with a shortened Reed-Solomon code, spreads the code bytes through a
convolutional interleaver and sends them on four 32-bit lanes. In the other
direction it deinterleaves four receive lanes, corrects the erasures that the
DSP's inner decoder flags, checks each segment's CRC, returns segments to the
host out of order with their sequence tags, and asks the host to send lost
segments again. It is built in ASAP7 at 1.0 GHz.

Ports, formats and registers are given in the interface document
(doc/interface.rst). This document gives the structure, the rules and the
budgets behind them.

1. Levels and units
================================================================================

The design has three levels. The top level ``arq_link`` holds four placements
of the hardened partition ``lane_decoder`` and one of the hardened partition
``tx_engine``, with its own host interface and ARQ logic. The planned size of
each level is its synthesized size at ``CHIEN_PARALLELISM`` 4, as signed off
in run 022. The levels are listed in this table with those sizes and, beside
them, the estimates of the requirements.

==================  ==============  ===================  ==================  ========
Level               Instances       Planned cells        Estimate            SRAMs
==================  ==============  ===================  ==================  ========
``arq_link``        top             19,590 of its own    10,000 of its own   2
``lane_decoder``    ``u_dec0``..3   42,496 each          24,000 each         6 each
``tx_engine``       ``u_tx``        49,800               20,000              16
==================  ==============  ===================  ==================  ========

The planned cells are the logic cells of the flow's synthesis. They leave out
the buffers that synthesis inserts (1,502 at the top, 4,373 in a decoder and
4,252 in the transmit partition), tie cells, SRAMs and partition instances.

The planned sizes are 1.8 to 2.5 times the estimates. The RS decoder core is
about 25,000 cells at 4 positions per cycle (section 9.2), and the transmit
interleaver and staging pool hold about 10,800 flops. Nothing is padded or
cut to meet the estimates, and the outlines are derived from the synthesized
sizes.
Synthesized and placed figures are recorded in runs/runs.csv. The units of
each level are listed in this table.

==================  =======================================================
Level               Units
==================  =======================================================
``tx_engine``       dealer, staging, RS encoder, interleaver and bank
                    scheduler, idle generator, lane output, registers
``lane_decoder``    port registers, deinterleaver, erasure-flag
                    deinterleaver, frame lock, syndromes, erasure queues,
                    erasure locator and evaluator, Chien and Forney engine,
                    in-flight buffer, CRC checker, verdict, registers
``arq_link``        ingress parser, configuration unit and registers,
                    verdict collection, egress lane FIFOs and merge,
                    scoreboard, request list, re-request scan, transmit
                    output stage
==================  =======================================================

2. Clocks, modes and reset
================================================================================

2.1 Clock and modes
--------------------------------------------------------------------------------

There is one clock, port ``clk`` and SDC clock ``core_clk``, shared with the
DSP and the packet engine. No input is asynchronous and no signal crosses
between clocks. The modes are listed in this table.

===========  ==========  =======================================================
Mode         Period      Case analysis
===========  ==========  =======================================================
``func``     1.000 ns    ``scan_en`` = 0
``shift``    10.000 ns   ``scan_en`` = 1
===========  ==========  =======================================================

The flow's own SDC leaves ``scan_en`` free. OpenSTA passes no clock edge
through an ICG cell whose test enable is held at 1, so a flow that held it
would leave the shift paths through gated registers without hold repair.

2.2 Reset
--------------------------------------------------------------------------------

``rst_n`` is synchronous to ``clk`` and active low, because no ASAP7 scan flop
has an asynchronous reset. Every level takes ``rst_n`` from the top's port and
registers it in two stages before its own fanout tree. The minimum reset length
is 8 cycles at every level but the two partitions, whose resets are described
below. That covers the two pipeline stages and the longest internal clear that
runs during reset. The scoreboard clear of 128 words runs after reset ends, and
during it no port of the top accepts a transfer. The top's host handshake
outputs take ``rst_n`` through one register of their own, so that they are
cleared one edge ahead of the logic behind them and no transfer is taken at the
edge that resets that logic. What each reset clears and the first cycle in which
a port accepts a transfer are given in the interface document, section 2.7.

The transmit partition passes its two-stage reset through one more register
in each unit, placed with that unit, so that the net that crosses its 471 um
height drives only these registers. The staging pool has one register for its
time base and write registers and one at the banks of each lane, because its
bank blocks stand beside the banks of all four lanes. The logic is then reset
three edges after the partition's pin samples ``rst_n`` low. No register
needs more than one reset edge, so the minimum reset length of 4 cycles is
set by the ports. It is the shortest for which ``seg_ready`` and the lane
valids are 0 from the first edge that samples ``rst_n`` high (edge 1). The
first transfer that each input port of the partition accepts is listed in
this table.

=====================  ==========  ===========================================
Port                   First edge  Before it
=====================  ==========  ===========================================
segment (``seg_*``)    5           ``seg_ready`` is 0
register (``cfg_*``)   4           a request is dropped
=====================  ==========  ===========================================

The lane decoder distributes its two-stage reset in the same way, through one
register for each of its eight units (``u_commutator``, ``u_deinterleaver``,
``u_flag_deinterleaver``, ``u_frame_lock``, ``u_core``,
``u_inflight_buffer``, ``u_output_stage`` and ``u_registers``), each placed
with its unit so that no single register drives the whole partition. The
logic is reset three edges after the partition's pin samples ``rst_n`` low,
and the first line word and the first register request are taken at edge 4.
No clear runs during reset and no register needs more than one reset edge, so
the minimum reset length of 4 cycles is set by the outputs. It is the
shortest for which ``seg_valid``, ``vrd_valid`` and ``cfg_rdata`` are 0 from
edge 1. The decoder core's data registers that are loaded before any output
can read them carry no reset, which keeps them off the core's reset net.
These are the erasure count and degree marks of the locator loop, the
erasure count of the status and the correction mask. The decoder's reset
timing is given in the interface document, section 3.5.

3. Transmit path
================================================================================

3.1 Dealing and slots
--------------------------------------------------------------------------------

Each lane sends one segment in a slot of 240 cycles (four codewords of 60
words). The slots of the four lanes are staggered by one codeword, so a lane
slot starts every 60 cycles. The dealer gives each segment to the next lane
slot whose start it can make, in ingress order, so that the line order equals
the ingress order after any pause. A slot without a segment carries an idle
segment.

A segment of 832 bytes takes 52 ingress beats, so full rate needs one segment
every 60 cycles on a stream that can deliver one every 52. The payload rate is

    832 x 8 bit / 60 ns = 110.9 Gb/s,

which equals the line rate of 4 x 32 bit x 1 GHz = 128 Gb/s times the code
rate 208/240.

3.2 Interleaver banks
--------------------------------------------------------------------------------

Each lane's interleaver has 60 branches. Branch j delays its bytes by 4j of
its own bytes, which gives 4 x (0 + 1 + ... + 59) = 7,080 bytes of storage
per lane. Four single-port 256x64 banks hold it with the lane's staging
buffer. The macros have no write mask, so words are assembled and taken apart
in word registers. The bank schedule, the ring sizes and the staging
occupancy are derived in the interface document, section 4.2. The result that
matters here is that a lane makes at most two interleaver accesses per cycle
and the staging traffic fits in the remaining bank cycles, so the transmit
path keeps full rate. This answers the staging bandwidth case of the second
plan review.

3.3 Idle segments
--------------------------------------------------------------------------------

An idle segment's header carries the highest new sequence number N sent so
far (kind 0x01). Until the first data segment after reset has set N, idles
carry kind 0x03 and no number, so a reset of the sending end never moves the
far end's window.

3.4 Output stage
--------------------------------------------------------------------------------

The top registers each transmit lane once more between ``u_tx`` and the DSP,
in 32 data flops and one valid flop per lane (generate block ``g_tx_stage``).
After global placement the flow moves them to the west end of the lane's
channel, beside the lane's ``dsp_tx`` pins, so that the DSP's 650 ps output
delay starts from a flop a few um away. The word then crosses the channel from
``u_tx``'s pins to the stage in a cycle of its own (section 7.1). Without the
stage, the lane outputs of run 022 missed their budget by up to 86.2 ps at the
slow corner on 79 of 324 ``dsp_tx`` ports, and 642 ps of that path was the
clock-to-output of ``u_tx``.

The stage adds one cycle to the transmit latency, so the first word of a slot
reaches the DSP pins 18 edges after its decision edge, against 17 at the pins
of ``u_tx``. The specification sets no limit on that latency, and the timing
at the pins is given in the interface document, section 2.8. The valid flop is
cleared by the partitions' reset register, so the lane is idle at the pins
from the second edge of a reset, before the reset of ``u_tx`` has cleared its
own lane valids. The data flops have no reset, because the DSP ignores the
data while valid is low. The stage flops are swapped to scan flops and
stitched into the top's chains like its other flops (section 9.4).

4. Receive path
================================================================================

4.1 Deinterleaver and lock
--------------------------------------------------------------------------------

The deinterleaver delays branch j by 4(59 - j) of its own bytes. Every byte
therefore leaves 236 x 60 = 14,160 bytes, or 3,540 words, after it entered the
far end's interleaver. The last byte of a codeword sits on branch 59, which
has no delay in the deinterleaver, so the decoder's latency is counted from
the cycle in which that byte arrives.

The DSP lane has no frame marker. The lock unit hunts the commutator phase
(15 choices) and then the codeword phase (4 choices) by the erasure decoder's
own check. A codeword counts as good for lock when it has at most 16 erasures
and the evaluator coefficients from e to 31 are zero. Raw syndromes are never
used for lock, because a codeword with correctable erasures has nonzero
syndromes at the right phase. The segment phase is then found by a good CRC.
Until that CRC has passed, a wrong codeword moves the phases on as it does
while hunting. Idle segments carry a zero payload, and a cut of it is a good
codeword at a false phase, so a small LOCK_GOOD can align the lane there. The
lane then leaves at the first cut that meets a header, CRC or parity, which
every segment holds. The lane drops lock after a run of uncorrectable
codewords and first retries its current phases, since the deinterleaver
content stays valid through a fade. Until the lane is locked and the
deinterleaver has been refilled since its phase was set, no segment or
verdict leaves the decoder.

The lock time is longest on a line of idle segments whose true phases are
the last ones tried. Each false trial then passes at most two good codewords
before its wrong one. The parts are listed in this table, in line words from
reset.

=========================================================  ====================
Part                                                       Line words
=========================================================  ====================
15 fills of 3,540 words, each up to its first judgement    55,117
45 further trials, one judgement 135 words after another   6,075
two good codewords at each of the 59 false trials          7,080
LOCK_GOOD - 1 further good codewords at the true phases    60 x (LOCK_GOOD - 1)
up to four CRC checks, the first 474 words after align     1,375
=========================================================  ====================

The parts add up to the bound given in the interface document (section 3.4).
A line of data segments has no good codeword at a false phase, so its bound
is 7,080 words lower.

4.2 Erasure decoding
--------------------------------------------------------------------------------

The decoder computes 32 syndromes at 4 symbols per cycle, builds the erasure
locator from the flagged positions, forms the evaluator S(x)L(x) mod x^32 and
corrects up to 32 erasures by Chien search and Forney evaluation. With fcr = 0
the error value at position X is the evaluator at X^-1 divided by the odd part
of the locator at X^-1. A codeword with e erasures is uncorrectable if e
exceeds 32 or if the evaluator coefficients e to 31 are not all zero, which
detects an unflagged error. Such a codeword passes uncorrected. A header is
trusted only if its codeword had at most 31 erasures and passed that check.

Erasure positions enter one of two 32-entry queues, one per codeword in turn.
One queue would overflow when codeword n carries 32 erasures in its last 8
words and codeword n+1 carries 32 in its first 8.

The Chien and Forney engine evaluates ``CHIEN_PARALLELISM`` positions per
cycle. The value is chosen from 4, 5 and 6 after trial synthesis (section
9.2). At 2 or 3 an erased codeword holds the engine for 120 or 80 cycles, so
the codeword behind it misses the 75-cycle latency. Codewords with no erasure
and zero syndromes bypass the engine, whose clock is then gated.

4.3 Output and verdict
--------------------------------------------------------------------------------

Corrected data bytes wait in the in-flight buffer and leave at one fixed
latency for every codeword, clean or not, so that the lanes stay in dealing
order. The CRC is checked over the corrected segment, and the verdict leaves
with the segment's last word.

5. ARQ rules
================================================================================

5.1 Scoreboard
--------------------------------------------------------------------------------

The scoreboard keeps one of four states for each sequence number: EMPTY,
INFLIGHT, LOST and RECEIVED. It holds two bits for each of 4,096 numbers in a
128x64 SRAM. H is the highest number confirmed by a good CRC. The window runs
from H - 4031 to H + 64, so that headers up to 64 ahead of H find cleared
entries. Sequence arithmetic is modulo 2^16, and a number s is beyond H when
(s - H) mod 2^16 lies in 1 to 32,767. When H advances from h to s, the entries
for h + 65 to s + 64 are cleared before any other update, and a LOST entry
cleared so is counted as expired.

5.2 Rules
--------------------------------------------------------------------------------

The rules are listed in this table. A verdict acts only for a copy that its
lane's flag marks as forwarded and not aborted.

=============================================  =================================
Event                                          Rule
=============================================  =================================
header, number in the window, EMPTY or LOST    entry INFLIGHT, copy forwarded,
                                               lane flag set
header, INFLIGHT or RECEIVED, or outside       copy suppressed
good CRC, copy forwarded                       INFLIGHT to RECEIVED; if beyond
                                               H, H advances and every EMPTY
                                               number from the old H + 1 to
                                               s - 1 becomes LOST with one
                                               range request
good CRC, copy suppressed as ahead of window   H advances to s, the numbers
                                               from the old H + 1 to s become
                                               LOST with one range request
bad CRC, trusted header, copy forwarded        INFLIGHT to LOST with a request
bad CRC, untrusted header                      the entry returns to its earlier
                                               state, or becomes LOST with a
                                               request if it is now at or
                                               below H
idle with number N, good CRC                   if N is beyond H, H advances to
                                               N and every EMPTY number from the
                                               old H + 1 to N becomes LOST with
                                               one range request
idle without number                            no action
egress overflow during a forwarded copy        abort status, entry LOST with a
                                               request
re-request scan                                every entry still LOST at
                                               H - distance is requested again
H unchanged for 8,192 cycles                   every LOST entry of the window
                                               is requested again, pass after
                                               pass, while H stands
=============================================  =================================

After reset H is unset. The first good verdict, data or numbered idle, sets H
to its number whatever the value and marks nothing lost. Until then every
header number counts as inside the window. Without this rule a reset of one
end would make the other end reject thousands of new segments without a
request. When lock drops inside a segment, the decoder closes the segment
with an abort and a bad verdict, and the top ends the egress copy with abort
status, so the entry is released under the bad-CRC rules.

New segments carry increasing numbers and every codeword leaves its decoder
at one fixed latency, so verdicts arrive in dealing order and a skipped
number is known lost at the next good verdict. A lane whose valid drops for
more than one codeword can deliver out of order. That costs one needless
request and no data, since the late copy is still forwarded. Requests are
clipped to the window. When the request list is full the entry stays LOST and
the re-request scan raises it later.

The re-request scan trails H by the rescan distance, starting at the word of
H less the distance when H is set or the scan is turned on, and it never
reads outside the window, however far H jumps. On a quiet link H stands and
the trailing scan reaches nothing more, so once H has stood for 8,192 cycles
a quiet pass reads the whole window again, one word in 64 cycles. Every entry
LOST while H stands is requested again within 16,384 cycles of the last move
of H, while the request list has room, and the quiet pass asks for one entry
at most once in 8,000 cycles.

A reset of the receiving end forgets every RECEIVED entry. A segment whose
resend was requested before that reset can therefore be delivered twice with
good status, once before and once after the reset. The packet engine must
accept such a duplicate. No other case delivers a number twice. A segment
lost with an untrusted header before the first good verdict after reset is
never requested, so the packet engine must recover it itself.

The rules were model-checked in Murphi. The models, their sizes, what they
leave out and the rules that their counterexamples led to are described in
doc/protocol_model.rst, and the rules as implemented, with their timing, in
the interface document, section 2.5.

5.3 Lane FIFO depth
--------------------------------------------------------------------------------

The beats of a forwarded copy wait in their lane FIFO until the scoreboard
has decided the copy's header, so the FIFO must hold every beat that starts
before the decision. A beat starts every 4 cycles from the header's first
word, and a wait of W cycles, from that word at the decoder pins to the word
on which the decision acts, takes floor(W/4) + 1 entries.

The wait is longest for lane 3, whose events are taken last. The scoreboard
pipeline takes at most two operations in four cycles, because a read never
shares the macro with a write. An operation that advances H cancels the two
behind it, and its first sweep word reaches the modify stage four cycles
later, so an advance that sweeps one word holds the next operation for 5
cycles, and each further word adds at most 2. An advance from h by d numbers
sweeps the words from h + 1 to h + d + 64, which is at most four words
whenever d is 33 or less. A good data verdict that advances H by one sweeps
only the word of h + 65. The operations that can reach the modify stage
ahead of lane 3's header, and the cycles that each adds to its wait, are
listed in this table.

=============================================  =========  ==========
Operation                                      Count      Cycles
=============================================  =========  ==========
the header's own path through the input        1          5
register, event queue, arbitration, read and
modify stage
verdicts of lanes 0 to 2, each advancing H     3          33
with a sweep of up to four words
lane 3's own verdict, advancing H the same     1          11
way
headers of lanes 0 to 2                        3          6
re-request scan read already granted           1          2
total                                                     57
=============================================  =========  ==========

Lane 3's own verdict reaches the pins at least 9 cycles ahead of its header,
but a sweep of four words holds the pipeline for 11 cycles, and the verdict
can itself wait behind the other lanes, so the table counts it whole. A wait
of 57 cycles takes 15 entries, and each lane FIFO holds 16 beats (128 data
bits, the last flag and 18 user bits each), since its pointers wrap at a
power of two. The lane's earlier beats have left before its next header,
because egress grants a lane with a waiting beat at least once in every 4
cycles, as often as the lane writes one, and each of the four gaps of 8
cycles between codewords takes away two more.

The count covers every mix of advances by one number and advances over
skipped numbers, at any phase offsets between the lanes. Only a sweep of
more than four words, which needs an advance of H by more than 33 numbers,
can hold a header longer, and its copy can then be cut as described in the
interface document, section 2.5.

6. Memories
================================================================================

Each memory is a kit macro behind a wrapper named by its shape. The kit's
simulation models OR a write into the old word and read unknown values while
idle, so the project has its own model for every shape (models/sram), in
which a write replaces the word and the output holds in every cycle without a
read. The memories are listed in this table.

================  ===================  ===============  =======  =================
Wrapper           Macro                Size (um)        Count    Use
================  ===================  ===============  =======  =================
``sram_256x64``   ``fakeram_256x64``   16.72 x 42.00    16 + 20  interleaver and
                                                                 staging,
                                                                 deinterleaver,
                                                                 in-flight buffer
``sram_256x34``   ``fakeram7_256x34``  8.93 x 42.00     4        erasure flags
``sram_128x64``   ``fakeram7_128x64``  16.72 x 21.60    1        scoreboard
``sram_256x32``   ``fakeram7_256x32``  8.36 x 42.00     1        request list
================  ===================  ===============  =======  =================

The total is 42 macros. Their Liberty views are typical only, so timing
applies a 10% derate to them, and their read path (218 ps from clock to
output) starts every SRAM-to-logic path. Every bank is single-port. Each unit
that shares a bank has a schedule in which no bank sees two accesses in one
cycle, and an assertion in the RTL checks it in every simulation.

7. Timing budgets
================================================================================

7.1 Port budgets
--------------------------------------------------------------------------------

Outside delays count from the mean clock arrival at the port registers, with a
minimum of 0 ps, a BUFx2 driver and a 5 fF load. The budgets of the top level
are listed in this table.

================================  ============  ============
Ports                             Input (ps)    Output (ps)
================================  ============  ============
``dsp_*``                         650           650
``ing_*``, ``egr_*``, ``req_*``   450           450
scan ports in ``shift``           2,000         2,000
================================  ============  ============

The DSP registers its lane signals deep inside its own outline, which leaves
350 ps for each lane's path across the top and into its decoder. The same
budget serves the nearest and the farthest decoder, because every placement
uses the one set of partition constraints. The first partition budgets are
listed in this table, each with a minimum of 0 ps. They were rebudgeted
once from flat timing with extracted parasitics across both levels in run
031: each port group now has a maximum and a minimum outside delay that
leave the partition half of the group's worst flat slack over all of its
placements (scripts/rebudget.py; the set is listed in the integration
notes, section 4.3).

==================  ======================  ==============  ==============
Level               Ports                   Input (ps)      Output (ps)
==================  ======================  ==============  ==============
``lane_decoder``    ``rx_*``                750             none
``lane_decoder``    ``seg_*``, ``vrd_*``    none            500
``lane_decoder``    ``cfg_*``               500             500
``tx_engine``       ``tx*_``                none            820
``tx_engine``       ``seg_*``, ``cfg_*``    500             500
==================  ======================  ==============  ==============

The first budgets were derived as follows. An ``rx_`` input budget of
750 ps leaves the top 100 ps for the wire from its
west edge to the decoder pins, and the decoder's own port register has 250 ps
less the setup and uncertainty. A ``tx*_`` output budget of 820 ps leaves
``tx_engine`` 180 ps from its port register through LVT buffers to its pin.
The top's output stage (section 3.4) gives the other 820 ps, less its setup
and the uncertainty, to about 300 um of lane channel, and the 350 ps that the
DSP leaves cover the stage flop's clock to output and a few um to the pin.

7.2 Latencies
--------------------------------------------------------------------------------

The two fixed latencies keep the decoder and the scoreboard path from being
pipelined away. They are listed in this table.

=======================================================  =========  ===============
Latency                                                  Limit      Measured
=======================================================  =========  ===============
last word of a codeword at ``rx_data`` to its first      75 cycles  runs/runs.csv
word at ``seg_data``
verdict at a decoder's pins to ``req_valid``, with the   9 cycles   runs/runs.csv
scoreboard pipeline and request list idle
=======================================================  =========  ===============

8. Floorplan
================================================================================

8.1 Top level
--------------------------------------------------------------------------------

The top is a portrait rectangle with a height to width ratio of 1.4 and its
long sides west and east, to fit the slot between the DSP and the packet
engine. The regions are listed in this table.

====================  ========================================================
Region                Placement
====================  ========================================================
receive rows          5.184 um between the west core edge and the decoders,
                      with each receive port's input and hold buffers
west column           ``u_dec0`` (north) to ``u_dec3`` (south), each 5.184 um
                      east of the west core edge, orientations R0 and MX
                      alternating, so every instance's receive pins are the
                      same short distance from its DSP pins
lane channels         a channel of at most 12 um above each decoder carries
                      that lane's outputs from ``u_tx`` to its output stage
                      beside the ``dsp_tx`` pins at the west edge
spine                 a strip east of the decoders with verdict collection and
                      the egress lane FIFOs, facing the decoders' east pins
east column           ``u_tx``, its macros in columns along its east side with
                      pins facing west toward its logic
south-east band       host interface under ``u_tx``: ingress parser, egress
                      output stage, scoreboard and request list SRAMs, request
                      port, host pins on the south part of the east edge
====================  ========================================================

The outlines are set from the first synthesis at the starting utilizations
(54% for ``lane_decoder`` and 52% for ``tx_engine``, counting cells and macros
over the core). The die and core sizes, with their derivation, are in
doc/floorplan.rst.

9. Clock, power and scan
================================================================================

9.1 Clock
--------------------------------------------------------------------------------

Each level builds its own clock tree. The top tree drives each partition's
clock pin early by that partition's insertion delay, and flat timing confirms
the balance. The SRAMs are taken off the macro tree and clocked from the
register tree, to avoid the early SRAM clock that the stock tree gives. Clock
gates are ICGx1 cells behind the ``clock_gate`` wrapper, with the test enable
tied to ``scan_en``.

9.2 Sizing parameter
--------------------------------------------------------------------------------

``CHIEN_PARALLELISM`` sets the decoder's size. It is 4, the lowest value that
meets the 75-cycle latency (section 4.2). Trial synthesis of the decoder core
gave 24,970 cells at 4, 26,719 at 5 and 28,441 at 6, with the same latency at
every value, so a higher value adds cells and gains nothing (run 012).

9.3 Power
--------------------------------------------------------------------------------

Partitions use M1 to M6, with their supply pins on M6. The top routes signals
on M1 to M7 and power on M8 and M9, fed at bump sites every 50 um per rail on
M9, VDD and VSS alternating. The 3% static drop is shared as 1.0% inside a
partition and 2.0% at the top, because the drops of the levels add. Each SRAM
is taken at 2 mW.

9.4 Scan
--------------------------------------------------------------------------------

Every level has full scan with 8 chains. Flops are swapped to SDFH cells after
synthesis and stitched by location after placement. Each partition ends every
chain in a lockup latch, so that the top can concatenate chain k of each
partition with chain k of its own flops. A shift simulation pushes patterns
through every chain.

10. Verification
================================================================================

The reference model (model/reference) is written in Python from this
document. Each partition has its own self-checking testbench, and the top has
a loopback testbench in which a channel model connects the transmit lanes to
the receive lanes with an arbitrary delay and injects erasures, bursts and
fades. The workloads print ``FIGURE payload_gbps``, and the decoder workload
also prints ``FIGURE decode_latency_cycles``. Gate-level simulation, coverage,
mutants, equivalence and crossings run under the sign-off command.
