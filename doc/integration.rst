================================================================================
Interleaved-ARQ Link Layer: Integration Notes
================================================================================

``arq_link`` is placed in the slot between the optical DSP and the packet
engine of the bridge, with its long sides west and east. The DSP abuts its
west edge and the packet engine its east edge. The block holds four
placements of the hardened partition ``lane_decoder`` (``u_dec0`` to
``u_dec3``) and one of ``tx_engine`` (``u_tx``), which are handed off with
it. These notes give what chip integration needs to place and time the
block, beyond the ports and registers of the interface document.

1. Outlines
================================================================================

The outlines are fixed by scripts/outline.py and derived in the floorplan
document, section 1. They are listed in this table, width before height, with
the aspect given as height over width.

==================  ==================  ==================  ==========  ========
Level               Die (um)            Core (um)           Margin      Aspect
==================  ==================  ==================  ==========  ========
``arq_link``        379.566 x 531.360   375.246 x 527.040   2.16 um     1.3999
``lane_decoder``    166.806 x 119.880   164.646 x 117.720   1.08 um     0.719
``tx_engine``       79.434 x 470.880    77.274 x 468.720    1.08 um     5.928
==================  ==================  ==================  ==========  ========

The top's aspect must stay within 1.386 and 1.414 with the long side west,
and its die area within 200,700 and 202,700 um2 (signoff/arq_link.limits.toml).
The partitions stand in the top as listed in this table, in the top's
coordinates. ``place_macro`` moves each block up by about 24 nm onto the pin
tracks, so the placed boxes differ from these by that much.

==========  ===========  ========================  ========================
Instance    Orientation  x (um)                    y (um)
==========  ===========  ========================  ========================
``u_dec0``  R0           7.344 to 174.150          397.440 to 517.320
``u_dec1``  MX           7.344 to 174.150          265.680 to 385.560
``u_dec2``  R0           7.344 to 174.150          133.920 to 253.800
``u_dec3``  MX           7.344 to 174.150          2.160 to 122.040
``u_tx``    R0           297.864 to 377.298        58.050 to 528.930
==========  ===========  ========================  ========================

The rest of the core is divided into the regions of this table. Lane channel
k lies directly above ``u_deck``.

==================  ========================  ========================  ==========
Region              x (um)                    y (um)                    Use
==================  ========================  ========================  ==========
lane channel 0      2.160 to 174.150          517.320 to 529.200        lane 0
lane channel 1      2.160 to 174.150          385.560 to 397.440        lane 1
lane channel 2      2.160 to 174.150          253.800 to 265.680        lane 2
lane channel 3      2.160 to 174.150          122.040 to 133.920        lane 3
receive rows        2.160 to 7.344            2.160 to 529.200          receive
                                                                          buffers
spine               174.150 to 297.864        2.160 to 529.200          logic
host band           297.864 to 377.406        2.160 to 58.050           host
==================  ========================  ========================  ==========

2. Pins
================================================================================

Signal pins are placed by ``place_pins`` inside regions that each level's pin
script (flow/LEVEL/pins.tcl) derives from the floorplan, on M4 on the west
and east edges and on M5 on the north and south edges, at least two tracks
apart. The partitions' clock pins are placed at fixed points on M4
(0.084 x 0.024 um). No signal pin lies above M6 in a partition or above M7 at
the top.

2.1 Top level
--------------------------------------------------------------------------------

The pins of ``arq_link`` are listed in this table. Lane k is 0 to 3.

=================================  =====  =====  ===============================
Ports                              Edge   Layer  Region
=================================  =====  =====  ===============================
``dsp_rxk_*``                      west   M4     the span of the ``rx_*`` pins
                                                 of ``u_deck``, 2 um wider at
                                                 each end
``dsp_txk_*``                      west   M4     lane channel k (section 1)
``ing_*``, ``egr_*``, ``req_*``    east   M4     beside the host band, y 2.160
                                                 to 58.050 um
