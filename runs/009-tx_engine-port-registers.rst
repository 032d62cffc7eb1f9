================================================================================
009 tx_engine: redesigned partition and port registers
================================================================================

The transmit partition with quad interleaver words and the 16-bank staging
pool (RTL of commit dff908a, in the tree of 23370b8) was placed for the first
time, with the budgets of run 008 and 8 threads. Three runs decided how port
registers are placed.

1. Outline
================================================================================

Synthesis gave 54,333 cells, half of run 005, so the partition became
narrower. The figures are listed in this table.

===========================  ====================  ====================
Figure                       run 005               run 009
===========================  ====================  ====================
cells, synthesized           109,052               54,317
cell area (um2)              15,559                7,624
macro area (um2)             11,236                11,236
die (um)                     113.130 x 466.560     79.542 x 470.880
starting utilization         51.99%                52.00%
===========================  ====================  ====================

2. Port registers
================================================================================

After setup repair two groups were left, the reset input and the lane
outputs:

.. code-block:: text

    slack ps  cells  logic  startpoint -> endpoint
       -70.5      3      0  rst_n -> u_reset.stage$_DFF_P_/D
       -31.9      1      0  u_lane2.u_interleaver.lane_word[3]$_SDFF_PP0_/QN -> tx2_data[3]

The placer had put the first reset register at (7.9, 73.9) um, 430 um from
``rst_n`` on the north edge, and the lane 2 output register at (76.2, 147.9)
um, beside the banks and 133 um from its pin. The output budget of 820 ps
leaves 150 ps inside the partition, and that wire took all of it. Neither
path has logic that repair can size.

The second run moved each register that drives or samples a port alone to
its pin after global placement. It left the inverter between ``rst_n`` and
the register where it was, so the reset crossed the partition twice
(-424.8 ps), and the lane outputs kept an inverter beside the banks
(-106.9 ps). The third run moves the buffers and inverters on the way with
the register.

3. Results
================================================================================

The figures at the slow corner are listed in this table. Hold is the fast
corner's, before any hold repair.

=====================  ============  ============  ============
Figure                 run 1         run 2         run 3
=====================  ============  ============  ============
stage                  3_place       3_2_resize    3_place
WNS (ps)               -73.8         -424.8        -1.6
TNS (ns)               -0.65         -5.07         -0.002
``rst_n`` (ps)         -70.5         -424.8        above +57.9
worst lane output      -31.9         -106.9        +0.3
hold, fast (ps)        -12.6         -12.6         -12.6
utilization            56.23%        56.39%        56.22%
SLVT share             6.97%         7.39%         6.62%
=====================  ============  ============  ============

The worst paths of run 3 run from the segment former's quad and slot
registers to the bank addresses and the encoder's symbol registers, 11 to 14
logic cells each:

.. code-block:: text

    slack ps  cells  logic  startpoint -> endpoint
        -1.6     17     12  u_lane3.slot_offset[2]$_SDFFE_PP0P_/QN -> u_lane3.u_encoder.symbols_q[6]$_DFFE_PP_/D
        -0.1     18     14  u_lane3.form_quad[3]$_SDFFE_PP0P_/QN -> u_lane3.u_bank3.address_q[4]$_SDFF_PN1_/D
         0.3      1      0  u_lane0.u_interleaver.lane_word[9]$_SDFF_PP0_/QN -> tx0_data[9]

The floorplan check first failed on chains 0 to 2 of run 3 (``every scan
flop is on a chain (6793 of 10864)``). The link from the first flop at the
north pins to the start of its serpentine part crosses the partition through
nine repair buffers, and the check followed only six. It now follows 24, and
passed.

4. Not checked
================================================================================

Run 2 was stopped after setup repair. No hold repair was run.
