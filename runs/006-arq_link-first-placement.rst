================================================================================
006 arq_link: first placement
================================================================================

The top was placed on the views of the partitions of run 005. The top-level
scripts were first brought up on a trial top in a scratch area, since the
committed top of e6c2553 did not elaborate (``arq_scoreboard`` was missing).
That trial is not kept. The top of commit b1fac48 was then run through
detailed placement with 8 threads.

1. Outline
================================================================================

The outline follows from the partitions and the aspect. The figures and their
derivation are listed in this table.

======================  ====================  ==================================================
Figure                  Value (um)            Derivation
======================  ====================  ==================================================
core height             522.72                4 x (118.80 decoder + 11.88 lane channel)
die height              527.04                core and 2.16 at each edge
die width               376.488               die height / 1.4, on the site grid
outline aspect          1.3999                limits 1.386 to 1.414
core width              372.168
west column             166.806               the decoder die, flush with the west core edge
spine                   92.124                the rest, less two sites
``u_tx``                113.130 x 466.560     run 005, one row below the core top
host band               113.238 x 55.890      under ``u_tx``, both SRAMs on the south edge
======================  ====================  ==================================================

The decoders stand R0 (``u_dec0``, ``u_dec2``) and MX (``u_dec1``,
``u_dec3``), so the macro rows of ``u_dec0`` and ``u_dec1`` face each other
across their channel. The lane channels are 11.88 um rather than 12 um
because ``place_macro`` moves each block up by 24 nm onto the pin tracks.

2. Trial top
================================================================================

Four faults of the top scripts showed on the trial top. The netlist reader
took no parameters on the partition instances (STA-0171), which Yosys writes
from the elaborated defaults, so the synthesis script drops them. ``u_tx``
stood 30 nm beyond the core after ``place_macro`` moved it onto the tracks,
so it stands a row and two sites inside the core edges. The decoders had
packed their receive pins into 3.5 um, which left 36 slots for 37 top pins
(PPL-0110), so each receive lane's region is 2 um wider than its decoder's
pins. The trial also showed that ``rst_n``, which goes straight from the top
port to every partition, could not meet a partition budget of 500 ps:

.. code-block:: text

   -186.5      5      0  rst_n -> u_dec3/rst_n

The partitions now take 700 ps for ``rst_n``, whose only load is the first
reset register, and the top's own ``scan_out`` has the same setup exception as
the partitions' chain outputs.

3. Results
================================================================================

Synthesis of the top's own logic gave 20,069 cells (4,910 flops, 84 clock
gates, 2,861 um2) and the two host band SRAMs, against a plan of about
10,000. The first run placed the top with the stock ``repair_design``. Its
worst path was ``rst_n``, one buffered wire of about 520 um from the north
edge to ``u_dec3``:

.. code-block:: text

     2   42.7  496.6 v input282/Y (BUFx10_ASAP7_75t_R)
     5   59.6  556.3 v wire2080/Y (BUFx24_ASAP7_75t_R)
        978.8 1535.0 v u_dec3/rst_n (lane_decoder)
              -654.1   slack (VIOLATED)

The kit's wire RC gives such a wire about 700 ps, so at the top
``repair_design`` now places a repeater every 100 um. The figures at the slow
corner are listed in this table. Hold is the fast corner's, before any hold
repair.

==========================  ==============  ==============
Figure                      Run 1           Run 2
==========================  ==============  ==============
stage reached               3_place         3_place
WNS (ps)                    -652.3          -625.0
TNS (ns)                    -112.6          -104.6
``rst_n`` to ``u_dec3``     -652.3          -263.5
hold, fast (ps)             -5.9            -5.9
cell area (um2)             4,017.5         4,135.6
utilization                 70.31%          70.37%
SLVT share                  6.86%           6.67%
floorplan check             passed          passed
==========================  ==============  ==============

Utilization counts the partitions as macros. The eight chains run from
``u_tx`` to ``scan_out``, 613 or 614 flops each. The worst paths are listed in
this table.

========  =====  =====  ==================================================================================================
Slack     Cells  Logic  Startpoint to endpoint
========  =====  =====  ==================================================================================================
-625.0    22     16     ``u_control.u_scoreboard_control.modifying_word[1]`` to ``u_control.u_scoreboard_control.writing_data[46]``
-263.5    10     0      ``rst_n`` to ``u_dec3/rst_n``
-97.0     8      0      ``rst_n`` to ``u_dec2/rst_n``
-89.6     8      0      ``rst_n`` to ``u_dec1/rst_n``
========  =====  =====  ==================================================================================================

The reset miss is one of budgets, not of repair. ``rst_n`` has 450 ps
outside the top and each partition takes 700 ps, which leaves 250 ps for a
route of up to 520 um that needs about 600 ps with repeaters. The reset must
reach the far decoders through a register near the port (with one stage
fewer in the partitions' pipelines, so every level still sees the same
edge), or its pin must move nearer the middle of the column.

4. Early sign-off
================================================================================

The early sign-off of the placed top needs each partition as a ``[[macro]]``
with its abstract and a slow, typical and fast view, and stops without them
("the layout holds macros with no [[macro]] entry"). With those entries added
to a copy of the configuration, pointing at the views of run 005, every item
it runs passed:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 13 s
   PASS  constrained  19 of 19 items passed, 70 s
   PASS  exceptions   3 of 3 items passed, 70 s
   PASS  sdc          20 of 20 items passed, 70 s
   SIGNOFF PARTIAL arq_link_early (not signed off): 5 passed

The typical views are written for this, each view in a session of its own
corner.

5. Not checked
================================================================================

The partition views carry ideal clocks and placement parasitics, so paths
through the partitions are estimates. No timing repair beyond
``repair_design`` and no hold repair were run.