``clk``, ``rst_n``, ``scan_en``,   north  M5     over the spine, x 174.150 to
``scan_in``, ``scan_out``                        297.864 um
``VDD``, ``VSS``                   face   M9     bump columns (section 8)
=================================  =====  =====  ===============================

2.2 Partitions
--------------------------------------------------------------------------------

The pins of the partitions are listed in this table, in each partition's own
R0 frame.

================  ===============================  =====  =====  ==================
Level             Ports                            Edge   Layer  Region
================  ===============================  =====  =====  ==================
``lane_decoder``  ``rx_*``                         west   M4     above the macro
                                                                 row, from 2.16 um
                                                                 over the macros to
                                                                 2.16 um below the
                                                                 north edge
``lane_decoder``  ``seg_*``, ``vrd_*``, ``cfg_*``  east   M4     as ``rx_*``
``lane_decoder``  ``clk``                          east   M4     middle of the
                                                                 edge, y 59.94 um
``lane_decoder``  ``rst_n``, ``scan_*``            north  M5     x 66.72 to
                                                                 100.08 um (40% to
                                                                 60%)
``lane_decoder``  ``VDD``, ``VSS``                 face   M6     straps
``tx_engine``     ``txk_*``                        west   M4     at lane channel k:
                                                                 y 459.27 to
                                                                 471.15, 327.51 to
                                                                 339.39, 195.75 to
                                                                 207.63 and 63.99
                                                                 to 75.87 um
``tx_engine``     ``seg_*``, ``cfg_*``             west   M4     between lanes 1
                                                                 and 2, y 207.63 to
                                                                 327.51 um
``tx_engine``     ``clk``                          west   M4     middle of the
                                                                 edge, y 235.44 um
``tx_engine``     ``rst_n``, ``scan_*``            north  M5     x 23.83 to 39.72
                                                                 um (30% to 50%)
``tx_engine``     ``VDD``, ``VSS``                 face   M6     straps
================  ===============================  =====  =====  ==================

``u_dec1`` and ``u_dec3`` stand MX, so their ``rst_n`` and scan pins face
south at the top. The decoder's clock pin at the middle of its east edge
stays in the same place in both orientations, so the four decoder clock pins
lie on one line facing the spine, at x 174.150 um and y 457.38, 325.62,
193.86 and 62.10 um in the top's outline. The clock pin of ``u_tx`` faces the
spine at x 297.864 um, y 293.49 um.

3. Keep-outs and halos
================================================================================

The keep-outs that the flow places are listed in this table
(flow/2_2_macros.tcl, flow/6_2_views.tcl and the settings in flow/config).

======================  ==========  ============================================
Keep-out                Size        Where and kind
======================  ==========  ============================================
macro halo              2.16 um     each side of every SRAM at every level and
                                    of every partition at the top, a hard
                                    placement blockage with no tap cells
hold strip              4.0 um      west of each SRAM's halo over its height,
                                    held at 50% density during global placement
                                    for the hold buffers at the SRAM pins, and
                                    removed before legalization
SRAM side rows          14 um       at least, tapped rows on each side of the
                                    two SRAMs of the host band
lane channel            11.88 um    above each decoder, a plain channel for the
                                    lane outputs and the transmit output stage
                                    (limit 12 um)
partition abstract      whole box   every layer that a partition uses is
                                    obstructed over its whole outline
die margin              2.16 um     between the top's die and core edges, 1.08
                                    um in a partition
======================  ==========  ============================================

The partitions route signals on M2 to M6, and the top on M2 to M7, with clock
nets on M4 and above. M8 and M9 carry power only. Because the partition
abstracts obstruct their layers over the whole block, the top crosses a
partition only on M7. The top's own abstract is written with
``write_abstract_lef -bloat_occupied_layers``, which obstructs every layer
that the top uses (M1 to M9), so no chip route crosses ``arq_link``. No halo
around the top beyond its die is assumed.

4. Neighbours and port budgets
================================================================================

4.1 Reference of the budgets
--------------------------------------------------------------------------------

