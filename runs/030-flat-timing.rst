================================================================================
030 Flat timing: the top's own inputs timed from the flat reference
================================================================================

This run started from run 029's build folder. The partitions were not
touched: the decoder stands at run 024's ``7_eco`` and the transmit
partition at run 026's ``9_eco``. Run 029 left flat timing at -22.8 ps of
setup at SS in func mode on 18 endpoints, all of them paths from the top
inputs ``egr_tready`` and ``req_ready`` into the top's own registers and
clock gates. Figures come from the stage log
``build/arq_link/logs/11_eco.log``, from the sign-off runs named below, from
``make check-flat-timing budget-table`` on those runs, and from own probe
sessions in OpenSTA run outside the repository on run 029's sign-off
netlists and parasitics (quoted where a figure comes from them).

1. Causes
================================================================================

The top's port budgets count from the register nearest the mean clock
arrival of its own registers (684.3 ps at SS in run 029), flat timing from
the mean over every register, the partitions' included (712.4 ps). On a
path from a top input into a top register the two differ by that 28.1 ps
and by nothing else, so each of the 18 endpoints read 28.1 ps more on the
top's timing than flat (+5.3 ps against -22.8 ps on the worst).

The probe read the failing paths:

- ``req_ready`` into ``u_request_control.output_record`` (10 endpoints, up
  to -12.8 ps): RVT logic (AO22x1, AO21x1, AO32x1, OA21x2, AND2x2, AND5x1),
  a BUFx6f in LVT and LVT capture flops behind six RVT hold buffers.
- ``egr_tready`` into the read pointers of lanes 0, 2 and 3, the enables
  of the egress clock gates ``u_output_gate`` and ``u_selected_gate``, and
  ``u_ingress.ing_tready`` (8 endpoints, up to -22.8 ps). These paths were
  SLVT but for a BUFx2 in LVT, an AND5x1 in RVT and their LVT capture
  cells. 162 ps of each is the
  input buffer and four BUFx12f repeaters that carry ``egr_tready`` about
  340 um from its pin at (379.5, 53.2) um to the logic at (217, 230) um;
  their wires already lie on M6 and M7 (own odb read). The capture cells
  are clocked early: the three worst read pointers sit alone on a leaf
  (``clkbuf_leaf_115_clk_regs``) at 574.6 ps, below a chain of five BUFx4
  that feeds only that leaf, and the two gates at 469.0 and 492.1 ps, each
  below a chain of seven or eight BUFx4 that feeds only it.

What the probe read for each remedy, flat at SS and FF on run 029:

================================================  ======================  ======================
Remedy                                            Setup, SS               Hold, FF
================================================  ======================  ======================
Data cells of the failing paths to SLVT           every ``req_ready``     ``ing_tready`` flop
                                                  endpoint passes;        as SLVT: 2.8 ps on
                                                  worst -15.1 ps          ``config_hold``
One buffer of a dedicated chain one step slower   about +7 ps at its      -2.2 to -2.4 ps on
(LVT to RVT)                                      capture cells           the registers behind
================================================  ======================  ======================

Slowing the gates' chains costs hold on the registers behind each gate
(``egr_tdata`` behind the output gate, ``selected_data`` behind the selected
gate, 10.1 and 10.2 ps at FF before), and the read pointer chain costs setup
on the paths those registers launch (27.4 ps at SS on ``read_pointer[1]``
of lane 3 before).

2. Fix (flow/11_skew.tcl, flow/config/arq_link_skew.tcl)
================================================================================

The stage ``11_eco`` works on the routed ``10_eco`` and makes threshold
voltage swaps only, so every place and wire stays and the SPEF is carried
over (the copied ``11_eco.spef`` equals ``10_eco.spef`` byte for byte). It
asks the paths from the listed inputs for the offset between the two
references and a margin of 3 ps of setup on the top's own timing:

1. every data cell of such a path, and its capture flop or gate, that is
   not SLVT becomes SLVT, unless the swap takes the cell's own hold at FF
   under 3 ps; hold buffers stay;
2. where a path still misses, the clock buffers that serve only its capture
   cell become one step slower, from the leaf up, one at a time, while the
   level's worst setup and hold stay at or above the lower of their values
   before the step and 3 ps. The endpoints are taken again while a pass
   makes a swap, since a gate's registers feed the other gate's.

