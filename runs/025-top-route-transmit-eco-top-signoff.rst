================================================================================
025 Top route fault, transmit ECO in two stages, top ECO and sign-off
================================================================================

This run started from run 024's build folder, which the machine kept. The
figures come from the stage logs and reports under ``build/<level>/``, from
the sign-off runs named below, and from own analysis scripts run on copies
of the databases. Two large sessions side by side (a detailed route or ECO
of about 22 to 27 GB each) took the machine to its 47 GB with up to 8 GB of
swap in use; the ``vmstat`` samples read while they ran showed no paging. A
third session was stopped for memory (section 5).

1. Top: the receive ports and the two shorts at ``u_dec2``
================================================================================

Runs 023 and 024 ended the top's detailed route with M6 shorts at
``u_dec2``'s west edge, at x 2.16 um, on the nets ``net110`` and ``net76``.
Both are receive nets: ``input110`` (a top-level input buffer of
``dsp_rx2_erase[3]``) stood at (2.47, 127.20) um in the lane channel below
``u_dec2`` and drove the decoder pin at (2.16, 192.34) um; ``input76`` stood
at (3.01, 256.53) um. The decoder column fills the core from its west edge,
so a buffer of a receive port can only be placed in a lane channel, and its
two wires then ran up to 65 um along the 2.16 um margin west of the core,
where the router met the decoder's obstruction at its pins.

The decoder buffers its own inputs, so the top now keeps each receive net
as one wire from the port to the decoder pin: the pin stage marks the 148
receive nets as not to be touched (``flow/arq_link/pins.tcl``), and the
port buffering leaves them alone (143 input buffers are still inserted on
the other inputs; a trial on run 024's placed database showed 0 receive
ports buffered). The top was built again from its pin stage.

=============================  ===============  ===============
Figure (flow reports)          Run 024          Run 025
=============================  ===============  ===============
global route overflow          0                0
setup after global route       -55.7 ps         -19.4 ps
detailed route                 2 shorts left,   clean after 5
                               2 h 55 min on    passes, 47.7 min
                               5 threads        on 8 threads
first pass                     8,115 in 95 min  7,623 in 16.9 min
setup at 6_final (SS)          -52.5 ps         -33.2 ps
hold at 6_final (SS / FF)      -9.7 / -22.9 ps  -46.4 / -57.7 ps
top registers (SS)             601 to 863 ps    594 to 766 ps
decoder pins apart (SS / FF)   5.0 / 4.1 ps     13.8 / 9.8 ps
partition pins vs target (SS)  +4 to +21 ps     +7 to +29 ps
partition pins vs target (FF)  +42 to +49 ps    +42 to +55 ps
=============================  ===============  ===============

The top now routes on 8 threads beside one partition ECO
(``flow/config/arq_link_route.tcl``). The decoder pins' spread at SS grew
from 5.0 to 13.8 ps with the new placement, against the 10 ps aim: the
H-tree's legs are of equal length on M7 (130.8 to 132.0 um a pair, 65.1 and
65.3 um to the pairs' middles, 3.1 to 3.3 um to each pin, read from the
6_final database), and the upper pair reads about 10 ps later than the lower
one; the cause was not found in this run.

2. Transmit partition: ECO settings by level and a second ECO
================================================================================

Run 024's ECO left the transmit partition at -38.2 ps of setup, -2.7 ps of
hold at FF, 28 clock pins over 60 ps at TT and one pin at 0.3204 ns of
slew. Its clock tree and placement were kept, since the top is built on the
partition's clock-stage views and a new tree would have meant a new top.
What was read before the changes:

- Clock slew. After one round of splits, BUFx8 leaves of 9 to 10 sinks still
  read up to 114.2 ps at SS (``clkbuf_leaf_63_clk_regs``: 54.7 um of wire,
  25.7 um of it on M3, for sinks 40 um apart), and parents that had gained
  the split buffers as loads read 72 ps (``clkbuf_5_1_0_clk_regs``, 22
  loads), which came back at their leaves' inputs (54.6 ps at
  ``clkbuf_split_10``). Own script on the 7_eco database of run 024.
- Setup. The ECO's repair ended with +0.108 ps in its own view, and the
  routed result read -38.2 ps on the same cells of the same path
  (``symbols_q[26]`` to ``remainder[110]``): the repair times a net whose
  cell it has swapped without wire, as no estimate is loaded beside the
  extracted parasitics, and all 72 of its threshold voltage swaps had their
  nets rerouted and their cells moved by legalization. A trial on the split
  database that read the extracted parasitics again after the setup repair
  found -9.8 ps hidden in that view, and one more repair closed it.
  (``estimate_parasitics -global_routing`` with the extracted parasitics read
  over it stopped the repair with ``EST-0104 inconsistent parasitics
  state``.)