Every port budget is an outside delay that counts from the mean clock arrival
at the level's registers. Each SDC (constraints/LEVEL.sdc) sources the sign-off
command's SDC library (/opt/signoff/sdc.tcl) and sets its port delays through
``at_mean_arrival core_clk``. Once the clock is propagated, that names as
``-reference_pin`` the register whose clock arrival lies nearest the mean of
the level's registers at every corner. Before the clock tree, or with the
clock ideal, the delays count from the ideal clock edge. Every input is driven
by a BUFx2_ASAP7_75t_R and every output carries 5 fF. The top's minimum
delays are 0 ps; the partitions' functional budgets have a maximum and a
minimum each (section 4.3). In the shift mode every port has 2,000 ps on
each side of the 10 ns period.

Note that the top's SDC, applied to a flat netlist, takes the mean over every
register, the partitions' included, where the top alone counts only its own
(run 016).

4.2 Neighbours
--------------------------------------------------------------------------------

The outside delays that the link layer assumes in the functional mode are
listed in this table. A neighbour that needs more of the cycle must be
budgeted again.

===================================  ===========  ===========  =================
Interface                            Input (ps)   Output (ps)  Neighbour
===================================  ===========  ===========  =================
``dsp_rx*``                          650          none         DSP receive
                                                               registers
``dsp_tx*``                          none         650          DSP transmit
                                                               registers
``ing_*``                            450          450          packet engine
``egr_*``                            450          450          packet engine
``req_*``                            450          450          packet engine
``rst_n``, ``scan_en``, ``scan_in``  450          none         chip reset and
                                                               test control
``scan_out``                         none         450          chip test control
===================================  ===========  ===========  =================

The packet engine must accept the beats of the four lanes interleaved on
``egr_`` and sort them by ``egr_tid``. It must also accept a second good copy
of a segment after a reset of the link layer's receiving end (specification,
section 5.2), and it keeps its own copies of sent segments until it has no
more use for them, because requests can arrive until a number leaves the
window. It must recover by itself a segment lost with an untrusted header
before the first good verdict after such a reset, because that segment is
never requested. The DSP must ignore ``dsp_txk_data`` while
``dsp_txk_valid`` is 0.

4.3 Partition budgets
--------------------------------------------------------------------------------

Each partition has one set of constraints, used unchanged in all of its
placements. Its functional budgets were rebudgeted once from flat timing in
run 031 (runs/031-rebudget.rst): each port group's budget leaves the
partition half of the group's worst flat slack over all of its placements,
and the top the other half. The numbers are in
constraints/PARTITION_budgets.tcl, which the partition's SDC sources, and
in signoff/PARTITION-budgets.toml; both are written by scripts/rebudget.py
from runs/031-budget-table-before.csv. Max is the ``-max`` delay outside,
min the ``-min`` delay outside, both in ps from the partition's mean clock
arrival.

================  ==============  =========  ========  ========
Level             Ports           Direction  Max (ps)  Min (ps)
================  ==============  =========  ========  ========
``lane_decoder``  ``rx_*``        input      755.1     -5.3
``lane_decoder``  ``seg_*``       output     494.0     -46.5
``lane_decoder``  ``vrd_*``       output     493.2     -51.4
``lane_decoder``  ``cfg_*``       input      599.7     -12.0
``lane_decoder``  ``cfg_*``       output     726.2     23.5
``lane_decoder``  ``scan_in*``    input      682.4     5.9
``lane_decoder``  ``scan_out*``   output     350.2     -290.8
``lane_decoder``  ``rst_n``       input      691.0     0.5
``tx_engine``     ``seg_*``       input      412.1     -3.6
``tx_engine``     ``seg_ready``   output     571.0     -7.2
``tx_engine``     ``cfg_*``       input      469.1     29.6
``tx_engine``     ``cfg_*``       output     518.1     0.2
``tx_engine``     ``tx0_*`` to    output     640.5     4.2
                  ``tx3_*``
