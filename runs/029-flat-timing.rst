================================================================================
029 Flat timing: receive input trim at the top
================================================================================

This run started from run 028's build folder. The partitions were not
touched: the decoder stands at run 024's ``7_eco`` and the transmit
partition at run 026's ``9_eco``. Run 028 left flat timing at -27.9 ps of
setup at SS in func mode on 98 endpoints. Figures come from the stage logs
under ``build/arq_link/logs/``, from the sign-off runs named below, from
``make check-flat-timing budget-table`` on those runs, and from own probe
scripts run outside the repository on copies of the sessions (quoted where
a figure comes from them).

1. Causes
================================================================================

A probe read every receive pin of the four decoders flat (setup at SS, hold
at FF) and again on the top's sign-off netlist with the decoder views and
the sign-off SDC as written by run 028's sign-off. The top's own session
reproduced sign-off's worst slacks (+3.4 ps setup, +6.7 ps hold).

=========================  =================  =================
Receive pins (148)         Flat               Top on the views
=========================  =================  =================
Worst setup at SS          -27.9 ps           +20.6 ps
Hold at FF on the 68 pins  15.5 to 27.6 ps    8.0 to 19.9 ps
that miss setup flat
Flat less top, setup       -51.3 to -44.0 ps
Flat less top, hold        +5.8 to +9.0 ps
=========================  =================  =================

So the flat paths arrive later at SS than the top reads them, by more than
the window that hold leaves. About 28 ps of it is the budgets' reference.
The SDC counts the port delays from the register nearest the mean clock
arrival, and the top alone sees only its own registers
(``u_control.u_ingress.skid_data[43]`` at 684.3 ps at SS), while flat the
mean takes in the partitions' registers (712.4 ps). The rest is the
decoder's slow view. Every failing receive path carried three hold buffers
at the top (BUFx2, RVT) and three in the decoder. On flat paths, a BUFx2
swapped from RVT to SLVT gained 11.7 to 12.9 ps at SS for 3.1 to 3.4 ps of
hold at FF, to LVT 7.6 to 8.3 ps for 2.0 to 2.1 ps, and its removal about
30 ps for 12 to 13.5 ps (probe with ``replace_cell`` on
``u_dec2/rx_data[28]``). The swap is the better trade, and it keeps every
place and wire.

Run 028's record said all 98 failing endpoints were receive inputs. That
was wrong. 18 of them were top inputs into the top's own registers
(``egr_tready`` and ``req_ready``, up to -22.8 ps), which the group report
hid behind the receive paths.

2. Fix (flow/10_trim.tcl, flow/input_trim.tcl, flow/config/arq_link_trim.tcl)
================================================================================

The stage ``10_eco`` works on the routed ``9_eco``. For each receive input
whose setup slack on the top's timing is below 58 ps (51.3 ps of flat
difference, 3.2 ps for the session's two corners, and a few ps of margin),
it picks the hold buffers of the port's chain to swap to SLVT or remove,
with the least hold spent, keeping 3 ps of hold. It swapped 214 hold
buffers on 115 receive inputs and removed none, so the stage wrote its
database without a route and kept ``9_eco``'s SPEF (127 s). A second run of
the stage, after ``flow/input_trim.tcl`` was rewritten for steps of any
buffer name, wrote the same netlist, byte for byte.

3. Results
================================================================================

The top was signed off on ``10_eco`` (``signoff run signoff/arq_link.toml``
on the commit before the trim, with the new database) and flat timing was
run on that sign-off and the partitions' of run 024 and 026.

=============================================  ============  ============
Figure                                         Run 028       Run 029
=============================================  ============  ============
Top sign-off                                   PASS, 29      PASS, 30
Top setup at SS (sign-off)                     +3.4 ps       +3.4 ps
Top hold at FF (sign-off)                      +6.7 ps       +4.7 ps
Top power (sign-off)                           315.37 mW     315.38 mW
SLVT share at the top (own check)              3.61%         4.18%
Flat setup, func, SS                           -27.9 ps      -22.8 ps
Flat failing endpoints, func, SS               98            18
Flat receive inputs, setup at SS (worst)       -27.9 ps      +7.3 ps
Flat receive inputs, hold at FF (worst)        14.3 ps       11.5 ps
Flat hold, every mode and corner               +1.2 ps       +1.2 ps
=============================================  ============  ============

The budget table of this run is in ``build/checks029/flat`` (not committed)
and matches ``runs/028-budget-table.rst`` outside the receive rows, which
read +7.3 to +8.5 ps of setup and 11.5 to 12.1 ps of hold per decoder.

::

   flat timing arq_link func slow: setup -22.8 ps, hold 16.4 ps
   flat timing arq_link func fast: setup 148.3 ps, hold 1.2 ps
   SIGNOFF PASS arq_link: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4. What is left, and two tries that did not reach sign-off
================================================================================

Flat timing still misses setup on 18 endpoints, from ``egr_tready`` into
``u_control.g_lane[2..3].u_lane.read_pointer`` and the enables of
``u_control.u_egress.u_output_gate`` and ``u_selected_gate``, and from
``req_ready`` into ``u_control.u_request_control.output_record``. These
paths end at the top's own registers, so flat and the top differ on them
only by the reference, 26 to 28 ps, against +3.4 ps on the top's timing.
The cure is to clock the top's own registers at the mean over every
register. A probe with 30 ps at SS and 18 ps at FF assigned to the net
ahead of both top register trees (``clock_top_branch_0``) read flat setup
+1.3 ps, the receive inputs about a fifth of the shift worse, and hold
-14.7 ps flat at FF on decoder outputs into
``u_control.g_lane[1].u_lane``, which the top's timing read 8.9 ps better.
Two scripted tries went no further than their own timing:

- A BUFx4 ahead of both trees, routed and extracted (``11_eco.clock``,
  0 router violations): it slowed the edge into the trees' roots and moved
  them 42.8 and 52.1 ps, and the top's own setup fell to -3.9 ps on
  ``egr_tready`` with hold at -12.8 ps.
- The upper levels of both trees swapped from LVT to RVT until a register
  below read 34 ps: the gate tree moved 40.7 ps at its sample and 51.6 ps on
  the path through ``clkbuf_leaf_17_clk``, the register tree 39.2 ps, and
  the top's own setup fell to -2.3 ps on
  ``u_control.u_registers.rescan_distance`` (launched from the gate tree).
  The incremental global route also stopped with GRT-0703 on every cell
  swapped in its session, so the hold buffers that the shift needs would
  have to be routed in a session of their own.

Neither try was signed off, and their scripts were not kept. The next
try has to hold both trees to within a few ps of each other (one strong
buffer at each tree's root rather than one weak buffer for both), buffer
the decoder outputs into the top's registers to about 12 ps of hold on the
top's timing, and win about a fifth of the shift back on the receive
inputs, which their swaps no longer can. That last part needs removals of
receive hold buffers, and the incremental global route stopped on cells
swapped in its own session, so it is best planned from ``9_eco``: the
removals and new buffers routed first, every swap made after the route.

5. Not checked
================================================================================

- The partitions were not run again. Their run 028 release runs stand.
- The top's sign-off of section 3 ran on the commit before the trim, whose
  testbench lacks run 029's mutant tests; the release run of this commit
  covers them.
- The per-pin probes and the what-if swaps used OpenSTA sessions outside
  the repository.