Changes (``flow/7_eco.tcl``, ``flow/config/tx_engine_eco.tcl``; the decoder
has no settings file, and its commands are those of run 024):

- a level's ECO settings file: rounds of clock splits, each routed and
  extracted; threshold voltage swaps keep their place and wires (the kit's
  L, R and SL variants of a cell differ only in their implant layer, checked
  on XNOR2x2 in the kit's LEF); a slew margin for ``repair_design``; a hold
  margin; the setup repair run again on the re-read extracted parasitics;
- the transmit partition takes two rounds of splits, VT swaps kept, a 5%
  slew margin and an 8 ps hold margin;
- a second ECO stage, ``8_eco``, on 7_eco's routed and extracted result,
  now the partition's final stage, with one more round of splits; its
  parasitics refresh reads only the nets the repair left alone
  (``scripts/spef_keep.py``), since 7_eco's full refresh gave a launch
  flop's output net, which the repair had split, its old three loads' wire
  back and hid a -5.0 ps hold miss at FF (``ring_data[31]`` into an SRAM
  write data pin; its output read 42.6 ps in the repair's view and 30.8 ps
  after the route).

=================================  ============  ============  ============
Figure                             Run 024       7_eco         8_eco
                                   (7_eco)       (run 025)     (run 025)
=================================  ============  ============  ============
clock nets split                   41            41 + 26       17
hold buffers added                 952           1,956         404
nets rerouted                      2,041         3,734         784
stage time                         121 min       85 min        53 min
setup, flow report (SS)            -38.2 ps      -5.1 ps       -3.0 ps
hold, flow report (FF)             -2.7 ps       -5.0 ps       -1.0 ps
clock spread, all registers (SS)   98.2 ps       112.7 ps      112.7 ps
=================================  ============  ============  ============

Sign-off (``signoff run signoff/tx_engine.toml --record``, run 025, on
8_eco): ``SIGNOFF OPEN tx_engine (not signed off): 27 passed; open: slack``.

=================================  ===================  ===================
Check                              Run 024              Run 025
=================================  ===================  ===================
setup at SS                        -38.2 ps, 5          -3.0 ps, 2
                                   endpoints            endpoints
lane outputs against budget        +1.0 ps              -15.6 ps on 13 of
                                                        173 ports
hold at FF (both modes)            -2.7 ps, 4           -1.0 ps, 1
                                   endpoints            endpoint
clock slew at TT                   98.4 ps, 28 pins     55.1 ps, none over
electrical                         1 pin at 0.3204 ns   none over (0.303 ns)
static IR drop VDD / VSS           0.62 / 0.57%         0.607 / 0.573%
power at TT (workload)             115.1 mW             115.6 mW
=================================  ===================  ===================

The lane outputs lost 16.6 ps: ``lane_word[12]`` of lane 2 is launched from
``clkbuf_leaf_29_clk_regs`` under ``clkbuf_split2_1``, a round-2 split of a
level-3 net whose new buffer stands at the middle of its loads, away from
its driver, and takes 53.9 ps against 29.8 ps for its sibling; the launch
clock is later by about that much. Splits of nets above the leaves move
insertion delay, which the ECO does not balance again.

Own checks on the 8_eco database: ``PASS check_floorplan tx_engine: 0
failed``; ``PASS check_slvt: SLVT 4.01% of cells, limit 28.0%``;
``PASS scan shift tx_engine`` (``make check-scan-tx_engine
CHECKS_STAGE=8_eco``).

3. Decoder
================================================================================

The decoder's databases and its sign-off of run 024 (``SIGNOFF PASS``, 28
checks) stand. ``flow/7_eco.tcl`` changed in this run; with no
``flow/config/lane_decoder_eco.tcl`` its settings keep run 024's values
(one round of splits, no VT rule, no slew margin, the closure file's hold
margin, no refresh), so the decoder's commands are the same by the script's
reading. A run of the changed script on a copy of the decoder's 6_final
database, to compare the databases byte for byte, was started and stopped
after 7 minutes for memory; it was not run again. The build's make targets
were given ``-o build/lane_decoder/.7_eco.sha`` so that the decoder's ECO
was not rerun.

4. Top ECO
================================================================================

The top's ECO ran on the partitions' hand-off views (decoder 7_eco of run
024, transmit 8_eco of run 025) with its own settings file
(``flow/config/arq_link_eco.tcl``: VT swaps keep place and wires, 5% slew
margin, 8 ps hold margin, one refresh of the parasitics of the nets the
repair left alone). It took 88 minutes (5,277 s) on 8 threads.

- 11 clock nets split; their route ended clean in 5 passes (590, 442, 433,
  6, 0 violations).