``tx_engine``     ``scan_in*``    input      629.9     90.5
``tx_engine``     ``scan_out*``   output     291.0     -258.0
``tx_engine``     ``rst_n``       input      551.8     71.9
both              ``scan_en``     input      500.0     0.0
================  ==============  =========  ========  ========

A negative minimum lets the top's path be shorter than the clock skew to
the partition; a positive one is hold margin that the top's path gives the
partition. The thinnest shares are those of the flat paths with the least
slack: the decoder's receive inputs (2.5 ps of setup left to the decoder,
5.1 ps flat in ``u_dec0``), its ``cfg_rdata`` outputs (3.6 ps; 7.2 ps flat
in ``u_dec0``), and the hold of its ``cfg_*`` inputs (0.6 ps; 1.2 ps flat in
``u_dec3``) and of its ``seg_*`` and ``vrd_*`` outputs (1.4 ps; 2.8 ps flat
in ``u_dec1``).

5. Clock
================================================================================

5.1 Clock pins and trees
--------------------------------------------------------------------------------

``clk`` is the one clock (SDC clock ``core_clk``), 1.000 ns in the functional
mode and 10.000 ns in scan shift, shared with the DSP and the packet engine.
No input is asynchronous. Each level builds its own tree from its ``clk`` pin,
with a BUFx12f root buffer at the pin and BUFx4, BUFx8 and BUFx12f, all LVT,
in leaves within 40 um (floorplan document, section 5). The top's clock pin is
on the north edge over the spine. Its distribution is built by
flow/4_1_cts_top.tcl as listed in this table.

================  ==============================================================
Part              Structure
================  ==============================================================
root              a BUFx12f at the ``clk`` pin
trunk             BUFx12f repeaters every 80 um from the root down the spine to
                  a tap 6 um east of the decoder column, level with the middle
                  of the four decoder clock pins (5 repeaters to x 174.9 um,
                  y 259.7 um in run 023)
decoder H-tree    from the tap, legs of equal length (about 66 um) up and down
                  to the middle of each decoder pair and on to each pin, with a
                  BUFx12f at each branch point and one 3 um from each decoder
                  pin, and no delay buffers in its branches
``u_tx`` branch   a branch of its own from the tap to ``u_tx``'s pin, with
                  BUFx12f repeaters every 80 um
top tree          a branch from the tap to the roots of the top's own tree,
                  whose leaves are balanced toward the 99th percentile of the
                  top's registers at the slow corner
balance           BUFx4 at the head of the H-tree, of the ``u_tx`` branch or of
                  the top's branch, so that each partition's registers (its pin
                  arrival plus the mean of its own tree) meet the later of the
                  top's median and the partitions' registers at the slow corner
================  ==============================================================

5.2 Insertion delay
--------------------------------------------------------------------------------

Every port budget of the top counts from the mean clock arrival at the top's
registers, which ``at_mean_arrival`` measures (section 4.1). The chip tree
must therefore reach the top's ``clk`` pin ahead of the neighbours' registers
by that mean arrival. On the released layout (``11_eco``, sign-off of run
030) it is 640.8 ps at SS, 484.4 ps at TT and 393.9 ps at FF. The hold
reports at FF of the sign-off of run 028 (``9_eco``) reach the clock pins of
``u_dec0`` and ``u_dec2`` at 245.7 and 244.6 ps (early arrival).

The estimates after the clock tree of run 023 are listed in this table. They
are superseded by the sign-off figures above and are kept only for the
spread between registers, which sign-off has not read. They come from the
clock reports of run 023's clock stage (``4_1_cts.clock.rpt``), on
placement parasitics with clock wires estimated on M5 and the partitions at
the top as their timing views after clock tree and repair. They are the late
arrival of the rising edge at the slow corner (SS) and the early one at the
fast corner (FF). The typical corner is not reported.

