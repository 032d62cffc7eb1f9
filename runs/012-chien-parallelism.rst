================================================================================
012 lane_decoder: Chien parallelism from trial synthesis
================================================================================

The RS erasure decoder core (``rs_erasure_decoder``) was synthesized alone at
each allowed value of ``CHIEN_PARALLELISM`` on commit 1d63814, to choose the
value that brings the lane decoder nearest its planned 24,000 cells. The
synthesis used Yosys (``read_slang``, ``synth -flatten``, ``dfflibmap``, ABC
at 1000 ps) on the ASAP7 SS RVT and LVT cells, and OpenSTA timed the netlist
at 1000 ps with 30 ps uncertainty and 5% derates, without wires. The results
are listed in this table.

=====================  ==========  ======  ============  ===================
CHIEN_PARALLELISM      Cells       Flops   Area (um2)    Worst slack (ps)
=====================  ==========  ======  ============  ===================
4                      24,970      2,235   3,015         +297
5                      26,719      2,336   3,247         +305
6                      28,441      2,391   3,440         +271
=====================  ==========  ======  ============  ===================

Each step of the parallelism adds about 1,700 cells, mostly Chien registers,
constant multipliers and one more inverter. The core alone at 4 is already
about the size planned for the whole lane decoder, and the whole partition
synthesized to 47,627 cells at 4 in the flow's own synthesis (commit
a874501, run 011). Every value keeps the latency at 42 cycles in the core and
48 in the lane, because the engine paces its output at four bytes per cycle.

``CHIEN_PARALLELISM`` is therefore 4, the smallest value that the plan allows,
and the planned 24,000 cells stand exceeded by a factor of about two. The
locked planned size of 48,000 cells and its synthesis bar of 72,000 hold.
The values 5 and 6 were simulated with the core's unit bench (all runs pass)
but not placed.
