================================================================================
Interleaved-ARQ Link Layer: Floorplan
================================================================================

The link layer is placed as three levels. Four placements of ``lane_decoder``
stand in a column along the west edge of the top, facing the DSP, and
``tx_engine`` stands east of them, above the host band on the south part of
the east edge. Each level is built by the project's own flow (flow/, driven
by mk/flow.mk), whose scripts find macros, pins and flops by query. The
outlines follow from the first synthesis at the starting utilizations of the
specification, and scripts/outline.py derives them again from every new
netlist.

1. Outlines
================================================================================

1.1 Lane decoder
--------------------------------------------------------------------------------

The decoder's width is set by its macro row along the south edge. The row
holds the flag bank (8.93 um), the four deinterleaver banks and the in-flight
buffer (16.72 um each), 92.53 um of macros in all, and a 12 um pin channel of
logic west of each macro, since every fakeram pin is on its west edge. Each
channel is rounded up to the 0.054 um site, which gives a core width of
164.646 um. The core height is the synthesized area of cells and macros at
54% over that width, rounded up to two rows (0.54 um). The derivation is
listed in this table for the netlist of run 011.

===========================  ==================  ==============================
Figure                       Value               Derivation
===========================  ==================  ==============================
macro row                    92.53 um            8.93 + 5 x 16.72
pin channels                 6 x 12 um           on the site grid
core width                   164.646 um          row end on the site grid
synthesized area             10,434.7 um2        6,548.5 cells, 3,886.3 macros
core height                  117.720 um          area / 0.54 / width, two rows
starting utilization         53.84%              target 54%
block margin                 1.08 um             each side
die                          166.806 x 119.880   core and margins
===========================  ==================  ==============================

1.2 Transmit partition
--------------------------------------------------------------------------------

The height of ``tx_engine`` follows the top. Its die is the top core height
less the 56 um host band and one row, on the row grid, and its width is the
synthesized area at 52% over the core height. Its sixteen banks stand in two
columns along the east side, so the width must also hold two bank columns
with a 12 um channel between them. The core width is pinned at 77.274 um
(``FROZEN_TX_CORE_WIDTH`` in scripts/outline.py), the width of the layout
routed in run 021, so that a later netlist keeps the outline. The netlist of
run 011 gave one site more (77.328 um), before the dealer fix reduced the
synthesized area. The figures are listed in this table for the netlist of
run 021.

===========================  ==================  ==============================
Figure                       Value               Derivation
===========================  ==================  ==============================
die height                   470.880 um          527.04 - 56 - 0.27, row grid
core height                  468.720 um          less 1.08 um each side
synthesized area             18,833.5 um2        7,597.7 cells, 11,235.8 macros
core width                   77.274 um           area / 0.52 / height, 1,431
                                                 sites, pinned
starting utilization         52.00%              target 52%
die                          79.434 x 470.880    core and margins
===========================  ==================  ==============================

1.3 Top level
--------------------------------------------------------------------------------

The top core height is set by the decoder column, four decoder dies and four
lane channels of 11.88 um, which is 527.04 um. The channel is 11.88 um rather
than 12 um because ``place_macro`` moves each block up by about 24 nm onto
the pin tracks, which would make a 12 um channel wider than the limit. The
die adds 2.16 um at each edge, and its width is the die height divided by
1.4, on the site grid. The figures are listed in this table.

===========================  ==================  ==============================
Figure                       Value (um)          Derivation
===========================  ==================  ==============================
core height                  527.040             4 x (119.88 + 11.88)
die height                   531.360             core and 2.16 each edge
die width                    379.566             height / 1.4, site grid
aspect                       1.3999              limits 1.386 to 1.414
core width                   375.246
receive rows                 5.184               west core edge to decoders
decoder column               166.806             5.184 east of the core edge
spine                        123.714             the rest, less two sites
``u_tx``                     79.434 x 470.880    one row below the core top
host band                    79.542 x 55.890     under ``u_tx``
===========================  ==================  ==============================

The decoders stand R0 (``u_dec0``, ``u_dec2``) and MX (``u_dec1``,
``u_dec3``), so that the macro rows of ``u_dec0`` and ``u_dec1`` face each
other across their channel and every receive lane has the same short path
from the west edge. ``u_tx`` stands a row and two sites inside the core edges
for the same track shift.