================  ================================  ==============  ==============
Level             From ``clk`` to                   SS late (ps)    FF early (ps)
================  ================================  ==============  ==============
``lane_decoder``  its registers                     327 to 388      172 to 202
``tx_engine``     its registers                     309 to 396      162 to 211
``arq_link``      the four decoder clock pins       429             244
``arq_link``      the clock pin of ``u_tx``         432             247
``arq_link``      the top's registers               717 to 909      391 to 516
================  ================================  ==============  ==============

The four decoder pins are reached within 0.3 ps of each other. A partition's
registers at the top are clocked at its pin's arrival plus its own insertion
delay. The balance is made at the slow corner, and at the fast corner the
partition pins arrive 34 to 35 ps after their targets, because the top's tree
is mostly wire and the partitions' trees mostly cells. Hold repair covers that
difference.

6. Reset
================================================================================

``rst_n`` is synchronous to ``clk`` and active low, and it is timed as an
ordinary input (section 4.2). It must stay low for at least 8 cycles at the
top's port. The top registers it twice for its own logic, and once for its host
handshake outputs. The partitions and the transmit output stage take it through
one register of the top (``partition_rst_n``), which the flow places at the
median of the partitions' reset pins, so they see every reset edge one cycle
after the top's port. Each partition registers it three times more, twice in its
reset pipeline and once in a register of each unit, placed with that unit. The
levels are listed in this table. Edges are counted from the first edge that
samples ``rst_n`` high, which is edge 0 at the top and edge 1 at a partition's
pin, so the two numberings agree.

================  ==========  ===============================================
Level             Minimum     First transfer after reset
================  ==========  ===============================================
``arq_link``      8 cycles    ingress beat at edge 131, after the scoreboard
                              clear of edges 2 to 129
``lane_decoder``  4 cycles    line word and register request at edge 4
``tx_engine``     4 cycles    register request at edge 4, segment beat at
                              edge 5
================  ==========  ===============================================

The top's 8 cycles cover the 4 that each partition needs. ``ing_tready``,
``egr_tvalid``, ``req_valid`` and every ``dsp_txk_valid`` are sampled low
from edge 3 of the low phase (the first edge that samples ``rst_n`` low is
edge 1). After the release, ``ing_tready`` is high from edge 130, and
``dsp_txk_valid`` of lane k rises with the lane's first word at edge
23 + 60k. ``dsp_txk_data`` has no reset. The reset of each level is specified
in the interface document, sections 2.7, 2.8, 3.5 and 4.2.

7. Scan
================================================================================

Every level has full scan with 8 chains of SDFH flops, swapped after synthesis
and stitched by location after global placement. ``scan_en`` selects shift
and opens every clock gate, whose test enable it drives. Shift runs at 100 MHz
(shift mode, 10 ns). SDFH has only QN, so every stage inverts and a chain with
an odd number of stages inverts its data. The chains that the placement of
run 023 stitched are listed in this table (``3_1_gplace`` logs).

================  ======  ==================  ==================================
Level             Chains  Flops a chain       Chain end
================  ======  ==================  ==================================
``lane_decoder``  8       861 to 862          DLLx1 lockup latch at
                                              ``scan_out[k]``, opening on the
                                              falling edge
``tx_engine``     8       1,359 to 1,360      DLLx1 lockup latch at
                                              ``scan_out[k]``
``arq_link``      8       693 to 694 own,     port buffer after the flop
                          and 4 catching      nearest ``scan_out[k]``
================  ======  ==================  ==================================

Chain k of the top concatenates chain k of every partition. It runs from
``scan_in[k]`` through ``u_dec0``, ``u_dec1``, ``u_dec2`` and ``u_dec3`` in
that order. Each decoder's ``scan_out[k]`` is caught by the top flop nearest
to it, which drives the next partition's ``scan_in[k]`` from a rising edge.
After ``u_dec3`` the chain passes ``u_tx``, whose ``scan_out[k]`` feeds the
top's own flops from the one nearest that pin to the one nearest the top's
``scan_out[k]``. Each top chain therefore holds 5 lockup latches and, with the
lengths above, 5,500 to 5,506 flops. The scan shift simulation of run 022
passed every chain of every level on the final databases, the top flat
through its partitions, with 5,479 to 5,480 flops and 5 lockup latches in
each top chain. It has not been run on run 023.

