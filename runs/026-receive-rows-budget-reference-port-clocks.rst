================================================================================
026 Receive rows, the budgets' reference pin, port register clocks
================================================================================

This run started from run 025's build folder, which the machine kept. The
figures come from the stage logs and reports under ``build/<level>/``, from
the sign-off runs named below, and from own analysis scripts run on copies
of the databases (their output is quoted where a figure comes from them).

1. Transmit views timed on placement estimates
================================================================================

``flow/6_2_views.tcl`` read a stage's SPEF only for ``6_final`` and
``7_eco``. Since run 025 the transmit partition's final stage is ``8_eco``,
so its hand-off views, which the top's ECO and sign-off read, were written
on placement estimates of its wires. Every stage from ``6_final`` on now
reads its SPEF, and a routed stage without one stops the view stage. The
views written again from the same ``8_eco`` database moved by tens of ps:

==========================================  ==========  ==========
Arc at SS (transmit view, ps)               estimates   extracted
==========================================  ==========  ==========
``tx0_data[0]`` clock to output             432.7       405.9
``tx2_data[12]`` clock to output            455.8       453.5
``seg_valid`` setup                         195.6       204.0
``scan_in[2]`` setup                        204.7       205.7
==========================================  ==========  ==========

2. The port budgets' reference pin
================================================================================

The SDC counts each port budget from the register clock pin nearest the
registers' mean clock arrival, which ``at_mean_arrival`` picks when the SDC
is read. Every stage read the SDC with its database, ahead of any
parasitics, so from the clock tree on the pin was picked on timing without
wires, and the wires then put it away from the mean. Sign-off picks it on
its extracted parasitics. Read again once the parasitics were in:

===================================================  ==========  ==========
Worst slack in the stage's own view (ps)             SDC read    read again
                                                     at load     on wires
===================================================  ==========  ==========
transmit ``8_eco`` (run 025), ``tx2_data[12]``       -13.6       -15.9
top ``7_eco`` (run 025), ``egr_tready``              -36.8       -53.7
top ``5_1_grt`` (run 026, first build)               -110.1      -22.6 (1)
top ``7_eco`` start (run 026)                        -72.5       -30.6
===================================================  ==========  ==========

(1) the rebuilt ``5_1_grt``, with its repair on the re-read budgets.

Sign-off read -15.6 and -53.5 ps on the first two. In the top's first
global route of this run the budget of ``egr_tready`` counted from a pin at
769.2 ps while its capture register lay at 589.3 ps, and the stage's setup
repair strung ten ``rebuffer`` cells on that path. From the clock tree on,
each stage now reads the SDC again after it estimates or reads its
parasitics (``flow/budgets.tcl``, called from ``4_1_cts``, ``4_2_repair``,
``5_1_grt``, ``6_1_final`` and the ECO after each clock change). The top was
built again from its tree stage.

The partitions' databases were built before this change; their results
stand as signed off, and a rebuild from the committed scripts would differ
from them.

3. Top floorplan: receive rows
================================================================================

Run 025 kept the 148 receive nets as bare port-to-pin wires, which removed
the two shorts at ``u_dec2`` but left the ports without a top buffer
(sign-off's ``port_buffers``) and without hold repair (-44.2 ps at FF). The
decoder column now stands 5.184 um east of the core's west edge
(``RX_GAP`` in ``scripts/outline.py``: three times 1.728 um, a whole number
of the site and of every vertical layer's pitch), and the spine gives up the
same width (128.898 to 123.714 um), so the die (379.566 x 531.360 um) and
``u_tx`` keep their places. The decoders' 2.16 um halo leaves 3.0 um of
rows over the core's height. The receive nets are buffered again.

A make fault showed up on the way: the macro and pin stages did not depend
on the outline, and the floorplan stage's database came out the same, so
the first build kept the decoders at their old places. Both stages now
depend on ``outline.tcl``.

The floorplan check gained two items (decoders at the gap; each receive
port drives one top cell, lying in the receive rows). On run 025's top
``7_eco`` it fails five items (four decoders at 0.000 um, 148 ports with no
top cell); on run 026's ``5_1_grt`` and ``6_final`` it passes.

4. Port registers' clocks after the route
================================================================================

(to be completed)