The offset was measured three times, each on the stage's netlist with run
029's parasitics (own flat runs of ``scripts/flat_timing.tcl``):

=====================  ===================================  ========================
Offset asked           Flat setup at SS, func               Worst flat endpoint
=====================  ===================================  ========================
28.1 ps (run 029)      -1.8 ps                              ``u_config.state[0]``
30.6 ps                +0.6 ps                              ``u_config.state[0]``
33.6 ps (final)        +1.3 ps                              ``u_selected_gate`` enable
=====================  ===================================  ========================

Moving the gates' registers moved both references: the flat mean to
714.9 ps, and the top's own reference about 2.4 ps earlier. With 33.6 ps
asked, the stage swapped 49 data cells to SLVT and kept one
(``ing_tready``, 2.8 ps of hold as SLVT), and made seven clock buffers RVT:
``clkbuf_leaf_115_clk_regs`` and the two BUFx4 above it, two of the output
gate's chain and two of the selected gate's. Two endpoints stayed under the
stage's target: the selected gate's enable (34.8 ps; a third step took hold
to 2.7 ps) and ``read_pointer[2]`` of lane 2 (35.6 ps; its leaf serves 20
registers, and one step took setup to -8.4 ps). The stage's session, with
both corners loaded, read the top at +3.4 ps of setup and +5.1 ps of hold
after the swaps, as before them (+5.6 ps of hold before).

This is the third try to close these paths, after the two clock shifts of
run 029 (a BUFx4 ahead of both trees, and threshold voltage swaps of the
trees' upper levels), which moved every top register and left the top's
own setup at -3.9 and -2.3 ps. This one moves only the capture cells of
the failing paths.

3. Results
================================================================================

The top was signed off on ``11_eco`` (``signoff run signoff/arq_link.toml
-j 8`` on commit 2d99e7f, ``runs/excerpts/030-arq_link-11_eco-signoff.txt``)
and flat timing was run on that sign-off and the partitions' of runs 024 and
026 (``runs/excerpts/030-flat-timing.txt``, ``runs/030-budget-table.rst``).
The release run, ``--release`` on the same commit, ended ``SIGNOFF PASS``
with 30 checks passed (``runs/excerpts/030-arq_link-release.txt``).

=============================================  ============  ============
Figure                                         Run 029       Run 030
=============================================  ============  ============
Top sign-off                                   PASS, 30      PASS, 30
Top release run                                PASS, 30      PASS, 30
Top setup at SS (sign-off)                     +3.4 ps       +3.4 ps
Top hold at FF (sign-off)                      +4.7 ps       +4.3 ps
Top power (sign-off)                           315.38 mW     315.38 mW
Top IR drop, VSS (sign-off)                    1.56%         1.56%
Worst register clock slew at TT (sign-off)     52.5 ps       52.5 ps
SLVT share at the top (own check)              4.18%         4.31%
Scan shift through every chain (own check)     0 mismatches  0 mismatches
Flat setup, func, SS                           -22.8 ps      +1.3 ps
Flat failing endpoints, func, SS               18            0
Flat receive inputs, setup at SS (worst)       +7.3 ps       +5.1 ps
Flat hold, every mode and corner               +1.2 ps       +1.2 ps
=============================================  ============  ============

The receive inputs lost 2.2 ps flat since the flat reference moved later
with the gates' registers (712.4 to 714.6 ps at SS on the ``egr_tready``
paths); the other rows of the budget table are within 3.2 ps of run 029's.
Every flat session passes setup and hold, in both modes at SS and FF, the
partitions alone included; the worst margins are thin: +1.3 ps of setup on
the selected gate's enable and +1.2 ps of hold from
``u_control.u_config.cfg_valid[3]`` into ``u_dec3``, the same figure as
in runs 028 and 029.

::

   flat timing arq_link func slow: setup 1.3 ps, hold 9.5 ps
   flat timing arq_link func fast: setup 148.1 ps, hold 1.2 ps
   PASS flat timing
   SIGNOFF PASS arq_link: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4. Not checked
================================================================================

- The partitions were not run again. Their run 028 release runs stand.
- The offset in ``flow/config/arq_link_skew.tcl`` is a measured figure
  typed in; the stage does not run flat timing itself.
- The probes and the three offset runs used OpenSTA sessions outside the
  repository; only the final stage, its sign-off and the flat timing of
  section 3 ran from the repository.
