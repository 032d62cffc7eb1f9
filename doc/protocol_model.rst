================================================================================
Interleaved-ARQ Link Layer: Protocol Models
================================================================================

The ARQ rules of the top level and the scoreboard pipeline that applies them
are checked by two Murphi models, run with rumur. The message model
(model/arq_messages.m) holds the sender, the lanes and the receiver's rules
as atomic steps. The pipeline model (model/scoreboard_pipeline.m) holds the
scoreboard read-modify-write pipeline cycle by cycle, with its tables, and
compares every word it reads with the same rules applied in order. Both run
under ``make model``, outside CI, and the target fails when a check fails.

1. Sizes
================================================================================

Both models use the smallest window in which two numbers share a scoreboard
entry while both can still be in flight. The sizes and the design values
they stand for are listed in this table.

=====================  ===============  ===============  =======================
Quantity               Message model    Pipeline model   Design
=====================  ===============  ===============  =======================
sequence numbers       modulo 8         modulo 8         modulo 2^16
beyond H               1 to 3           1 to 3           1 to 32,767
scoreboard entries     4                4                4,096
window                 H - 2 to H + 1   H - 2 to H + 1   H - 4,031 to H + 64
entries per word       one table        2                32
rescan distance        1                1                2,048
lanes                  2                2                4
request list           1 entry          head + 1         256
=====================  ===============  ===============  =======================

The window keeps the design's shape: one look-ahead entry for the 64, the
rest behind H, and the scan pointer between H and the back of the window.
Numbers are scaled so that the beyond and behind halves are separated as in
the design.

2. Message model
================================================================================

2.1 Contents
--------------------------------------------------------------------------------

The host sends new numbers in increasing order and resends the numbers of
each request it takes, in order. It runs at most 2 numbers ahead of H and
holds its 3 newest segments for resending. The transmit end deals every
segment, resend or idle, to the next lane in turn. Idles carry N after the
first data segment since the transmit reset and no number before it. A dealt
copy reaches its lane decoder at once and is either lost whole, decoded with
its true number, or decoded with a header that fails its check and reads
the number that shares its entry. Verdicts of different lanes can overtake
each other, which covers a lane that arrives late after a valid gap. A
verdict is good, bad with a trusted header or bad with an untrusted one, and
a garbled header always ends bad and untrusted. Egress can abort any
forwarded copy.

The receiver holds the scoreboard, H, the lane flags, the request list and
the re-request scan, and applies the rules of the specification (ARQ rules)
and of the interface document (scoreboard operation). The scan moves before
any message is taken, because in the design it visits one word per few
cycles while segments arrive every 60 cycles on each lane. A reset of the
receiving end clears everything it owns. A reset of the transmit end clears
N and is taken between copies, because the far end closes copies in progress
when its lanes lose lock.

Every number is stored relative to the host's newest number, so that states
that differ only by an offset are stored once.

2.2 Checks
--------------------------------------------------------------------------------

The checks are listed in this table. An observer in the model records which
entries were delivered with good status, which were requested, and which
numbers lie at or below the first H after a reset.

===================================  ===========================================
Check                                Failing condition
===================================  ===========================================
no duplicate                         a second good delivery of a number in the
                                     window since the last receiver reset
no request of RECEIVED               any number of a raised request is RECEIVED
every loss requested                 a number leaves the window LOST while it
                                     still owes a request and the scan has
                                     passed it, or EMPTY, or INFLIGHT without
                                     any request, and it was never delivered
unexpected message                   a verdict, abort or release that finds its
                                     entry not INFLIGHT
no deadlock                          a state that no rule can change
host range                           the host leaves half the number space
===================================  ===========================================

A number owes a request from the moment it becomes LOST from EMPTY until a
request that covers it enters the list. A copy that takes a LOST entry and
gives it back LOST adds no debt, because the number was requested when it
was first lost. Numbers at or below the first H after a reset are not
checked, because the rules mark nothing lost when H is set. A number whose
request met a full list and that leaves the window before the scan reaches
it expires, as the specification allows.

2.3 What it leaves out
--------------------------------------------------------------------------------

The model leaves out these cases:

* garbled headers that read a number other than the one sharing the entry
  (a number outside the window acts like a lost copy, one inside acts like a
  different copy)
* garbled kind bytes, which act like a lost copy or a garbled data header
* runs of losses longer than the host's lead of 2 numbers, so the clipping
  of a gap to the window is covered by the pipeline model only
* lanes late by more than one copy, and more than two lanes
* the host's own loss of a request after taking it

3. Pipeline model
================================================================================

3.1 Stages
--------------------------------------------------------------------------------

The pipeline is given in this table. Cycle 0 is the cycle in which a
decoder holds ``vrd_valid`` high.