2. Macro placement
================================================================================

Macros are placed by data flow. Every SRAM stands R0 with its pins facing
west to the logic that drives it, and keeps a 2.16 um halo, which the flow
makes a hard placement blockage. In front of the pins a 4 um strip is held at
half density during global placement, so that every fakeram input keeps room
for its hold buffers. The strips are removed before legalization, because the
legalizer treats a partial blockage as a full one. The placements are listed
in this table.

===================  ===========================================================
Level                Placement
===================  ===========================================================
``lane_decoder``     one row on the south core edge, from west to east the flag
                     bank, the deinterleaver banks 0 to 3 and the in-flight
                     buffer, so that data enters beside the receive registers
                     and leaves next to the east output pins
``tx_engine``        two columns of eight along the east edge, 12 um apart. The
                     four banks of lane k form two rows centred on the height of
                     lane channel k, where that lane's pins leave
``arq_link``         the decoders in the west column, ``u_tx`` east of the
                     spine, the scoreboard and request list SRAMs on the south
                     core edge of the host band, each with tapped rows of at
                     least 14 um on both sides
===================  ===========================================================

3. Pin plan
================================================================================

Pins are placed on M4 (west and east) and M5 (north and south) by
``place_pins`` inside regions that the level's pin script derives from the
floorplan. The sides are listed in this table.

===================  =====================================  ====================
Level                Ports                                  Side and region
===================  =====================================  ====================
``lane_decoder``     ``rx_*``                               west, above the
                                                            macro row
``lane_decoder``     ``seg_*``, ``vrd_*``, ``cfg_*``        east, above the
                                                            macro row
``lane_decoder``     ``rst_n``, ``scan_*``                  north, 40% to 60%
``lane_decoder``     ``clk``                                east, middle of the
                                                            edge
``tx_engine``        ``tx0_*`` to ``tx3_*``                 west, at the height
                                                            of lane channel k
``tx_engine``        ``seg_*``, ``cfg_*``                   west, between lanes
                                                            1 and 2
``tx_engine``        ``rst_n``, ``scan_*``                  north, 30% to 50%
``tx_engine``        ``clk``                                west, middle of the
                                                            edge
``arq_link``         ``dsp_rx0_*`` to ``dsp_rx3_*``         west, beside the
                                                            receive pins of
                                                            ``u_deck``
``arq_link``         ``dsp_tx0_*`` to ``dsp_tx3_*``         west, at lane
                                                            channel k
``arq_link``         ``ing_*``, ``egr_*``, ``req_*``        east, beside the
                                                            host band
``arq_link``         ``clk``, ``rst_n``, ``scan_*``         north, over the
                                                            spine
===================  =====================================  ====================

Each receive lane's region at the top is 2 um wider at both ends than the
span of its decoder's receive pins, because the decoder packs them tighter
than the top's track pitch allows.

Each receive port has its input buffer, and where hold asks for them its
hold buffers, at the top in the receive rows: 5.184 um between the core's
west edge and the decoder column, less the decoders' 2.16 um halo, over the
whole core height (``RX_GAP`` in ``scripts/outline.py``, a whole number of
every vertical layer's pitch and of the site). The spine gives up the same
width, so the die and ``u_tx`` keep their places. Up to run 025 the decoder
column filled the core from its west edge, so a top-level buffer could only
sit in a lane channel: in runs 023 and 024 those buffers' wires ran up to
65 um along the 2.16 um margin and the router left two M6 shorts at
``u_dec2``'s edge, and run 025 kept the receive nets as bare port-to-pin
wires, which the sign-off's port buffer rule and the top's hold at the fast
corner (-44.2 ps) both failed. The floorplan check requires one top cell on
each receive port's net, lying in the receive rows.

A partition's ``clk`` pin sits at the middle of an edge on M4, so that the
decoder's pin is at the same place whether the decoder is placed R0 or MX,
and the four decoder pins of the top lie in one column beside the spine.

4. Power grid
================================================================================

Every level has M1 and M2 rails on the cell rows and straps on M5 and M6.
The partitions end on M6, which carries their supply pins, so the top joins
them through M6 to M7 vias over each partition. The top adds M7 and a mesh on
M8 and M9, fed at bumps every 50 um for each rail on M9, with VDD and VSS
alternating. SRAM supply pins are on M4 and are joined from M5 straps over
each macro. The layers are listed in this table.

=========  ===========  ===========  ===========  =========================
Layer      Width (um)   Pitch (um)   Levels       Use
=========  ===========  ===========  ===========  =========================
M1, M2     0.018        0.54         every level  rails on the cell rows
M5         0.120        5.40         every level  straps, SRAM pins below
M6         0.288        5.40         every level  straps, partition pins
M7         0.544        10.80        top          straps over partitions
M8         1.800        6.25         top          mesh
M9         1.800        50.00        top          three per bump column
=========  ===========  ===========  ===========  =========================

M8 and M9 may be at most 2 um wide. Each bump column has three M9 straps
under its pads, 4 um apart, and M8 carries a strap of each rail every
6.25 um. With one strap per rail every 25 um on M8 and one per column on M9,
most of the top's drop lay along M8 between the M9 straps (4.76% on VSS in
run 021). The static drop of 3% per rail is shared as 1.0% inside a
partition and 2.0% at the top, because the drops of the two levels add. Each SRAM is taken at
2 mW. The vias from M6 to M7 and from M8 to M9 are spread to the deck's cut
spacing (cut pitch 0.078 um and 0.114 um). The flow checks every supply net
with ``check_power_grid`` and fails on any supply pin without a net. The
drop itself is judged only by the sign-off run on a routed database.

