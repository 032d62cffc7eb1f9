================================================================================
Interleaved-ARQ Link Layer: Design Review
================================================================================

The plan was reviewed twice before design work, each time by reviewers who had
only the requirements and the plan. Each finding came with a failing case.
The plan was fixed for every finding, and the last column names the test or
run that covers it. Findings R1 to R16 come from the first review and S1 to
S6 from the second. The revisions of the plan after the first full pass
(runs 021 and 022) were reviewed in the same way, with the project's
documents and run records as well, and T1 to T4 come from that review. Where
a cover is planned and not yet run, the last column says so. Test names are
the runs of the level testbenches (tb/NAME_tb.sv) unless a unit bench or
model is named.

1. Findings
================================================================================

The findings are listed in this table.

=====  ============================================  ========  ======================================  ============================================
Item   Failing case                                  Severity  Fix                                     Covered by
=====  ============================================  ========  ======================================  ============================================
R1     Numbers 0 to 4,095 arrive good, every entry   serious   window H-4031 to H+64, entries          top bench ``requests`` (2^16 wrap), top unit
       is RECEIVED, and number 4,096 finds entry 0             entering at the front cleared on each   bench (5,000 numbers across the wrap),
       RECEIVED, so every later segment is                     advance                                 Murphi message model, reference model tests
       suppressed
R2     A header codeword with 3 erasures and one     serious   uncorrectable unless evaluator          decoder bench ``review``, RS core unit
       unflagged error decodes to a number 16,385              coefficients e to 31 are zero, header   bench, top bench ``headers`` (corrupted
       ahead and the window jumps                              trusted only at e <= 31 with that       number)
                                                               check, H moves only on a good CRC
R3     A LOST entry whose request was dropped or     serious   re-request scan trailing H, idles       top bench ``requests`` (full list, scan,
       spent is never requested again                          carry the highest new number, and a     fade on a retransmission), ``headers``
                                                               quiet pass over the window while H      (loss before an idle gap) and
                                                               stands                                  ``rescan_quiet``, Murphi message model,
                                                                                                       unit test ``claim_on_lost``
R4     Dealing segment i to lane i mod 4 reorders    serious   next lane slot that the segment can     transmit bench ``pauses`` (every pause of 1
       segments after an ingress pause                         make, in ingress order                  to 60 cycles)
R5     A Chien parallelism of 2 or 3 holds the       serious   parallelism chosen from 4, 5 and 6      decoder bench ``workload`` (erasures in
       engine past the 75-cycle latency                                                                every codeword, latency 48)
R6     No lane finds the codeword phase, and after   serious   frame lock unit, outputs held low       decoder benches ``lock_clean`` and
       reset the decoder reads unwritten memory                until locked and refilled               ``relock``, top bench (channel delays of 23
                                                                                                       to 68 cycles), four-state Icarus runs
R7     32 erasures at the end of codeword n and 32   serious   two 32-entry queues, one per codeword   decoder bench ``review``, RS core unit bench
       at the start of n+1 overflow one 32-entry               in turn                                 (back-to-back worst case)
       queue
R8     An aborted copy's good verdict marks the      serious   a verdict acts only for a copy          top bench ``egress`` (stall during a
       number RECEIVED after a later copy fails                forwarded and not aborted, by a flag    retransmission), Murphi message model
                                                               per lane
R9     Holding scan_en in the flow's shift SDC       serious   the flow's SDC leaves scan_en free,     constraints (flow mode); sign-off in
       leaves gated registers without hold repair              only the sign-off modes hold it         ``shift`` at FF, hold +4.7 ps (run 029)
R10    The interleaver's word registers were         serious   word registers listed, outlines set     synthesis records in runs/ and the floorplan
       missing from the area estimate                          from the first synthesis                check
R11    Lane order between decoders rests on a        minor     one fixed latency for every codeword    RTL assertion of the core latency, decoder
       6-cycle margin                                                                                  bench latency check
R12    The kit's SRAM models OR writes and read      minor     own model for every shape               SRAM model unit bench (``make unit-sram``)
       unknown values while idle
R13    A range request after a fade longer than the  minor     requests clipped to the window          top unit bench (clipped gap, EXPIRED),
       window asks for numbers then dropped                                                            Murphi pipeline model, reference model tests
