================================================================================
022 Partition routes continued, the top rebuilt, the top's ECO
================================================================================

The build folder of run 021 was still in place on the same machine (15
cores, 47 GB and a 32 GB swap file). This run continued the partitions'
detailed routes from their run 021 databases, rebuilt the top from its
floorplan with a new power grid and new partition abstracts, ran the top's
timing ECO and signed off the decoder and the top. The figures come from the
stage logs and reports under ``build/<level>/`` and from the sign-off
reports under ``build/signoff/<level>/`` of this run.

1. Routes continued on the routed databases
================================================================================

A new stage (``flow/5_3_drt_repair.tcl``) reads the database of 5_2_drt,
which holds the wires of the router's first two passes, and runs the router
on it to its end. The router takes a database with wires as an incremental
route: its passes 0 to 2 only route nets without wires and check every
window, and from pass 3 on it repairs the windows that hold violations. The
passes are given in this table (6 threads each, the top's route beside
them on 5).

=============  ====  ==========  =======
Level          Pass  Violations  Minutes
=============  ====  ==========  =======
lane_decoder   0     3,443       22.1
lane_decoder   1     3,443       25.6
lane_decoder   2     3,443       24.6
lane_decoder   3     180         28.0
lane_decoder   4     17          8.7
lane_decoder   5     11          3.7
lane_decoder   6     11          1.9
lane_decoder   7     0           14.1
tx_engine      0     9,390       22.7
tx_engine      1     9,390       27.7
tx_engine      2     9,390       25.9
tx_engine      3     1,849       32.7
tx_engine      4     1,137       14.9
tx_engine      5     854         9.8
tx_engine      6     543         8.5
tx_engine      7     427         7.0
tx_engine      8     308         7.0
tx_engine      9     275         12.2
tx_engine      10    128         10.8
tx_engine      11    99          12.1
tx_engine      12    75          24.4
tx_engine      13    61          13.6
=============  ====  ==========  =======

The decoder's route ended clean after 129 minutes (peak 18.6 GB). The first
check of the whole decoder found 3,443 violations, where run 021's router
had counted 2,885 at the end of its second pass. Passes 1 and 2 changed
nothing and took 50 minutes, because the incremental mode reroutes only
nets that have no wires; a continued route that starts its repair passes at
once would save that time. This was not tried.

The transmit partition's route was stopped for time after pass 13, 3 hours
54 minutes after it started, with 61 violations left, so no database of it
was written and the partition stays at run 021's layout. After pass 9 the
violations lay in one area near the west edge, and the last 61 in one
cluster of the staging pool's gated clock buffers and clock gates (x 12 to
18 um, y 294 to 299 um): spacing and end-of-line rules between the
double-spaced clock nets there, and shorts to the M3 supply straps. A
second router on the same partition was started by mistake at 22:35 by a
make target that reached the partition's stage through its hand-off views;
it was stopped within a minute and the first router went on, but its log
lost its earlier lines, so the table's last passes come from the router's
reports (``5_3_drt.drc.rpt-<pass>.rpt``) and their times.

2. Top rebuilt from its floorplan
================================================================================

Three changes took the top back to its floorplan, on the partitions' views
of the clock stage as before.

- Partition abstracts obstruct the whole block on each layer they use
  (``flow/6_2_views.tcl``). The bloated obstructions of run 021 ended at the
  lowest shape, y 1.057 um after repair and 0.139 um after routing, so the
  top's macros check found 12 differences between the LEF that the top was
  built on and the hand-off LEF. Both LEFs of each partition are now the
  same file content.
- M8 has a strap of each rail every 6.25 um and each M9 bump column three
  straps, all 1.8 um wide (the deck allows at most 2 um). In run 021's drop
  analysis the current reached the M9 columns along 1.6 um M8 straps, with
  up to 5.9 mA in one 25 um segment beside ``u_dec2``.
  ``signoff/arq_link-bumps.toml`` was written again from the new grid (693
  feed points on VDD, 720 on VSS).
- The top's setup repair after placement keeps the long-wire repeaters. In
  run 021 it removed them, and one BUFx12f drove 229 um of a lane output.