5. Clock trees
================================================================================

Each level builds its own tree from its ``clk`` pin. A root buffer
(BUFx12f, LVT) stands at the pin and takes the port net's loads, because
the port's BUFx2 driver took 110 ps in a partition and 540 ps at the top to
reach the tree builder's roots. The wire from the root to the builder's
roots gets a repeater every 100 um. Clock wires are estimated on M5
(19 ohm/um) while the tree is built, and the tree uses BUFx4, BUFx8 and
BUFx12f, all LVT, in clusters of at most 20 sinks (12 in the decoder) within
40 um.

The clock gate wrapper names ICGx1 in RVT, whose delay grows faster from the
fast to the slow corner than that of the LVT tree. Gated branches that the
builder balanced were then 80 ps late at the slow corner, so the flow swaps
every gate to ICGx1 in LVT before the tree is built.

SRAM clock pins are kept off the builder, which would put them on a macro
tree of their own, and each SRAM then joins the leaf net whose driver is
nearest its clock pin. After the tree, each leaf whose registers arrive
earlier than the median at the slow corner gets one BUFx4 ahead of it for
each 16 ps. In the lane decoder this brought the spread of the port
registers from 66.9 to 32.0 ps.

The builder of the partitions' trees is kept for the clock gates too, with
two exceptions. In the transmit partition a gate of at most 16 registers
within 30 um is sized to drive them itself and joins the nearest leaf, since
the builder gave each of the staging pool's 256 eight-register gates three
to five BUFx12f, and those clusters stalled the detailed route (run 022).
Those registers are clocked about 46 ps after their leaf-mates. In the top
the builder's delay buffers on the tree of clock gates are taken out, since
they clocked every gate with the registers and so left each gated register a
gate and a subtree late (890 to 1230 ps at the slow corner against 717 to
909 ps without them, run 023).

The top has a clock stage of its own (flow/4_1_cts_top.tcl). A trunk of
BUFx12f repeaters, one every 80 um, runs from the root buffer at the clock
pin down the spine to a tap 6 um east of the decoder column, level with the
middle of the four decoder pins. From the tap an H-tree of equal legs
(about 66 um, one BUFx12f each) reaches a BUFx12f 3 um from each decoder
pin, with no delay buffers, which would not track from SS to FF. Branches of
their own go from the tap to ``u_tx``'s pin and to the top's own tree. The
top's leaves are brought toward the 99th percentile of the registers'
arrival, in two passes of chained BUFx4 (26 ps each) and a last pass of
single ones (16 ps), with the arrivals read again after each pass, and a
gated branch is delayed above its gate by the least that its leaves need.

A partition's registers are clocked at its pin's arrival plus the mean of
its own tree, which its view gives as the bounds of its clock tree path. The
later of the top's median and the partitions' registers sets the target, and
the H-tree root, the transmit branch or the top's tree get BUFx4 buffers at
their head to meet it. The balance is made at the slow corner. In run 023
the decoder pins were reached 429 ps after the clock pin at the slow corner
(0.3 ps apart), the partition pins lay within 1.6 ps of their targets at the
slow corner and 34 to 35 ps after them at the fast corner, and the top's
registers were clocked 717 to 909 ps after the pin (after the tree, with
placement parasitics).

