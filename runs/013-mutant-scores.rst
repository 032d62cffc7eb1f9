================================================================================
013 Mutant scores of the three benches
================================================================================

The sign-off command's mutant check was run on every level once its benches
passed on the RTL as Yosys reads it. Two faults had to be removed first. The
transmit and lane decoder benches drove register requests with nonblocking
assignments on the rising edge, which Verilator ordered differently on the
Yosys netlist than on the RTL beside the clock-gated registers. The transmit
benches now drive them at the falling edge (96b0ded), and the decoder samples
its bus fields in every cycle (6c9b21c). ``tx_pool`` also lost its
variable-offset part-selects, which Yosys wrote as negative shifts (2337b22).

1. Scores
================================================================================

The scores are listed in this table. The bars are 26 of 30 over all modules
and 14 of 20 in control logic.

==================  ==========  ===========  ============  ====================
Level               Commit      All modules  Control       Check time
==================  ==========  ===========  ============  ====================
``lane_decoder``    3832931     26 of 30     18 of 20      1,321 s
``tx_engine``       aaf86b4     27 of 30     17 of 20      about 9 minutes
``arq_link``        4ae0b54     23 of 30     14 of 20      2,073 s
==================  ==========  ===========  ============  ====================

The top's draw covers the partitions too, because they are simulated as
their RTL there. Its check took 35 minutes on a loaded machine, because its
eight bench runs take about 60 s.

2. Survivors
================================================================================

Most survivors lie in the upper bits of the 32-bit event counters, which no
short run reaches, and in logic whose effect a bench at the ports sees only
under rare timing. The lane decoder caught 25 of 30 at 5661409. Its survivor
27 (``tag_write`` reset value in ``frame_lock``) is caught since a check of
the first codeword after a mid-traffic reset joined its bench (3832931), and
the whole check then gave 26 of 30. Its other survivors are the output
stage's first valid flag after reset, a bank clock inverted (no zero-delay
simulation can tell), an idle bank enable, and a queue count that every
codeword restarts. The top's survivors that want a test are the
ingress skid (``arq_ingress.sv`` lines 87 and 88), the rescan
(``arq_rescan.sv`` line 76), the expired count (``arq_scoreboard.sv`` line
865) and the decoder CRC error count. The open item stands in
signoff/pending.
