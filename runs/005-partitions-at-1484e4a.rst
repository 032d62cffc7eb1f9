================================================================================
005 Partitions at commit 1484e4a
================================================================================

Both partitions were taken from the RTL of commit 1484e4a through detailed
placement and their views, with 8 threads, after the timing changes of their
owners. Their outlines follow from this synthesis, and the transmit outline
follows the decoder's. The run also moved the lane channels to 11.88 um and
``u_tx`` one row below the top core edge, since ``place_macro`` moves a block
up by 24 to 30 nm onto the pin tracks, which made a 12 um channel 12.024 um
and put ``u_tx`` beyond the core.

1. Outlines
================================================================================

The synthesized figures and the outlines that follow from them are listed in
this table.

===========================  ====================  ====================
Figure                       ``lane_decoder``      ``tx_engine``
===========================  ====================  ====================
cells, without macros        47,077                109,052
flops                        6,612                 24,574
clock gates                  277                   140
cell area (um2)              6,472                 15,559
macro area (um2)             3,886                 11,236
starting utilization         53.94%                51.99%
core (um)                    164.646 x 116.640     110.970 x 464.400
die (um)                     166.806 x 118.800     113.130 x 466.560
===========================  ====================  ====================

The decoder's width is its macro row, 92.53 um of macros and six pin
channels of 12 um on the site grid, and its height the synthesized area at
54% over that width. The transmit height is the top core height (four
decoders and four lane channels, 4 x (118.80 + 11.88) = 522.72 um, on the
row grid) less the 56 um host band and one row. Its width is the synthesized
area at 52% over that height.

2. Results
================================================================================

The figures at the slow corner, with scan flops, clock gates, OCV and
uncertainty, are listed in this table against the runs before. Hold is the
fast corner's, before any hold repair.

=====================  =============  =============  =============  =============
Figure                 decoder        decoder        tx_engine      tx_engine
                       08f7e95        1484e4a        4373b0a        1484e4a
=====================  =============  =============  =============  =============
WNS (ps)               -723.8         -262.7         -1,057.9       -407.2
TNS (ns)               -217.0         -22.2          -2,386.4       -242.7
hold, fast (ps)        -5.6           -10.4          -12.3          -12.0
cell area (um2)        7,860.2        7,169.6        16,438.8       18,114.7
utilization            57.19%         57.57%         56.96%         56.95%
SLVT share             8.57%          8.96%          10.05%         7.45%
floorplan check        passed         passed         passed         passed
=====================  =============  =============  =============  =============

The worst paths are listed in this table. Cells counts every cell after the
startpoint, logic those that are neither buffers nor inverters.

========  =====  =====  ==============================================================================
Slack     Cells  Logic  Startpoint to endpoint
========  =====  =====  ==============================================================================
-262.7    14     5      ``u_commutator.step_cycle[0]`` to ``u_bank0.u_macro/wd_in[2]``
-234.0    13     7      ``u_commutator.step_cycle[0]`` to ``u_bank3.u_macro/addr_in[3]``
-161.3    13     6      ``u_commutator.step_cycle[0]`` to ``u_deinterleaver.out_data[7]``
-107.7    13     6      ``u_commutator.step_cycle[0]`` to ``u_flag_deinterleaver.out_erase[1]``
-407.2    17     9      ``g_lane[1].u_lane.form_group[0]`` to ``g_lane[1].u_lane.u_bank0.write_data_q[47]``
-369.7    14     8      ``g_lane[2].u_lane.form_turn[1]`` to ``g_lane[2].u_lane.u_bank2.write_data_q[47]``
-354.2    14     9      ``g_lane[3].u_lane.form_group[0]`` to ``g_lane[3].u_lane.u_bank3.write_data_q[36]``
========  =====  =====  ==============================================================================

In the decoder every worst path starts at ``u_commutator.step_cycle[0]``,
whose fanout tree takes half of the cells on the path. A copy of that
register for each bank, or a registered bank select, removes the tree. In
``tx_engine`` the segment former's group and turn registers drive the word
selection of all four banks of a lane.

3. Time
================================================================================

The lane decoder took 305 s from RTL through global placement with 8
threads (synthesis 118 s, floorplan 35 s, power grid with its check 49 s,
global placement 98 s). ``tx_engine`` took 710 s through global placement
and 1,077 s to its views.

4. Early sign-off
================================================================================

The decoder was placed again with the partition ``rst_n`` budget of 700 ps
(the port comes straight from the top's port, 450 ps outside, and crosses the
top), which left its figures unchanged. The early sign-off of that database
passed every item it runs:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 101 s
   PASS  constrained  19 of 19 items passed, 101 s
   PASS  sdc          20 of 20 items passed, 101 s
   SIGNOFF PARTIAL lane_decoder (not signed off): 5 passed

5. Not checked
================================================================================

Later commits of ``tx_engine`` (5e92c4c) were not run. No timing repair
beyond ``repair_design`` and no hold repair were run.