The builder gives each tree's root nets a double-spacing rule, the trees
below clock gates included. In the decoder the 120 deinterleaver slot gates
stand within 20 x 20 um, and most of the router's violations were spacing and
end-of-line rules on their trees' root nets there (run 023: 15,886
violations after the first pass and more than four hours of routing). The
decoder's trees below clock gates therefore have no such rule
(``gated_tree_ndr``); on the same placement its route then read 11,593
violations after the first pass and ended clean in 41 minutes (run 024).

The global router keeps only the root nets on the clock layers, and the
nets below them run on M2 to M5. After the route a leaf of 20 to 40 sinks
over 25 to 35 um of M3 gave up to 120 ps of clock slew at the slow corner in
the transmit partition (run 023). The ECO stage therefore splits every clock
net whose slowest load pin exceeds 62 ps at the slow corner, from the root
down: the half of the loads away from the buffer gets a buffer of the same
cell at its centre, the buffer moves to the centre of the half it keeps, and
the split nets are routed and extracted before the timing repair.

Repair follows in a session of its own, which reads the SDC on the finished
tree. The port budgets then count from the same mean arrival as in
sign-off. Hold repair on the receive inputs of the lane decoder added up to
four buffers where one was enough, so the flow takes back the hold buffers
that a path which misses setup can spare, at 16 ps each, down to a hold
margin of 8 ps.

6. Scan chains
================================================================================

Every level has eight chains. Flops are swapped from DFFHQN to SDFH in the
floorplan stage, and stitched after global placement. SDFH has only QN, so
every stage of a chain inverts. The stitching is listed in this table.

=====================  ========================================================
Part of the chain      Rule
=====================  ========================================================
first flop             the free flop nearest to the chain's feed, the
                       ``scan_in`` pin in a partition or the ``u_tx`` chain
                       output at the top
body                   a serpentine over bands of 10.8 um of rows, cut into
                       eight equal parts
partition end          a DLLx1 lockup latch at the ``scan_out`` pin
top end                the free flop nearest to the ``scan_out`` pin, then a
                       port buffer
partition output at    caught by the nearest top flop, which then drives the
the top                next partition's ``scan_in``
=====================  ========================================================

The lockup latch opens on the falling edge, so a partition's chain output
leaves half a cycle later than a flop's. A decoder's scan pins sit on its
north edge, which faces the channel below it when the decoder is mirrored,
and the link from ``u_dec3`` on the south edge to the north edge of ``u_tx``
is about 750 um. Half a cycle cannot carry that route, so each decoder output
is caught by a top flop beside it, and only full-cycle paths from rising
edges cross the top. In the functional mode the chain ports have the budgets
listed in this table.

==================  ============  =============  ===============================
Port                Input (ps)    Output (ps)    Inside the partition
==================  ============  =============  ===============================
``scan_in``         750                          220 ps to the first flop
``scan_out``                      300            170 ps after the falling edge
``rst_n``           600                          370 ps to the first register
==================  ============  =============  ===============================

At the top the ``scan_out`` budget leaves 300 ps less the setup time for the
wire to the catching flop, and the ``scan_in`` budget leaves 750 ps less clock
to output for the route to the next partition. The ``rst_n`` budget leaves the
top 545 ps after clock to output from its reset register, at the median of
the partition pins, to the farthest of them.

7. Flow
================================================================================

7.1 Stages
--------------------------------------------------------------------------------

Each stage is one script with a checkpoint, and make reruns a stage when the
content of one of its inputs changes. The stages are listed in this table.

=================  =============================================================
Stage              Work
=================  =============================================================
``1_synth``        Yosys with the slang reader, flat synthesis, flops mapped to
                   DFFHQN, ABC at 1,000 ps on the SS Liberty of LVT, RVT and
                   SLVT
``2_1_floorplan``  outline, rows and tracks, swap to scan flops
``2_2_macros``     macros, halos, hold strips, tap and end cap cells
``2_3_pins``       pin regions by side and lane
``2_4_pdn``        power grid and its connection checks
``3_1_gplace``     timing-driven global placement, port registers moved to
                   their pins, scan stitching, legalization, the check for
                   unconstrained endpoints
