================================================================================
007 Setup repair after placement
================================================================================

The placed figures of runs 001 to 006 carry the cell sizes that synthesis
chose, since the flow ran only ``repair_design`` before legalization. A trial
``repair_timing`` on the placed lane decoder of run 005 took it from -262.7 ps
to -0.03 ps in under a minute, with 124 cells resized (82 of them by Vt) and 8
buffers. The resize stage now ends with ``repair_timing -setup`` at no
margin, so the placed figures show what the RTL leaves once cells are sized.

1. Results
================================================================================

The figures at the slow corner are listed in this table, before and after the
repair, on the RTL of run 005 (partitions) and run 006 (top).

==================  ============  ============  ============  ============  ============  ============
Figure              decoder       decoder       tx_engine     tx_engine     arq_link      arq_link
                    before        after         before        after         before        after
==================  ============  ============  ============  ============  ============  ============
WNS (ps)            -262.7        0.1           -407.2        not run         -625.0        -81.4
TNS (ns)            -22.2         0.0           -242.8        not run         -104.6        -0.1
hold, fast (ps)     -10.4         -10.4         -12.0         not run        -5.9          -5.6
utilization         57.57%        57.58%        56.95%        not run        70.37%        70.38%
SLVT share          8.96%         9.05%         7.45%         not run        6.67%         9.19%
==================  ============  ============  ============  ============  ============  ============

The decoder repair resized 120 cells (82 by Vt) and added 8 buffers:

.. code-block:: text

   [INFO RSZ-0040] Inserted 8 buffers.
   [INFO RSZ-0051] Resized 120 instances: 38 up, 0 up match, 0 down, 82 VT

At the top the repair resized 894 cells (678 by Vt) and added 98 buffers.
Only the reset budget of run 006 is left beyond the target, with a few host
inputs close to it:

.. code-block:: text

    slack ps  cells  logic  startpoint -> endpoint
       -81.4      7      0  rst_n -> u_dec3/rst_n
        -7.9      7      3  egr_tready -> u_control.u_ingress.ing_tready$_SDFF_PP0_/D
        -4.7      9      4  egr_tready -> u_control.g_lane[1].u_lane.read_pointer[0]$_SDFFE_PP0P_/D

The top was repaired on the partition views of run 005, whose own figures
are from before the repair. The repair of ``tx_engine`` (1,397 violating
endpoints at -408.6 ps) had made no pass after six minutes and was stopped
for time, so its figures after repair are missing.

2. Not checked
================================================================================

The repair of ``tx_engine`` was not finished. Hold is still not repaired, and
the partition views carry ideal clocks. The floorplan check passed again on
the repaired decoder and top.