=====  ======================  =================================================
Cycle  Stage                   Work
=====  ======================  =================================================
1      input register          one event per lane (header, verdict, abort,
                               numbered idle)
2      arbitration             sweep first, then lanes by number, then scan
3      SRAM read               word address to the 128x64
4      modify                  read data, or the write stage's data when it
                               holds the same word; rules, H, lane flags, scan
                               pointer
5      write and request       word written, request record formed
6      list bypass             request placed in the list's head register
                               when the list is empty
7      output register         ``req_valid`` high
=====  ======================  =================================================

The 128x64 is single-port, so a read cannot share a cycle with the write of
the operation two ahead of it. An operation therefore leaves arbitration only
when the modify stage is empty, and the pipeline carries at most two
operations in each four cycles. With every stage idle a verdict becomes a
request at the port in cycle 7, within the 9-cycle limit.

3.2 Contents
--------------------------------------------------------------------------------

The model holds the scoreboard words, H, the scan pointer, the per-lane
flags, the request list with its head register and the output register, and
every pipeline register. The stalls and bypasses are exactly these:

* the read-write spacing above
* forwarding of the write stage's word to the modify stage
* the list bypass into the head register when the list is empty
* the clearing sweep, which takes every word of an advance except the
  advancing operation's own word, ahead of all other operations
* the replay of the two operations behind an advancing one, which read
  before the sweep
* the scan, which issues only while the request list has room and reads a
  word again while it holds an INFLIGHT entry

Decoder events arrive in any cycle on a lane whose input register is free, and
``req_ready`` takes any value in every cycle. Each run holds 4 events from
reset, enough for two copies on two lanes, or an advance with an operation
behind it. An observer applies the same rules to a reference table at the moment
each operation is modified, and records the requests it raises.

3.3 Checks
--------------------------------------------------------------------------------

The checks are listed in this table.

===================================  ===========================================
Check                                Failing condition
===================================  ===========================================
order                                a word read at the modify stage differs
                                     from the reference table
sweep                                a swept word differs from the reference
requests                             a request at the write stage differs from
                                     the next one the rules raised
idle tables                          with the pipeline empty, the SRAM, H, scan
                                     pointer or lane flags differ from the
                                     reference
port conflict                        a read and a write in one cycle
latency                              a verdict taken while no other lane
                                     operation or request is under way reaches
                                     ``req_valid`` later than cycle 9 (a scan
                                     operation may be in flight), or in any
                                     cycle but 7 with the whole pipeline idle
drain                                with no copy open, the pipeline is still
                                     busy 24 cycles after the last event
===================================  ===========================================

3.4 What it leaves out
--------------------------------------------------------------------------------

The model leaves out runs longer than 4 events, the lane event queues (one
register per lane), egress and its aborts other than as events, the range
requests' contents past the write stage, and the reset and clearing at
start.

4. Runs
================================================================================

The runs of ``make model`` are listed in this table. Both used 2 threads and
``--pack-state off``.

======================  ==============  ==============  ========  ===========
Model                   States          Rules fired     Time (s)  Memory (GB)
======================  ==============  ==============  ========  ===========
arq_messages            15,266,952      71,688,778      201       0.9
scoreboard_pipeline     4,151,265       10,258,794      52        0.4
======================  ==============  ==============  ========  ===========

Larger sizes did not finish in 5 minutes. The message model with numbers modulo
16 and 8 entries passed 60 million states unfinished, and at the chosen size a
2-entry list or three garbled numbers instead of one passed 7.5 million states
in two minutes. The pipeline model with 5 events passed 24.5 million states
unfinished and without an error, and with 6 events 26.5 million.

4.1 Deliberately broken rules
--------------------------------------------------------------------------------

Each model was run once on a copy with a broken rule, to show that its
checks fail. The copies are not kept. The runs are listed in this table.

=====================  ======================================  =================
Model                  Broken rule                             Result
=====================  ======================================  =================
arq_messages           a numbered idle marks the gap up to     fails after
                       N - 1, leaving N out                    38,278 states
scoreboard_pipeline    no forwarding from the write stage      fails after
                                                               270 states
=====================  ======================================  =================

A copy with the idle latency set to 6 cycles also fails at once, with "idle
request latency differs". The message model reports "EMPTY number left the
window unrequested". Its
trace is the lost last segment before an idle gap: 0 good sets H, 2 is lost,
and the idles that carry N = 2 move H to 2 without marking 2. The pipeline
model reports "read word differs from the rules applied in order" for two
headers of one word taken in consecutive cycles.

5. Findings
================================================================================