``3_2_resize``     port buffers, electrical repair, setup repair
``3_3_dplace``     detailed placement
``4_1_cts``        clock gates to LVT, clock tree, root buffer at the pin, SRAM
                   and partition clock pins, leaf and partition balance; in
                   the decoder the trees below clock gates lose the
                   double-spacing rule
``4_2_repair``     setup and hold repair on the tree, hold trim
``5_1_grt``        global route, repair on routed wires, hold trim, filler
``5_2_drt``        detailed route with the filler taken out, filler after it
``6_final``        extraction, final timing, database, DEF, netlist and SPEF
``7_eco``          ECO on the extracted layout: clock nets whose load pins
                   exceed 62 ps of slew at SS split in two and routed and
                   extracted first (extraction in a session of its own);
                   then electrical, setup and hold repair, hold trim, only
                   new, resized and split cells placed, changed nets
                   rerouted, filler, extraction. It is the decoder's
                   final stage (``FINAL_STAGE_<level>``). A level's
                   ``flow/config/<level>_eco.tcl`` may set further rounds
                   of splits, keep threshold voltage swaps in place with
                   their wires, set slew and hold margins, and run the
                   setup repair again on the re-read extracted parasitics
                   (transmit partition and top; the decoder has none), and
                   balance the top's port registers' leaves on the
                   extracted layout (``flow/clock_balance.tcl``). Every
                   stage from the tree on reads the SDC again once its
                   parasitics are in (``flow/budgets.tcl``)
``8_eco``          the same ECO on ``7_eco``'s result (transmit partition)
``9_eco``          threshold voltage swaps on ``8_eco`` that keep places and
                   wires (``flow/vt_eco.tcl``); the transmit partition's final
                   stage
``7_vt``           the same swaps on ``6_final``; the top's final stage in
                   run 026, whose ``7_eco`` was stopped in its route
``7_eco.clock``    the top's ECO clock changes (port register balance and
                   one split round), routed and extracted, saved ahead of
                   its repair (``FLOW_ECO_PART``; since run 027)
``8_vt``           the same swaps on ``7_eco``; the top's final stage in
                   run 027
``9_eco.clock``    the top's second ECO clock changes on ``8_vt``: a clock
                   gate whose enable misses takes the single-load balance
                   buffers below it as one buffer ahead of it, a register
                   on a branch clock net gets a leaf buffer
                   (``flow/clock_eco.tcl``), routed and extracted (run 028)
``9_eco``          the repair of the top's second ECO on ``9_eco.clock``;
                   the top's final stage in run 028
``10_eco``         the top's receive input trim on ``9_eco``: hold buffers
                   on the receive inputs swapped from RVT to SLVT toward
                   flat timing, keeping places and wires
                   (``flow/10_trim.tcl``); the top's final stage in run
                   029
``11_eco``         the top's input swaps on ``10_eco``: the paths from
                   ``egr_tready`` and ``req_ready`` timed from the flat
                   reference by SLVT data cells and one-step-slower
                   clock buffers that serve only their capture cells,
                   keeping places and wires (``flow/11_skew.tcl``); the
                   top's final stage since run 030
``6_final.gds``    GDS of the final stage by the flow's merge script
                   (``7_eco.gds`` with ``FINAL_STAGE=7_eco``)
``views``          abstract and slow and fast timing views of a partition after
                   its repair, from which the top is built
``handoff``        abstract and slow, typical and fast timing views of a routed
                   partition, each in a session of its own corner
=================  =============================================================

7.2 Settings
--------------------------------------------------------------------------------

The settings of each level are kept in flow/config by stage. The values that
differ from the tools' defaults are listed in this table.

======================  ==================  ==================  ==================
Setting                 ``lane_decoder``    ``tx_engine``       ``arq_link``
======================  ==================  ==================  ==================
ABC delay target        1,000 ps            1,000 ps            1,000 ps
macro halo              2.16 um             2.16 um             2.16 um
hold strip              4.0 um, 50%         4.0 um, 50%         4.0 um, 50%
placement density       0.62                0.62                0.60
scan band               10.8 um             10.8 um             10.8 um
repeater distance                                               100 um
output registers        at their pins       at their pins       in place
supply pin layer        M6                  M6                  M9
======================  ==================  ==================  ==================

