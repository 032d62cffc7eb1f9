================================================================================
008 Scan and reset budgets in the functional mode
================================================================================

The partitions' setup false paths to ``scan_out`` and the top's false paths
through the partition chain outputs had no proof or testbench assertion
behind them, so they were removed. The chain ports now have functional
budgets, and the flow stitches the chains so that every path meets them in
one cycle. The lane decoder of commit 23370b8 was placed with the new
constraints and 8 threads.

1. Chain ports
================================================================================

A partition chain ends in a DLLx1 lockup latch, which opens on the falling
edge. Its output therefore leaves the partition more than half a cycle after
the clock. At the top a decoder's scan pins face the channel below it when
the decoder is mirrored, and the link from ``u_dec3`` on the south edge to
``u_tx`` on the north edge is about 750 um. The kit's wire with repeaters
needs about 400 ps for that, and the half cycle left after the latch holds
less than 300 ps for both partitions and the top together.

The flow now catches each decoder's chain output in the nearest top flop,
which drives the next partition from its own rising edge. The latch stands at
its ``scan_out`` pin, and each chain starts at the flop nearest to its feed.
The budgets that follow are listed in this table.

==============  ============  ==========================================  ============
Port            Budget (ps)   What it leaves                              Slack (ps)
==============  ============  ==========================================  ============
``scan_out``    300 output    170 ps after the falling edge to the pin    +82.3
``scan_in``     750 input     220 ps to the first flop                    +168.9
``rst_n``       600 input     370 ps to the first reset register          +219.9
==============  ============  ==========================================  ============

The slack is the worst of the eight chains in the placed decoder. The latch
path of chain 3 reads:

.. code-block:: text

   scan_lockup_3 DLLx1_ASAP7_75t_L scan_lockup_3/Q   550.8
   output108     BUFx2_ASAP7_75t_L output108/Y       586.9
   lane_decoder  scan_out[3]                         587.7   required 670.0

At the top the ``scan_out`` budget leaves 300 ps less the setup time for the
wire to the catching flop, and the ``scan_in`` budget leaves 750 ps less clock
to output from that flop to the next partition.

2. Reset
================================================================================

The top registers the partitions' reset once (commit 7f0c02c), so the
partition ``rst_n`` budget falls from 700 ps to 600 ps. The route from that
register to the farthest decoder (about 520 um) keeps 545 ps after a clock to
output of 55 ps.

3. Halos
================================================================================

The floorplan check failed after global placement, which CI runs:

.. code-block:: text

   FAIL  u_bank0.u_macro halo holds no cell (24 found)
   FAIL  u_flags.u_macro halo holds no cell (20 found)
   FAIL  check_floorplan lane_decoder: 6 failed

Global placement lets cells overlap a macro's halo, which only the tap cell
step knew of. The halos are now hard blockages, and the global placement
stage ends legalized. The check then passed at 3_1_gplace and at 3_place.

4. Results
================================================================================

The figures at the slow corner are listed in this table against run 007.

==================  ============  ============
Figure              run 007       run 008
==================  ============  ============
commit              53ad8c9       23370b8
cells, synthesized  47,077        46,929
WNS (ps)            0.1           4.9
TNS (ns)            0.0           0.0
hold, fast (ps)     -10.4         -13.9
utilization         57.58%        57.58%
SLVT share          9.05%         9.33%
==================  ============  ============

5. Not checked
================================================================================

The chain paths at the top are judged in run 010. No hold repair was run, so
the short chain links inside the partitions are not yet held to hold.
