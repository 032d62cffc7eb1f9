================================================================================
034 The top's mutant check back in CI, and the layout of the new RTL again
================================================================================

The requirements ask every landing's CI for mutants as soon as a level's
testbench passes. Run 033 had left the top's mutant check out of ``make ci``
to bring CI nearer its 20-minute aim. This run puts it back, measures CI,
and lays out every level of the RTL of run 033 again on a new machine with
an empty build folder.

1. CI
================================================================================

``make ci`` now runs five queues (``mk/ci.mk``, commit 7bad531). The top's
mutant check is the longest step, so it starts first in a queue of its own.

=========  =====  =================================================================
Queue      Cores  Steps in order
=========  =====  =================================================================
mutants    7      ``arq_link`` mutants
top        2      ``arq_link`` lock, design, bench and coverage, the two runs outside
                  sign-off's bench, synthesis and the early run
decoder    3      ``lane_decoder`` lock, design, bench, coverage and mutants, and
                  ``idle_lock``
transmit   2      ``tx_engine`` lock, design, bench, coverage and mutants, beside its
                  synthesis, then its early run, the reference checks and the proof
flow       2      decoder flow through global placement, its checks and early run
=========  =====  =================================================================

``.ci/run`` on a clean clone of 7bad531 with an empty HOME passed in
1,219 s (``ci: every step passed``). It ran beside the first stages of the
two partition flows, 8 threads each, with a load average of about 16 on
15 cores. The top's mutant check passed (``mutants 2 of 2 items passed,
1212 s``) and ended last, at about 1,212 s from the start; by the folders'
times every other step had ended by 976 s. CI is therefore over its
20-minute aim here, and the CI machine's time for this commit is not known
(the last landing that ran the top's mutant check in CI took 1,443 s
there).