R14    Lane 3's channel lay below ``u_tx``, and its  minor     channels above each decoder, LVT port   partition SDC and placed timing of the
       output budget was short in RVT                          registers, 180 ps inside and 170 ps at  ``tx*_`` ports; flat timing of run 029
                                                               the top                                 (``u_tx`` outputs +365.7 ps at SS)
R15    The spine had no room for tapped rows beside  minor     scoreboard and request list moved to    floorplan check of taps and keep-outs
       its SRAMs                                               the host band
R16    A lane whose valid drops for more than one    minor     no fix, one needless request and no     top bench ``lanes`` (valid gaps)
       codeword delivers out of order                          data lost
S1     Lock drops inside segment 708 after its       serious   closing word with abort and a bad       decoder bench ``lock_loss``, top bench
       header set INFLIGHT, no verdict follows, and            verdict, the top aborts the copy and    ``lanes`` (lock loss inside a segment)
       708 is never requested                                  applies the bad-CRC rules
S2     An idle after the lost last segment 500       serious   idles have their own rule, which        top bench ``headers`` (loss before an idle
       carries N = 500 and marks nothing lost                  includes N itself                       gap), reference model tests, Murphi message
                                                                                                       model (broken rule fails)
S3     Staging writes and interleaver accesses need  serious   quad interleaver words and one staging  transmit bench ``workload`` (110.93 Gb/s),
       280 accesses in 60 cycles on banks that give            pool over all 16 banks                  bank assertions in every run
       240
S4     A lane whose codewords all carry about 8      serious   lock judged by the decoder's own check  decoder bench ``lock_erasures``, top bench
       erasures never locks on zero syndromes                                                          ``lanes``
S5     After a reset of one end, segments are        serious   first good number after reset sets H,   top bench ``reset_far``, transmit bench
       rejected without a request for up to 25,500             idles carry no number until the first   ``idles``, reference model tests
       numbers                                                 data segment
S6     An untrusted bad verdict returns entry 101    serious   the entry becomes LOST with a request   top unit bench (release below H), top bench
       to EMPTY after H passed it                              when it is at or below H                ``lanes`` (untrusted header), Murphi message
                                                                                                       model, unit test ``unset_claim_release``
T1     The MX decoders have their ``clk`` pins on    serious   decoder ``clk`` pin at the middle of    clock report of each partition pin against
       their south edges, 145 to 660 um of route               its east edge, the four pins fed by an  its target (run 023: decoder pins 4.6 ps
       from the north clock pin. Balanced at SS                H-tree of equal wire, register target   apart at SS, +4 to +19 ps at SS and +40 to
       with about 190 ps of buffers on the                     about 600 ps at SS                      +47 ps at FF after extraction, aim of 10 ps
       ``u_dec0`` branch, ``u_dec3`` lands an                                                          missed at FF); flat hold passes (run 029)
       estimated 30 to 45 ps after ``u_dec0`` at FF
       and costs lane 3 receive hold
T2     The transmit output stage flops see the same  minor     the flow moves each stage flop and its  floorplan check of that distance (15 um, run
       wire length anywhere along their channel,               port buffer to its DSP pin after        023); no dsp_tx port misses its budget at
       and at the ``u_tx`` end the output path                 global placement                        the top after extraction (run 023)
       crosses about 296 um of top wire and needs
       about 306 ps of the 290 ps available
T3     One reset register for the staging pool,      minor     a unit with parts in several lanes      transmit sign-off of run 024: none of the
       whose 16 bank blocks span 350 to 395 um                 gets one reset register per lane,       five endpoints that miss setup has a worst
       beside all four lanes, leaves a 175 um reset            placed at that lane's banks             path from a reset register
       tree, like the one that failed at -188.7 ps
T4     The revised outlines took the top height      minor     plan corrected, floorplan tables take   floorplan check against the outline and the
       from three 12 um channels and the transmit              the pinned outline (spine 128.898 um)   die area goal in sign-off (run 023)
       die as 79.488 um wide, against four 11.88 um
       channels (527.04 um of core) and the pinned
       79.434 um
=====  ============================================  ========  ======================================  ============================================