8. Power
================================================================================

8.1 Grid
--------------------------------------------------------------------------------

The link layer has one supply domain with the nets ``VDD`` and ``VSS``. Every
level has rails on the cell rows and straps on M5 and M6. The partitions end
on M6, which carries their supply pins, and the top joins them through M6 to
M7 vias over each partition. SRAM supply pins are on M4 and are joined from
the M5 straps over each macro. The straps of flow/2_4_pdn.tcl are listed in
this table.

=========  ===========  ====================  ==========  ============  ==========================
Layer      Width (um)   Pitch per rail (um)   Direction   Levels        Use
=========  ===========  ====================  ==========  ============  ==========================
M1, M2     0.018        0.54                  rows        every level   rails on the cell rows
M5         0.120        5.40                  vertical    every level   straps, SRAM pins below
M6         0.288        5.40                  horizontal  every level   straps, partition pins
M7         0.544        10.80                 vertical    top           straps over partitions
M8         1.800        6.25                  horizontal  top           mesh
M9         1.800        50.00                 vertical    top           three straps 4 um apart
                                                                        under each bump column,
                                                                        the top's supply pins
=========  ===========  ====================  ==========  ============  ==========================

8.2 Bumps
--------------------------------------------------------------------------------

Each rail has a bump column every 50 um on M9 and a bump every 50 um along
the column. The columns of VDD and VSS alternate 25 um apart, and the VSS
bumps sit 25 um above the VDD bumps, so the nearest bumps of each bump, 25
um away on both axes, belong to the other rail. A bump pad covers 16 um of each of the three straps under it
and is modelled in the drop analysis by three feed points on each. The sites
are listed in this table in the top's coordinates, as
scripts/bump_sources.py generated them from run 022's grid into
signoff/arq_link-bumps.toml.

=====  ==============================  ==============================  =====  ===========
Rail   Column, middle strap x (um)     Bump centre y (um)              Bumps  Feed points
=====  ==============================  ==============================  =====  ===========
VDD    32.16 + 50n, n = 0 to 6         10.16 + 50m, m = 0 to 10        77     693
VSS    7.16 + 50n, n = 0 to 7          35.16 + 50m, m = 0 to 9         80     720
=====  ==============================  ==============================  =====  ===========

The chip's bump plan must put bumps of the same rail on these sites, or the
feed points must be generated again from its sites and the drop analysed
again.

8.3 Static IR drop
--------------------------------------------------------------------------------

The static drop is at most 3% per rail in all. Since the drops of the levels
add, it is shared as 1% inside a partition and 2% at the top. Each SRAM is
taken at 2 mW. The drop is judged only by the sign-off run on a routed
database. The limits and the measured drops are listed in this table.

================  ======  ================================================  ============
Level             Limit   Measured                                          Run
================  ======  ================================================  ============
``lane_decoder``  1%      0.44%                                             021, 022
``tx_engine``     1%      0.58%                                             021
``arq_link``      2%      VDD within its limit, VSS 2.42% (16.9 mV at       022
                          ``u_dec3``, between the VSS columns at 57 and
                          107 um), open
================  ======  ================================================  ============

9. Hand-off views
================================================================================

9.1 Making them
--------------------------------------------------------------------------------

``make handoff`` (mk/handoff.mk) runs scripts/handoff.py on each level's final
stage (``FINAL_STAGE_<level>`` in mk/flow.mk: ``8_vt`` for the decoder,
``9_eco`` for the transmit partition and ``11_eco`` for the top; the
released decoder of run 024 is its ``7_eco``, collected with
``FINAL_STAGE_lane_decoder=7_eco`` on the make command line) and then
scripts/check_views.py on the result. It writes one folder for each level, a
manifest and the logs of its own tools into ``$(FLOW_BUILD)/handoff/``
(``HANDOFF_DIR``). It names the flow's files only in its recipe, so make never
starts a layout stage for it. The collection stops on a missing view or on one
older than the database it was made from, and says what must be run again.
The partitions' abstracts and the timing views of every level are written
first by ``make views`` (``make handoff-lane_decoder``, ``make
handoff-tx_engine`` and ``make handoff-arq_link``), each corner by its own
session of flow/6_2_views.tcl. ``make handoff-check`` checks the collected
views again, checksums included.