The partitions' power grid and resize stages read the same scripts, so
their stage hashes changed; both stages were run again in a scratch folder
for both partitions and gave byte-identical databases, so the partitions'
builds were kept. The top's stages gave the figures in this table (slow
corner, on the partitions' clock-stage views).

============  ==========  ==========  ===========  ===========
Stage         WNS 021     WNS 022     Hold FF 021  Hold FF 022
============  ==========  ==========  ===========  ===========
3_2_resize    -72.8       -21.0       --           -47.6
4_2_repair    -81.0       -81.0       --           -51.8
5_1_grt       -74.5       -81.5       2.5          2.7
6_final       -97.3       -38.3       -19.1        -21.4
============  ==========  ==========  ===========  ===========

The worst paths at 4_2_repair and 5_1_grt are ``egr_tready`` into the lane
read pointers and the receive inputs of ``u_dec1`` to ``u_dec3``; the lane
outputs had +38.6 ps at 5_1_grt. The top's detailed route ended clean after
five passes in 80 minutes (6,951, 446, 161, 16 and 0 violations, peak 21.0
GB).

3. The top's ECO
================================================================================

The ECO (``flow/7_eco.tcl``) now reads the partitions' hand-off views, as
sign-off does, and leaves BUFx2 and BUFx3 out of the top's electrical
repair. The decoder's views came from its clean route. The transmit
partition's hand-off views were written again from its run 021 database
(6_final), with the whole-block obstructions; their Liberty files are
byte-identical to run 021's.

On the hand-off views the extracted top read -63.4 ps of setup (lane
outputs) and -36.0 ps of hold at the fast corner (``scan_in[3]`` into
``u_dec0``) before the ECO. The ECO inserted one slew buffer, resized 104
cells, added 174 hold buffers and cleared the wires of 511 nets, which the
router took from 1,877 violations to 493, 484, 1 and 0 in 53 minutes. After
extraction the top read -82.6 ps of setup (TNS -2.38 ns) and -6.3 ps of hold
at the fast corner (+9.7 ps at the slow corner). The ECO's own estimate on
global-route parasitics had been -59.8 ps after its setup repair, so the
rerouted lane outputs lost about 20 ps in detailed routing; the ECO's
incremental global route does not assign layers by resistance as the
top's 5_1 stage does, which was not tested. The top is signed off after its
ECO (``FINAL_STAGE_arq_link`` in ``mk/flow.mk``).

4. Decoder assertion guard
================================================================================

