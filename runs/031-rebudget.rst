================================================================================
031 The one rebudget of the partition port budgets
================================================================================

This run rebudgets the partitions' functional port budgets once from flat
timing, on the layouts of release 1.2: the decoder's ``7_eco`` of run 024,
the transmit partition's ``9_eco`` of run 026 and the top's ``11_eco`` of run
030. No layout was changed. Figures come from the files and runs named in
each section.

1. Cause
================================================================================

Until this run the partition budgets were the first ones of the
specification (section 7.1): one ``-max`` outside delay a port group and a
``-min`` of 0 ps, unchanged since commit 334026c. Flat timing of run 030 showed
that they did not describe the partitions' real surroundings. Three
examples from ``runs/030-budget-table.rst``:

- the decoder's receive inputs had 7.6 ps of setup alone, but 5.1 ps flat
  in ``u_dec0``, so a decoder that used its own slack would break the flat
  path;
- the decoder's ``cfg_rdata`` outputs had 229.8 ps alone and 7.2 ps flat in
  ``u_dec0``, where the top's register read path is long;
- the decoder's ``seg_*`` and ``vrd_*`` outputs had 47.2 and 52.2 ps of
  hold alone and 2.8 ps flat in ``u_dec1``.

2. Rule
================================================================================

scripts/rebudget.py reads the budget table (each port group of each
partition: its budget, the partition's slack alone, and the flat slack in
every placement) and writes one set of budgets a partition. A budget is the
delay outside the partition, counted from the registers' mean clock arrival;
moving it shifts the partition's slack alone on every path of that group by
the same amount and leaves the flat path as it is. Each group is given the
budget that leaves the partition half of the group's worst flat slack over
all its placements (``u_dec0`` to ``u_dec3`` for the decoder), rounded down
to 0.1 ps, and the top the rest:

- setup: max' = max + alone setup - share(worst flat setup)
- hold: min' = min + share(worst flat hold) - alone hold

A group without a flat path (``scan_en``) keeps its budget. Shift mode
keeps 2 ns outside in its 10 ns cycle. The script writes
``constraints/PARTITION_budgets.tcl``, which each partition's SDC sources,
and ``signoff/PARTITION-budgets.toml``, which each partition's sign-off
configuration includes, so that the SDC and the sign-off budgets are the
same numbers. ``tests/test_rebudget.py`` runs the script on a small table
of ``tests/cases/rebudget``, on two bad tables (it fails on both) and on the
committed source table, whose output must equal the committed files.

3. Reference of the partitions' slack alone
================================================================================

The first table, from the flat timing of run 030, gave the decoder's
``cfg_*`` inputs 13.3 ps of hold alone; the quick sign-off run of the
rebudgeted set (``--only sdc,slack,...``) read -0.1 ps on
``cfg_address[0]``, where the rule had left 0.6 ps. The path was the same
in both; the reference pin's clock arrival differed by 0.7 ps (186.5 ps in
sign-off, 187.2 ps in the flat session). The SDC library's mean clock
arrival leaves the SRAM macros out only when it can read the database's
masters, which the flat session, reading the netlist alone in ``sta``, did
not have. The partitions' sessions of scripts/flat_timing.tcl now read
sign-off's database in ``openroad`` (``mk/checks.mk``), and then read
-0.1 ps on that path as sign-off did. The flat columns (the top and the
partition copies in it) are unchanged: the top's SDC is not changed here.
The rebudget was made again from that table,
``runs/031-budget-table-before.csv`` (written by scripts/budget_table.py by
``make check-flat-timing budget-table FLAT_SIGNOFF=build/signoff
CHECKS_OUT=build/checks031pre`` with the budgets before this run).

4. Budgets before and after
================================================================================

The table as scripts/rebudget.py printed it. Max and Min are the budgets
before (ps outside); Alone and Flat are the slack of run 030's layouts with
those budgets (setup at SS, hold at FF, func mode, Flat the worst
placement); New max and New min are the rebudgeted set; the last two
columns are the partition's slack alone that the rule leaves.

lane_decoder: budgets (ps outside, max and min) and slack (ps), func mode, setup at the slow corner, hold at the fast corner.

=========  =========  ===  ===  ===========  ==========  ==========  =========  =======  =======  ===============  ==============
Ports      Direction  Max  Min  Alone setup  Alone hold  Flat setup  Flat hold  New max  New min  Alone setup new  Alone hold new
=========  =========  ===  ===  ===========  ==========  ==========  =========  =======  =======  ===============  ==============
rx_*       input      750  0    7.6          10.9        5.1         11.3       755.1    -5.3     2.5              5.6
seg_*      output     500  0    233.2        47.9        478.4       2.8        494      -46.5    239.2            1.4
vrd_*      output     500  0    204.4        52.8        422.4       2.8        493.2    -51.4    211.2            1.4
cfg_*      input      500  0    240.9        12.6        282.5       1.2        599.7    -12      141.2            0.6
cfg_*      output     500  0    229.8        55.3        7.2         157.7      726.2    23.5     3.6              78.8
scan_in*   input      750  0    12.1         7.7         159.5       27.2       682.4    5.9      79.7             13.6
scan_out*  output     300  0    63.5         525.8       26.7        470.0      350.2    -290.8   13.3             235.0
scan_en    input      500  0                                                    500      0
rst_n      input      600  0    128.0        25.7        74.0        52.5       691      0.5      37.0             26.2
=========  =========  ===  ===  ===========  ==========  ==========  =========  =======  =======  ===============  ==============

