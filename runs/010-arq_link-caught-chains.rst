================================================================================
010 arq_link: caught chains and the top's own registers
================================================================================

The top of commit 0f722be was placed on the views of the partitions of runs
008 and 009, with the chain budgets of run 008 and 8 threads. The run tested
the caught chain outputs and found three faults of the flow at the top.

1. Legalization
================================================================================

The first run stopped in detailed placement:

.. code-block:: text

   [INFO DPL-0035]  wire1337
   [ERROR DPL-0036] Detailed placement failed.

``repair_design`` places a repeater every 100 um along a net, also over a
partition, and the legalizer looks only 100 rows (27 um) away, less than half
a decoder's height. It now looks 110 um away.

2. Results
================================================================================

The floorplan check passed on the placed top. Every chain passes the five
partitions, each decoder output goes into a top flop, and the eight chains
hold 614 of the top's flops each. The figures at the slow corner are listed
in this table. Hold is the fast corner's, before any hold repair.

=====================  ============
Figure                 run 010
=====================  ============
stage                  3_place
WNS (ps)               -131.2
TNS (ns)               -0.28
hold, fast (ps)        -6.0
cell area (um2)        4,439.0
utilization            61.99%
SLVT share             7.85%
=====================  ============

The paths beyond the target are listed in this table. The paths from each
partition's latch to its catching flop, and the lane outputs, are not among
the 500 worst endpoints (all above +105 ps).

========  =====  =====  ==========================================================================================
Slack     Cells  Logic  Startpoint to endpoint
========  =====  =====  ==========================================================================================
-131.2    2      0      ``u_control.g_lane[3].u_lane.g_entry[3].g_word[3].stored[17]`` to ``scan_out[2]``
-54.7     5      0      ``u_control.u_config.cfg_valid[3]`` to ``scan_out[1]``
-47.3     12     2      ``egr_tready`` to ``u_control.u_ingress.ing_tready``
-34.6     11     0      ``partition_rst_n`` to ``u_tx/rst_n``
========  =====  =====  ==========================================================================================

3. Diagnosis and fixes
================================================================================

Each top chain ended wherever its part of the serpentine ended, up to 460 um
from its ``scan_out`` pin, and the last flop had 450 ps outside. Each chain
now ends in the free flop nearest to its pin.

The flow had moved the ``ing_tready`` register to its pin in the band, while
the egress logic that ``egr_tready`` passes through lies in the spine, so the
path crossed 200 um twice:

.. code-block:: text

   arq_link egr_tready            (379.5, 53.2)    450.0
   _35483_  AND5x1_ASAP7_75t_SL   (282.1, 210.7)   774.6
   u_control.u_ingress.ing_tready (376.3, 31.2)    993.4

At the top, output registers are no longer moved. Input registers still are.

The partitions' reset register stood at (285.3, 68.4) um, near the south end
of the die, and its net ran past every decoder pin before it reached the
north edge of ``u_tx``, 941 ps after the clock. A top register that drives
only partition pins now stands at the median of those pins.

4. Own check on damaged copies
================================================================================

The chain items of the floorplan check were damaged on a copy of this run's
global placement, made in a scratch area and not kept. Both runs ended with exit
code 1. The verdicts are listed in this block.

.. code-block:: text

   u_dec0 chain 2 wired straight into u_dec1
   FAIL  chain 2 passes 1 partitions and ends in a top flop at scan_out[2] (0 flops)
   FAIL  every scan flop is on a chain (4769 of 5450)

   u_tx chain 5 wired straight to scan_out[5]
   FAIL  chain 5 passes 5 partitions and ends in a top flop at scan_out[5] (4 flops)
   FAIL  every scan flop is on a chain (4773 of 5450)

5. Not checked
================================================================================

The partition views carry ideal clocks and placement parasitics, so paths
through the partitions are estimates. The three fixes are judged in run 011.
No hold repair was run.