9.2 Contents
--------------------------------------------------------------------------------

The files of each level are listed in this table.

===============================  ==========  ===================================
File                             Levels      Made by
===============================  ==========  ===================================
``LEVEL.gds``                    all         the flow's merge script from the
                                             final DEF and the kit's cell GDS.
                                             The top's GDS merges both
                                             partitions' GDS, and
                                             scripts/gds_cells.py names each
                                             level's vias after it and clears
                                             library shapes read more than once
``LEVEL.lef``                    all         a partition's from its routed
                                             database, every used layer
                                             obstructed over the whole block
                                             (flow/6_2_views.tcl), and the
                                             top's by ``write_abstract_lef
                                             -bloat_occupied_layers``
``LEVEL_slow.lib``,              all         ``write_timing_model`` on the
``LEVEL_typical.lib``,                       routed database and its SPEF at SS,
``LEVEL_fast.lib``                           TT and FF, each corner in a
                                             session of its own, from the SDC
                                             without a driving cell. The top's
                                             are timed on the partitions'
                                             hand-off views at that corner
``LEVEL.v``                      all         the final netlist without tap and
                                             filler cells
``LEVEL_physical.v``             all         ``write_verilog -include_pwr_gnd``,
                                             every instance with filler, tap
                                             and decap cells, and the supply
                                             ports
``LEVEL.spef``                   all         the final stage's extraction. The
                                             kit has one set of extraction
                                             rules, so one SPEF serves SS, TT
                                             and FF
``LEVEL_func.sdc``,              all         ``write_sdc`` of OpenSTA from
``LEVEL_shift.sdc``                          constraints/LEVEL.sdc in each
                                             sign-off mode, the top's linked
                                             against the partitions' handed-off
                                             slow views. A constraint that
                                             matches nothing stops it
``LEVEL.sdc``                    all         a copy of constraints/LEVEL.sdc
``flat/``                        once        the flat timing sessions' summary,
                                             setup, hold and port reports and
                                             the budget table
                                             (``HANDOFF_FLAT``, the output of
                                             ``make check-flat-timing``)
``manifest.json``                once        every file with its SHA-256, size
                                             and what made it (stage, tool or
                                             log, commit, source), and the
                                             commit, the state of the checkout,
                                             the build folder and the time of
                                             the collection
===============================  ==========  ===================================

The timing views leave out the SDC's driving cell, which
``write_timing_model`` would add to every arc, and each corner is written in a
session of its own, because with several corners loaded the fast view took the
slow clock-to-output. The views read the SDC in the flow's own mode with
``scan_en`` free and without the multicycle on ``scan_en``. The SRAM Liberty
files are typical only and stand in every corner with a 10% derate, so the SRAM
paths of every timing view are estimates.

Chip timing of ``arq_link`` can read its timing views, or the top's netlist
and SPEF with the partitions' netlists and SPEF or with their timing views.
The top's timing views count the partitions as their views, so the
difference between the decoder's views and its flat paths (section 10)
stays in them. As scripts/handoff_sdc.tcl is written, its session reads no parasitics
and leaves the clock ideal, so the port delays in ``LEVEL_func.sdc`` and
``LEVEL_shift.sdc`` count from the ideal clock edge. Timing with a built tree
reads the source SDC (``LEVEL.sdc``) with the clock propagated and
``::clock_tree_built`` set, as the flow does after its clock stage, and that
SDC needs /opt/signoff/sdc.tcl.

9.3 View check
--------------------------------------------------------------------------------