tx_engine: budgets (ps outside, max and min) and slack (ps), func mode, setup at the slow corner, hold at the fast corner.

=========  =========  ===  ===  ===========  ==========  ==========  =========  =======  =======  ===============  ==============
Ports      Direction  Max  Min  Alone setup  Alone hold  Flat setup  Flat hold  New max  New min  Alone setup new  Alone hold new
=========  =========  ===  ===  ===========  ==========  ==========  =========  =======  =======  ===============  ==============
seg_*      input      500  0    28.1         11.4        232.0       15.6       412.1    -3.6     116.0            7.8
seg_*      output     500  0    272.8        76.8        403.6       139.3      571      -7.2     201.8            69.6
cfg_*      input      500  0    159.3        8.6         380.5       76.4       469.1    29.6     190.2            38.2
cfg_*      output     500  0    171.8        81.0        307.5       162.5      518.1    0.2      153.7            81.2
tx*        output     820  0    3.3          34.7        365.7       77.8       640.5    4.2      182.8            38.9
scan_in*   input      750  0    16.7         12.9        273.6       206.9      629.9    90.5     136.8            103.4
scan_out*  output     300  0    54.4         532.1       126.9       548.3      291      -258     63.4             274.1
scan_en    input      500  0                                                    500      0
rst_n      input      600  0    55.6         52.2        207.6       248.3      551.8    71.9     103.8            124.1
=========  =========  ===  ===  ===========  ==========  ==========  =========  =======  =======  ===============  ==============

5. Sign-off with the rebudgeted set
================================================================================

Each partition's full sign-off run and its release run were made on the
layouts named above with the rebudgeted set (commit 4d6709b, whose flow
changes do not touch these stages):

- ``signoff run signoff/lane_decoder.toml -D stage=7_eco -j 4 --out
  build/signoff/lane_decoder``: ``SIGNOFF PASS lane_decoder: 29 passed``;
  setup +2.5 ps at SS (run 024: +7.6 ps), hold +0.6 ps at FF (run 024:
  +2.8 ps), 29,150 timed endpoints. The release run (``--release``, its own
  ``--out``) ended the same.
- ``signoff run signoff/tx_engine.toml -D stage=9_eco -j 4 --out
  build/signoff/tx_engine``: ``SIGNOFF PASS tx_engine: 29 passed``; setup
  +3.7 ps at SS (run 026: +3.3 ps), hold +3.2 ps at FF (unchanged), 46,762
  timed endpoints. The release run ended the same.

The decoder's margins shrank by the design of the rule: its receive inputs
now keep 2.5 ps of setup alone (the half of 5.1 ps flat) and its ``cfg_*``
inputs 0.6 ps of hold alone (the half of 1.2 ps flat). The status lines are
in ``runs/excerpts/031-*-signoff.txt`` and ``runs/excerpts/031-*-release.txt``.

6. Flat timing after
================================================================================

``make check-flat-timing budget-table FLAT_SIGNOFF=build/signoff
CHECKS_OUT=build/checks031`` on the sign-off folders of this run (top: run
030's) ended ``PASS flat timing`` (``runs/excerpts/031-flat-timing.txt``).
The flat sessions of the top are the same as in run 030 (func setup +1.3 ps
at SS, hold +1.2 ps at FF), since neither the top's SDC nor any layout
changed. The partitions alone moved to the shares that the rule set, to
the 0.1 ps: decoder func setup at SS +2.5 ps (was +7.6), hold at FF
+0.6 ps (was +2.8); transmit func setup at SS +3.7 ps (unchanged: its worst
path is internal), hold at FF +3.2 ps. Every port group's column alone in
``runs/031-budget-table.rst`` equals the "Alone ... new" column of section
4, and the instance columns equal those before.

7. What this run did not do
================================================================================

No partition or top layout was rebuilt for the new budgets: the layouts of
runs 024, 026 and 030 meet them. The partitions' hand-off views written
from the rebudgeted SDC are byte for byte those of runs 024 and 026 (the
timing models do not read port delays), so the top's views and its
sign-off inputs are unchanged: each of the 74 inputs that run 030's top
sign-off report (build/signoff/arq_link/report.json) lists has the same
SHA-256 in the tree of this run.