- Setup repair: the refresh read -13.1 ps where the repair's view had
  ended, and the second repair stopped at -18.2 ps on ``egr_tready`` into
  ``u_control.g_lane[2].u_lane.read_pointer[1]`` (``RSZ-0062``).
- Hold repair: 1,328 endpoints at the start (-57.9 ps); 1,301 buffers, and
  -55.2 ps left on ``u_dec1/rx_erase[3]`` (``RSZ-0064``). The receive nets
  are marked not to be touched since section 1, so no hold buffer can go
  on them.
- 2,590 nets rerouted; the route ended clean in 6 passes (5,305, 212, 73,
  1, 1, 0).

=================================  ===============  ===============
Figure (flow reports)              6_final          7_eco
=================================  ===============  ===============
setup (SS)                         -33.2 ps         -36.8 ps
TNS                                -80.1 ps         -159.2 ps
hold (SS / FF)                     -46.4 / -57.7    -46.5 / -53.5
top registers (SS)                 594 to 766 ps    569 to 771 ps
decoder pins apart (SS / FF)       13.8 / 9.8 ps    9.6 / 6.9 ps
partition pins vs target (SS)      +7 to +29 ps     +1 to +21 ps
partition pins vs target (FF)      +42 to +55 ps    +45 to +52 ps
=================================  ===============  ===============

Sign-off's timing on the top's 7_eco layout (``signoff run
signoff/arq_link.toml --only slack,clocks,electrical``, run 025):

- setup -53.5 ps at SS, ``egr_tready`` to ``g_lane[2]``'s read pointer, 40
  of 11,793 endpoints; the capture register is clocked about 100 ps before
  the registers' mean, to which the input budget refers;
- hold -44.2 ps at FF (-31.5 ps at SS) on the receive ports into the
  decoders, 148 endpoints: the decoder's view asks 150.7 ps of hold at its
  pin, and the port's minimum input delay is 0;
- the lane outputs meet their output budget (run 022: -86.2 ps);
- electrical: 148 receive ports meet logic with no buffer between
  (``port_buffers``), and one pin over the slew limit (``wire2176/A`` at
  0.3431 ns at SS).

So the change of section 1 removed the shorts and cost the receive ports
their top buffer, which the sign-off requires, and their hold repair. The
top needs room for those buffers beside the pins: rows between the core's
west edge and the decoder column (the spine is 128.9 um wide and the die
area goal leaves about 1.9 um of width), so that each receive port's buffer
and hold buffers sit at its decoder pin. That needs a new top floorplan and
was not run.

The top's full sign-off run (``signoff run signoff/arq_link.toml
--record``, 18:53 to 20:00) ends ``SIGNOFF OPEN arq_link (not signed off):
25 passed; open: slack, clocks, electrical, levels``. Routing, drc and lvs
pass, drc and lvs on the top's GDS merged with the decoder's 7_eco and the
transmit partition's 8_eco GDS (run 022 had found 3 shorts at ``u_tx``'s
pins and the partitions not drawn as in their library); ir passes at 1.49%
VDD and 1.61% VSS against 2% (run 022: 2.42% VSS); gatesim passes. The
top's rows of drc, lvs, ir and gatesim are gone from ``signoff/pending``.
Its ``--only slack,clocks,electrical`` run, and the full run, read: clocks open with the port registers up
to 94.7 ps from their mean at SS (95 of 611 over 50 ps) and one clock pin
at 118.0 ps of slew at TT (``rescan_distance[4]``); slack and electrical as
above. The top's ``--only gatesim,ir`` run on its 6_final layout had
passed both before (IR 1.48% VDD, 1.61% VSS).

5. Runs stopped or lost
================================================================================

- A first top ECO, started at 16:00 on the transmit partition's 7_eco
  views, ended with ``STA-0341 incomplete command at end of file`` after
  its first setup repair: ``flow/7_eco.tcl`` had been edited while it ran,
  and OpenROAD reads a stage script as it goes. Its split route and repair
  figures agree with the second one's (11 clock nets split; the setup
  repair stopped at -19.5 ps on ``egr_tready``).
- The decoder comparison run of section 3 (stopped for memory).

6. Continuous integration
================================================================================

``.ci/run`` on a clean clone of 8ca8f46 with an empty HOME: ``ci: every
step passed``, 1,976 s, run at low priority beside the top's ECO and the
transmit partition's sign-off (904 s alone in run 024).

7. Not done in this run
================================================================================

- A new top floorplan with rows west of the decoder column for the receive
  ports' buffers and hold buffers (section 4).
- Flat timing across the levels on the run 025 layouts, and the one
  rebudget of the port budgets; run 022's flat figures stand in the README.
- A clock tree of the transmit partition built to a slew target on its real
  leaf wires, and a balance of the insertion delay that splits above the
  leaves move.
- The comparison run of the decoder's ECO under the changed script.