The top's gate simulation runs the decoders as RTL from random initial
values, and an assertion of ``frame_lock.sv`` fired at the first edge (run
021). A guard of the transmit partition's kind (a flag set by the first
reset, read only by the assertions) changed the synthesized decoder
netlist: a flop that synthesis removes again still shifts the numbering
that ABC's mapping follows (one comment line moved nothing). A form that
gave synthesis a constant under ```ifdef SYNTHESIS`` left the netlist
byte-identical, passed the decoder's unit benches and level bench and fired
after reset on a copy with the latency check off by one, and with it the
top's ``--only gatesim`` run on run 021's top passed. The decoder's full
sign-off then failed its design check (``rtl/tool_switches``, code read by
one tool and not another), so the guard was taken out again and the top's
gatesim row stands; the guard waits for the decoder's next synthesis.

5. Sign-off
================================================================================

``signoff run signoff/lane_decoder.toml -D stage=6_final -j 4 --record``
ran twice on the decoder's clean route. The first run ended in ``SIGNOFF
FAIL`` only because the rows for routing, drc and lvs found nothing left to
fail; with them removed the second run ended ``SIGNOFF OPEN`` with 25
checks passed and slack, clocks and electrical open (setup -175.5 ps on the
clock gate enables, hold -4.6 ps at the fast corner, 20 clock pins at up to
120.6 ps at the typical corner, 269 pins over the slew limit and 8 over the
capacitance limit). The worst slew nets are deinterleaver outputs driven by
x1 scan flops over detoured wires (``_07615_``: 53.6 fF of wire between
pins 27 um apart). The decoder's static drop is 0.44%.

The top's equiv and rtl checks passed (``--only equiv,rtl`` on run 021's
top) once the ``[[inserted]]`` hold entry named only the partitions' scan
inputs.

The transmit partition's run 021 layout was signed off again with its rows
in place (``-j 5 --record``): ``SIGNOFF OPEN`` with 22 checks passed, and
routing, drc, lvs, slack, clocks and electrical open with run 021's
figures.

The top after its ECO (``-D stage=7_eco -j 9 --record``) ended ``SIGNOFF
OPEN`` with 21 checks passed. The results against run 021 are given in
this table.

====================  ==============================  ==============================
Item                  Run 021 (6_final)               Run 022 (7_eco)
====================  ==============================  ==============================
Output setup at SS    -128.9 ps, 102 of 324 ports     -86.2 ps, 79 of 324 ports
Setup at SS           -22.0 ps (``egr_tready``)       -37.0 ps (``dsp_rx0_data``)
Hold at FF            -40.3 ps (``scan_in[3]``)       -12.7 ps (``dsp_rx3_data``)
Slew                  18 pins, up to 0.421 ns         1 pin, 0.374 ns
Clock slew at TT      67.8 ps at one pin              83.0 ps at the same pin
Static drop           3.50% VDD, 4.76% VSS            VDD passes, 2.42% VSS
Macros                12 LEF differences a partition  pass
equiv, rtl            stopped on a config entry       pass
====================  ==============================  ==============================

The VSS drop is worst at the centre of ``u_dec3`` (16.9 mV), between the
VSS bump columns at 57 and 107 um, so the current still crosses about 25 um
of M8 to an M9 column. The top's drc markers lie inside ``u_tx`` at its
router's leftovers (x 299 to 306 um, y 298 to 305 um), and 17 M6 bends at
x 160 to 166 um, y 179 um lie inside ``u_dec2``, whose own run checks 45 of
its 221 windows. The top's lvs found the partitions not drawn as in their
own GDS again.

6. The stream merge
================================================================================

The top's GDS was compared with each partition's GDS cell by cell
(KLayout, shapes per layer, box and children). 122 of the decoder's 127
cells differed: the merge reads the cell libraries and both partitions'
GDS files, each of which holds the library cells it uses, and adds the
shapes of a cell that it meets again to that cell, so each standard cell
held its shapes once for each file read. Where a library cell holds a shape
twice itself, a plain removal of repeats took it below the partition's
copy. One via, ``VIA_VIA56_2_2_66_58``, has two definitions (0.144 um high
in the decoder, 0.150 um in the transmit partition), and the top held both.
``scripts/gds_cells.py`` now names each level's vias after the level and
divides each library cell's shape counts by the number of times it was
read. Streamed again in this way, the top shares every cell with each
partition unchanged. ``--only drc,lvs`` on the decoder's renamed GDS passed
both, and ``--only lvs`` on the top's passed gds/cells, traced the top to
its partitions' pins and found 3 shorts at ``u_tx``'s pins, where the
partition holds run 021's router leftovers. The full runs above read the
layouts streamed before this change.

7. Flat timing
================================================================================

``make check-flat-timing budget-table CHECKS_STAGE=6_final
FLAT_SIGNOFF=build/signoff`` read every level's netlist and parasitics from
the sign-off runs above; the make rule had looked for them under the flow's
corner names and now maps them to sign-off's SS and FF. The flat top reads
-188.7 ps of setup and -13.9 ps of hold at the slow corner in func mode,
the worst paths inside ``u_tx`` (run 021's layout), and the check fails on
them. The budget table gives the decoders' receive inputs -3.2 ps alone and
-126.2, -87.6, -81.0 and -70.4 ps flat in ``u_dec0`` to ``u_dec3`` (run 021:
-1.6 ps alone, -16.2 to -87.5 ps flat).

8. Own checks
================================================================================

On the final databases (partitions 6_final, top 7_eco) the floorplan checks
pass at every level, the SLVT share is 8.53%, 6.15% and 8.84% of cells, and
the scan shift simulation passes every chain of every level, the top flat
through its partitions (chains of 5,479 to 5,480 flops and 5 lockup
latches). ``.ci/run`` passed on clean clones of b1fb8a2 (1,041 s) and 00b5453 (762
s) with an empty HOME (``ci: every step passed``).

9. Not run
================================================================================

The transmit partition's route to its end (stopped at 61 violations), the
ECO on a partition, a full sign-off run of the top on renamed GDS files, the
decoder guard with its new synthesis, and the rebudget.