Every counterexample below led to a rule in the specification or the
interface document, and each is a case for the top-level testbench. Numbers
are given at full size. "Lane k: s" is a data copy of number s on lane k,
"good", "bad-t" and "bad-u" are its verdict (good CRC, bad CRC with trusted
header, bad CRC with untrusted header), and H is the scoreboard's H.

5.1 Message model
--------------------------------------------------------------------------------

The message model's counterexamples are listed in this table.

=========================  =====================================================
Case                       Finding and decision
=========================  =====================================================
``reset_duplicate``        A reset of ``arq_link`` forgets every RECEIVED
                           entry, so a copy requested before the reset is
                           delivered again. Decision: accepted; the packet
                           engine must take a duplicate after a reset of the
                           receiving end, and the checks count deliveries from
                           the reset.
``unset_claim_release``    A copy forwarded while H is unset can carry a
                           number that shares an entry with a number inside
                           the later window. Restoring its earlier state left
                           that number EMPTY below H, where the scan never
                           raises it if the resend that the gap request asked
                           for is lost too.
                           Decision: a released entry stands for the window's
                           own number u, which becomes LOST with a request
                           when it is at or below H.
``claim_on_lost``          A garbled header takes a LOST entry whose range
                           request met a full list, and the entry comes back
                           LOST after the scan has passed it. Decision: the
                           scan reads a word again while it holds an INFLIGHT
                           entry, and a request dropped on a full list behind
                           the scan pointer moves the pointer back.
=========================  =====================================================

5.2 Pipeline model
--------------------------------------------------------------------------------

The pipeline model's counterexamples, and one conflict found while writing
it, are listed in this table.

=========================  =====================================================
Case                       Finding and decision
=========================  =====================================================
``jump_own_word``          A forwarded copy ahead of the window (possible only
                           from the unset period) advances H, sets its own
                           entry RECEIVED, and the sweep then clears that
                           entry again, because s + 64 lies in the cleared
                           range. Decision: the advancing operation sweeps its
                           own word at once and the sweep skips that word.
``scan_spin``              With ``req_ready`` low and the list full, the scan
                           raised a request, saw it dropped, moved its pointer
                           back and read the word again, so the pipeline never
                           went idle. Decision: the scan issues only while the
                           list has room.
``single_port``            Found while writing the model: the plan's
                           pipeline read and wrote the single-port
                           128x64 in the same cycle. Decision: an operation
                           leaves arbitration only when the modify stage is
                           empty.
=========================  =====================================================

5.3 Testbench cases
--------------------------------------------------------------------------------

The cases are given as event sequences at the top's ports. Each lane's
verdict follows its header by one segment slot unless a valid gap is named.

``reset_duplicate``
    Lane 1: 10 with a valid gap of two codewords. Lane 2: 11 good. Expect a
    gap request covering 10 (cause 1). Lane 1: 10 good. Reset ``arq_link``
    and let it lock again. Lane 0: the resend of 10, good. Expect two good
    copies of 10 at egress.

``unset_claim_release``
    Reset ``arq_link``. Lane 1: header of 1 decoded as 4,097 (untrusted)
    with a valid gap, so that its verdict comes last. Lane 0: 0 good (H = 0).
    Lane 2: 2 good (H = 2), which requests 1 as a gap (cause 1). Lane 1:
    bad-u. Expect a request for 1 (cause 0). Drop every resend of 1 on the
    line. Expect a request for 1 of cause 2 once H passes 2,049.

``claim_on_lost``
    Hold ``req_ready`` low until 256 requests wait. Lane 0: 100 good, lane 1:
    101 lost, lane 2: 102 lost, lane 3: 103 good, so the range request for 101
    and 102 is dropped (LIST_FULL counts one). Give a later copy a header
    decoded as 101 (untrusted), keep it in flight while H passes 2,149, end
    it bad-u while the list is still full, then raise ``req_ready``. Expect
    a request covering 101 and 102 (cause 2) before H reaches 4,133.

``scan_spin``
    Hold ``req_ready`` low until the list is full, with LOST entries that
    the scan has reached. Empty the list, then send a bad-t verdict. Expect
    its request (cause 0) at ``req_valid`` within 9 cycles of ``vrd_valid``,
    ahead of the scan's requests.

``jump_own_word``
    Reset ``arq_link``. Lane 0: header of 100 (forwarded while H is unset),
    then a valid gap. Lane 1: idle with N = 1 (H = 1). Lane 0: 100 good.
    Expect a request for 61,540, the number that shares the entry of 100
    inside the window (cause 0), a range request for 2 to 99 (cause 1), and
    a later copy of 100 suppressed.

``single_port``
    Lanes 0 and 1: headers of 40 and 41 (one word) in consecutive cycles,
    then both verdicts good in consecutive cycles. Expect no request, H = 41,
    and later copies of 40 and 41 suppressed.