A register that drives or samples a port alone, through buffers and
inverters only, is moved with those cells to its pin after global placement.
Without that the placer left a ``tx_engine`` lane output register 133 um from
its pin, which took 150 ps of the 180 ps that the output budget leaves inside
the partition. At the top, output registers stay where their logic is,
because the host logic behind ``ing_tready`` lies in the spine, 200 um from
the band's pins. A top register that drives only partition pins (the
partitions' reset) is moved to the median of those pins. Setup repair runs
at the end of the resize stage with no margin. At the top
every net gets a repeater at least every 100 um, because the kit's wire RC
makes 500 um of unbuffered wire cost about 700 ps. The corners are slow (SS)
for setup and fast (FF) for hold, with the SRAMs' typical Liberty in both.

7.3 Flow mode of the constraints
--------------------------------------------------------------------------------

Each SDC has three modes. Sign-off names ``func`` or ``shift`` and holds
``scan_en`` by case analysis, at 0 in ``func`` and at 1 in ``shift``. The flow
names no mode and gets a mode of its own, in which ``scan_en`` is left free.
OpenSTA passes no clock edge through an ICG cell whose test enable is held
at 1, so a flow that held the enable would leave the shift paths through
gated registers without hold repair.

In the flow's mode, paths from ``scan_en`` have a multicycle of 10 for setup
and 9 for hold. The enable changes only with the 100 MHz shift clock, and
without the exception its fanout tree of up to 11,000 SE pins would be
repaired for the 1 ns period. Sign-off never reads this mode, and the
partition views are written without the exception.

8. Own checks
================================================================================

``make flow-check-LEVEL`` holds a database to the floorplan and scan targets
with scripts/check_floorplan.py and to the Vt target with scripts/check_slvt.py.
CI runs it on the decoder after global placement. The items are listed in
this table.

=======================  =======================================================
Item                     Rule
=======================  =======================================================
utilization              starting utilization within 1.0 point of 54% or 52%
outline                  top height over width from 1.386 to 1.414, long side
                         west and east
macros                   R0 inside the core, halo empty, hold strip at most 65%
                         full
partitions               decoders R0 and MX alternating, 5.184 um east of the
                         west core edge, ``u_tx`` R0, channel above each
                         decoder at most 12 um; each receive port drives one
                         top cell, in the receive rows
pins                     every pin on its side, no signal pin above M6 (M7 at
                         the top), host pins beside the band, lane pins at their
                         channel
supply                   supply pins and grid end on the level's supply layer
scan                     every flop a scan flop and on a chain, chains balanced
                         within one flop, partition chains ending in a lockup
                         latch, top chains passing every partition and ending
                         in a top flop, every partition output caught at the top
Vt                       SLVT at most 28% of cells
=======================  =======================================================

Each item was seen to fail on a damaged copy of a placed database (runs 004
and 010).

9. Placed results
================================================================================

The figures of run 011 at the slow corner, with scan flops, clock gates, OCV
and uncertainty, are listed in this table. Hold is the fast corner's before
any hold repair. The history of every level is in runs/runs.csv.

=====================  ==================  ==================  ==================
Figure                 ``lane_decoder``    ``tx_engine``       ``arq_link``
=====================  ==================  ==================  ==================
commit                 29bebd9             29bebd9             1b9c248
die (um)               166.806 x 119.880   79.488 x 470.880    379.566 x 531.360
starting utilization   53.84%              51.99%
placed utilization     57.71%              56.36%              61.97%
SLVT share             9.35%               6.70%               7.64%
WNS (ps)               +24.8               +0.9                -3.0
TNS (ns)               0.0                 0.0                 -0.003
hold, fast (ps)        -12.9               -12.8               -6.4
=====================  ==================  ==================  ==================

The transmit die of run 011 was one site wider than the pinned outline of
section 1.2, and its spine was one site narrower.

The placed levels of run 011 are shown in runs/lane_decoder-placed.png,
runs/tx_engine-placed.png and runs/arq_link-placed.png. A global route of the
placed decoder (run 011, two congestion passes) used 37% of the routing
resources, with 211 overflowing edges, almost all in the pin channels west
of deinterleaver banks 1 and 2.
