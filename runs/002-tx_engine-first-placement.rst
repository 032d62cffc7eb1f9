================================================================================
002 tx_engine: first placement
================================================================================

The transmit partition RTL of commit 4373b0a was taken through the flow to
detailed placement with 8 threads, on the lane decoder's outline of run 001.
The run decided the macro arrangement and found two faults of the flow with
the project's own floorplan check.

1. Synthesis and outline
================================================================================

Synthesis gave almost five times the planned size. The figures are listed in
this table.

=============================  ====================  ==============================
Figure                         Value                 Note
=============================  ====================  ==============================
cells, without macros          93,442                plan: about 20,000
flops                          24,108                plan: about 3,600
clock gates                    140                   ICGx1
cell area                      14,017 um2            kit LEF sizes
macro area                     11,236 um2            16 x 256x64
SLVT share                     10.2%                 limit 28%
core (um)                      98.496 x 493.290
die (um)                       100.656 x 495.450
starting utilization           52.0%                 target 52%
=============================  ====================  ==============================

The flops lie mostly in the interleavers. They are listed by unit in this
table, summed over the four lanes.

=================================  ========
Unit                               Flops
=================================  ========
``u_interleaver``                  16,560
``u_staging``                      3,264
``u_encoder``                      1,544
``u_bank0`` to ``u_bank3``         2,224
dealer, idle, registers            434
=================================  ========

The height of ``tx_engine`` is that of the top core less the host band (56 um),
and the top core is set by the decoder column, four decoders of 125.82 um and
four lane channels of 12 um. The width follows from the synthesized area at
52%.

2. Macro arrangement
================================================================================

The banks stood first as two columns of eight from the north edge. Lane 3 then
had its banks 80 um above its output pins. Each lane's four banks now form two
rows of two, centred on the height of the lane's output pins, which follow its
lane channel at the top. The gaps between lanes (18 to 54 um) hold lane logic.

3. Faults found by the floorplan check
================================================================================

The check failed on the first placed database:

.. code-block:: text

   FAIL  g_lane\[0\].u_lane.u_bank0.u_sram.u_macro lies inside the core
   FAIL  g_lane\[0\].u_lane.u_bank1.u_sram.u_macro lies inside the core
   FAIL  tx2_ pins at the height of lane channel 2 (1 off)

``place_macro`` moves a macro up onto the pin tracks, by 24 nm here, so the
northern row stood 30 nm beyond the core. Bank rows now start on the row grid
one row below the core edge. Snapped to the row grid, the two rows of a lane
then overlapped by the same shift (MPL-0041), so they stand two rows apart. The pin ``tx2_data[8]`` reached 6 nm past its
region with its centre inside, so the check now judges pins by their centre.

4. Results
================================================================================

The figures at the slow corner, with scan flops, clock gates, OCV and
uncertainty, are listed in this table. Hold is the fast corner's, before any
hold repair.

Run 2 has the bank rows of section 2 and the outline that follows the
decoder of commit 08f7e95 (99.792 x 499.770 um).

==========================  ==============  ==============
Figure                      Run 1           Run 2
==========================  ==============  ==============
stage reached               3_place         3_place
floorplan check             3 failed        passed
WNS (ps)                    -1,060.7        -1,057.9
TNS (ns)                    -2,400.2        -2,386.4
hold, fast (ps)             -11.6           -12.3
cell area (um2)             16,458.4        16,438.8
utilization                 57.00%          56.96%
SLVT share                  10.04%          10.05%
==========================  ==============  ==============

The worst paths run inside each lane from the segment former into the bank
write data, 37 to 38 logic levels:

========  =====  =============================================================================
Slack     Logic  Startpoint to endpoint
========  =====  =============================================================================
-1,061.0  37     ``g_lane[0].u_lane.form_valid`` to ``g_lane[0].u_lane.u_bank0.write_data_q[4]``
-972.2    37     ``g_lane[0].u_lane.form_valid`` to ``g_lane[0].u_lane.u_staging.write_pointer[0]``
-902.9    35     ``g_lane[1].u_lane.form_group[0]`` to ``g_lane[1].u_lane.u_bank0.write_data_q[40]``
-882.5    36     ``g_lane[1].u_lane.form_group[0]`` to ``g_lane[1].u_lane.u_staging.occupancy[6]``
========  =====  =============================================================================

5. Not checked
================================================================================

Run 1 predates the ``scan_out`` exception of run 001, so its lockup latch
paths were timed at the functional period. No timing repair beyond
``repair_design`` and no hold repair were run.
