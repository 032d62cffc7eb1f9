================================================================================
001 lane_decoder: first placement
================================================================================

The lane decoder RTL of commit eacf900 (``CHIEN_PARALLELISM`` = 4) was taken
through the flow to detailed placement with 8 threads. Three runs decided
something about the flow and its constraints. The RTL paths that remain are
listed for the decoder's owners.

1. Synthesis and outline
================================================================================

Synthesis gave more than twice the planned size. The figures are listed in
this table.

=============================  ====================  ==============================
Figure                         Value                 Note
=============================  ====================  ==============================
cells, without macros          53,565                plan: about 24,000
flops                          6,534                 all DFFHQNx1, swapped to SDFH
clock gates                    47                    ICGx1
cell area                      7,063 um2             kit LEF sizes
macro area                     3,886 um2             5 x 256x64, 1 x 256x34
SLVT share                     8.9%                  limit 28%
core (um)                      164.646 x 123.660
die (um)                       166.806 x 125.820
starting utilization           53.8%                 target 54%
=============================  ====================  ==============================

The core width is set by the macro row: the flag bank and five 256x64 banks
with a 12 um pin channel west of each, 164.6 um in all. The height follows
from the synthesized area of 10,950 um2 at 54%.

2. Scan enable tree
================================================================================

After ``repair_design`` the worst path ran from ``scan_en`` through a chain of
13 buffers to 6,534 SE pins:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_flag_deinterleaver.g_quad[11].held[1][5]$_DFFE_PP_
       52   99.9 1592.0 v wire625/Y (BUFx16f_ASAP7_75t_R)
                 1626.5   data arrival time
                 -723.8   slack (VIOLATED)

The flow's own mode leaves ``scan_en`` free so that shift paths get hold
repair, but it timed the enable at the functional period. The enable only
changes with the 100 MHz shift clock, so the flow mode now gives paths from
``scan_en`` ten cycles for setup (hold unchanged). The sign-off modes hold
``scan_en`` by case analysis and are not affected.

3. Hold strips and end caps
================================================================================

The first detailed placement stopped:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (936).
   [ERROR DPL-0033] detailed placement checks failed.

The 936 cells were the end caps at the east end of every row west of a macro.
They lie under the half-density strip kept in front of the fakeram pins for
hold buffers, and the legalizer counts such a strip as a full blockage. The
strips now shape global placement only and are removed before legalization,
so the space they kept stays open. The floorplan check measures the density in
front of the pins instead (27% to 33% after placement, against 65% allowed).

4. Lockup latches at scan_out
================================================================================

With the enable tree fixed, eight paths from the lockup latches to
``scan_out`` were among the worst, at -160 to -269 ps. The latch opens on the
falling edge and the output budget of 500 ps leaves it half a cycle. The
chain output is captured only in shift mode, at ten times the period, so
outside shift the setup check to ``scan_out`` is false and its hold check
stays. The exception is written in both partition SDC files with its reason.

5. Results
================================================================================

The figures at the slow corner, with scan flops, clock gates, OCV and
uncertainty, are listed in this table. Hold is the fast corner's, before any
hold repair.

==========================  ==============  ==============  ================
Figure                      Run 1           Run 2           Change
==========================  ==============  ==============  ================
stage reached               3_2_resize      3_place         legalization
WNS (ps)                    -723.8          -628.0          enable tree
TNS (ns)                    -1,639.3        -170.9
hold, fast (ps)             -7.0            -6.9
cell area (um2)             7,757.8         7,757.8
utilization                 57.19%          57.19%
==========================  ==============  ==============  ================

The worst path into each unit is listed in this table (run 2, before the
``scan_out`` exception). Logic counts the cells on the path that are neither
buffers nor inverters.

========  =====  ======================================================================
Slack     Logic  Startpoint to endpoint
========  =====  ======================================================================
-628.0    13     ``u_commutator.rx_valid_q`` to ``u_bank2.u_macro/addr_in[5]``
-397.0    10     ``u_commutator.rx_valid_q`` to ``u_deinterleaver.request_address_a[4]``
-278.2    16     ``u_output_stage.word_index[0]`` to ``u_output_stage.u_crc.state[21]``
-222.6    16     ``u_output_stage.vrd_crc_good`` to ``u_registers.count[1][63]``
-102.0    7      ``u_commutator.step_round[0]`` to ``u_flag_deinterleaver.out_erase[0]``
-45.8     3      ``u_core.word_first`` to ``u_core.u_loop.omega[150]``
========  =====  ======================================================================

The bank address is decoded from ``rx_valid_q`` in the same cycle as the SRAM
access. It needs a register stage between the commutator and the bank
address and write data. The output-stage CRC update and the 64-bit register
counters are 16 levels deep.

6. Not checked
================================================================================

No timing repair beyond ``repair_design`` runs before the clock tree, so the
slacks carry the synthesis sizes. Hold is not repaired at this stage. The FF
Liberty of the RVT SIMPLE cells has different timing groups for some XOR and
XNOR cells (STA-1111), so fast-corner arcs of those cells are suspect.