scripts/check_views.py fails when any item of this table fails. The port list
of ``LEVEL.v`` is the reference.

======================  ========================================================
Item                    Rule
======================  ========================================================
files                   GDS, LEF, both netlists, SPEF and both mode SDCs of
                        every level, and the three Liberty views of each
                        level, are present
netlist                 declarations and port list agree, and no filler, decap
                        or tap cell is in ``LEVEL.v``
LEF                     the macro's signal pins agree with the netlist in name,
                        direction and width, it has supply pins, and the
                        netlist has no supply port
Liberty                 each corner's pins agree with the netlist, and every
                        bus type has the width of its pins
physical netlist        its signal ports agree, and it has every supply port
SDC                     each mode defines a clock, holds ``scan_en`` at 0 in
                        ``func`` and 1 in ``shift``, and names no port that the
                        netlist lacks
SPEF, GDS               the SPEF header names the level, and the GDS begins
                        with a GDSII header
manifest                every listed file is present with its size, with its
                        SHA-256 under ``--hashes``, and with the stage that
                        made it, and no file of a level is unlisted
======================  ========================================================

The check's 16 tests on clean and damaged copies of the views in
tests/cases/views pass (``python3 -m unittest tests/test_check_views.py``).
The check compares pin names, directions and widths and reads file headers.
It compares neither timing nor geometry, nor the GDS against the LEF.

10. Status and open items
================================================================================

Every level ends ``SIGNOFF PASS`` in its last full run of the sign-off
command: ``lane_decoder`` (``7_eco`` of run 024, signed off with the
rebudgeted set in run 031, 29 checks), ``tx_engine`` (``9_eco`` of run 026,
signed off in run 031, 29 checks) and ``arq_link`` (``11_eco``, run 030, 30
checks). The rows left in signoff/pending are the project's own, and the
README gives the state of each level. The items that concern integration
most are listed here.

- The partition budgets were rebudgeted once from flat timing (run 031,
  section 4.3). Each partition keeps half of each port group's worst flat
  slack over its placements, so its margins alone are thin by design:
  the decoder's receive inputs 2.5 ps of setup at SS and its ``cfg_*``
  inputs 0.6 ps of hold at FF. Flat timing on sign-off's netlists and
  parasitics of run 031 passes setup and hold in both modes at SS and FF,
  with thin margins: +1.3 ps of setup at SS (the enable of
  ``u_control.u_egress.u_selected_gate`` from ``egr_tready``) and +1.2 ps of
  hold at FF. Flat timing counts the port budgets from the mean clock
  arrival over every register, the partitions' included, and the top alone
  from its own registers, 28 to 34 ps earlier at SS (runs 029 and 030);
  the top's receive trim (``10_eco``) and its input swaps (``11_eco``) were
  made so that both pass.
  An integrator who times the block flat should expect that difference on
  the top's inputs and outputs (runs/031-budget-table.rst,
  runs/030-flat-timing.rst).
- The views were collected by ``make handoff
  HANDOFF_FLAT=build/checks031/flat`` in run 031 (the decoder's final stage
  was then ``7_eco`` in mk/flow.mk), with the top's timing
  views at SS, TT and FF written from ``11_eco``: 35 files of 3 levels (run
  030: 33; each partition's budget file now stands beside its SDC, which
  sources it), and scripts/check_views.py passed its 5 checks. The
  partitions' mode SDCs carry the rebudgeted delays (for example
  ``set_input_delay 599.7000 ... -max`` on ``cfg_address[0]`` of the
  decoder). Their timing views are byte for byte those of run 030. The flat
  timing reports of run 031 and the budget table are collected with them
  (``flat/``).
- The pin plan, the clock distribution and the insertion delays of section
  5.2 are those of the current scripts and of run 023's clock stage; the
  sign-off figures given beside them supersede them.
- The handed-off mode SDCs count their port delays from the ideal clock, as
  read from scripts/handoff_sdc.tcl and the SDC library (section 9.2). This
  has not been checked on a written file.
