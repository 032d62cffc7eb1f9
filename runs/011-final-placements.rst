================================================================================
011 Placements on the landed RTL
================================================================================

Both partitions were taken from the RTL of commit 29bebd9 through detailed
placement and their three views, each view in a session of its own corner
and from the SDC without the driving cell. The top of commit 1b9c248 was then
placed on those views with the fixes of run 010. Every run used 8 threads.

1. Outlines
================================================================================

The synthesized figures and the outlines that follow from them are listed in
this table.

===========================  ====================  ====================  ====================
Figure                       ``lane_decoder``      ``tx_engine``         ``arq_link``
===========================  ====================  ====================  ====================
cells, synthesized           46,870                54,133                21,093
cell area (um2)              6,548.5               7,608.9               3,060.3
macro area (um2)             3,886.3               11,235.8              712.3
starting utilization         53.84%                51.99%
core (um)                    164.646 x 117.720     77.328 x 468.720      375.246 x 527.040
die (um)                     166.806 x 119.880     79.488 x 470.880      379.566 x 531.360
===========================  ====================  ====================  ====================

2. Results
================================================================================

The figures at the slow corner, with scan flops, clock gates, OCV and
uncertainty, are listed in this table. Hold is the fast corner's, before any
hold repair. Utilization counts cells, taps and macros over the core, and at
the top the partitions as macros.

=====================  ============  ============  ============
Figure                 decoder       tx_engine     arq_link
=====================  ============  ============  ============
placed cells           47,699        56,907        24,602
WNS (ps)               +24.8         +0.9          -3.0
TNS (ns)               0.0           0.0           -0.003
hold, fast (ps)        -12.9         -12.8         -6.4
utilization            57.71%        56.36%        61.97%
SLVT share             9.35%         6.70%         7.64%
floorplan check        passed        passed        passed
=====================  ============  ============  ============

The worst paths of the partitions are listed in this block.

.. code-block:: text

   lane_decoder
    slack ps  cells  logic  startpoint -> endpoint
        24.8      9      3  u_commutator.rx_valid_q$_SDFF_PP0_/QN -> u_frame_lock.core_first$_DFFE_PP_/D
        42.4     12      8  u_output_stage.vrd_crc_good$_DFFE_PP_/QN -> u_registers.g_counter[5].carry$_SDFF_PP0_/D
   tx_engine
         0.9     11      9  u_lane0.u_encoder.symbols_q[0]$_DFFE_PP_/QN -> u_lane0.u_encoder.remainder[108]$_DFFE_PP_/D
         1.3     16      7  u_pool.search_window[21]$_DFF_P_/QN -> u_pool.g_lq[0].g_bank[1].u_entries.look_hit$_SDFFE_PP0P_/D
         1.5     19     14  u_lane1.form_quad[1]$_SDFFE_PP0P_/QN -> u_lane1.u_bank0.address_q[6]$_SDFF_PN1_/D

The port paths of the partitions are listed in this table.

==================  ====================  ====================
Ports               ``lane_decoder``      ``tx_engine``
==================  ====================  ====================
``scan_out``        +84.8                 +78.7
``scan_in``         +167.2                above +90.0
``rst_n``           above +220.4          above +90.0
``tx*_``                                  +3.8
``rx_``             +24.8
==================  ====================  ====================

At the top the three faults of run 010 are gone. The worst path is the top's
own logic, from the re-request scan into a status counter, 11 logic cells
deep. The lines are these:

.. code-block:: text

    slack ps  cells  logic  startpoint -> endpoint
        -3.0     15     11  u_control.u_rescan.candidate_valid$_SDFFE_PP0P_/QN -> u_control.u_registers.g_counter[0].value[28]$_SDFFE_PP0P_/D
         0.2     11      5  egr_tready -> u_control.g_lane[1].u_lane.read_pointer[1]$_SDFFE_PP0P_/D
        14.3      -      -  rst_n -> u_control.u_reset.stage$_DFF_P_/D
        31.2      -      -  egr_tready -> u_control.u_ingress.ing_tready$_SDFF_PP0_/D

The chain links, the partitions' reset from its register at the median of
the partition pins, the lane outputs and the top's ``scan_out`` ports are not
among the 500 worst endpoints, so each has more than +81.5 ps.

The top stages of this run were started by a script in the scratch area, in
the order and with the settings that make uses, because the flow's scripts
had changed after the partitions' global placement and make would have
placed both partitions again. The floorplan check passed on the placed top.

3. Not checked
================================================================================

No clock tree was built and no hold repair was run, so the fast corner's hold
is that of ideal clocks. The views carry placement parasitics. Congestion was
read from a global route of the decoder only, and neither partition was
routed.
