================================================================================
003 lane_decoder: flow gates, views and CI time
================================================================================

The lane decoder of commit 08f7e95 was run again with the exceptions of run
001, then once more with the gates that CI relies on. The run also wrote the
abstract and the slow and fast timing views that the top reads.

1. Gates
================================================================================

The flow now stops where CI must fail. The gates are listed in this table.

==============================  =============  ==================================
Fault                           Stage          Gate
==============================  =============  ==================================
macro outside the core or       2_2_macros     overlap and core test of every
overlapping another                            macro after placement
unconnected supply              2_4_pdn        ``check_power_grid`` on VDD and
                                               VSS, and every supply pin on a net
constraint that matches         every stage    the stage fails on an STA warning
nothing                         with the SDC   that an object was not found
unconstrained endpoint          3_1_gplace     ``check_setup -verbose
                                               -unconstrained_endpoints`` empty
==============================  =============  ==================================

Global placement gave a database identical to the run before, so the content
hash stopped the flow there and the later stages were not run again.

2. Time through global placement
================================================================================

The stage times with 8 threads are listed in this table. Library loading is
about 30 s of each timed stage.

=================  ==========
Stage              Seconds
=================  ==========
1_synth            152
2_1_floorplan      32
2_2_macros         3
2_3_pins           2
2_4_pdn            59
3_1_gplace         83
total              331
=================  ==========

The power grid check takes 56 s of 2_4_pdn. Repair and detailed placement
add 72 s and 48 s, and the two views 56 s.

3. Results
================================================================================

The synthesized and placed figures are listed in this table, against run 001
on commit eacf900.

==========================  ==============  ==============
Figure                      eacf900         08f7e95
==========================  ==============  ==============
cells, without macros       53,565          54,241
flops                       6,534           6,588
die (um)                    166.806 x       166.806 x
                            125.820         126.900
WNS (ps)                    -628.0          -723.8
TNS (ns)                    -170.9          -217.0
hold, fast (ps)             -6.9            -5.6
utilization                 57.19%          57.19%
SLVT share                  8.89%           8.57%
==========================  ==============  ==============

The lockup latch paths are gone. The worst path into each unit is listed in
this table.

========  =====  ====================================================================
Slack     Logic  Startpoint to endpoint
========  =====  ====================================================================
-723.8    8      ``u_commutator.step_cycle[0]`` to ``u_bank3.u_macro/addr_in[1]``
-696.9    9      ``u_commutator.step_cycle[0]`` to ``u_bank2.u_macro/wd_in[6]``
-453.9    10     ``u_commutator.step_cycle[0]`` to ``u_deinterleaver.request_address_b[2]``
-226.7    16     ``u_output_stage.word_valid`` to ``u_output_stage.u_crc.state[17]``
-208.4    4      ``u_commutator.step_round[0]`` to ``u_flag_deinterleaver.g_quad[8].written[7]``
-152.7    16     ``u_frame_lock.event_codeword`` to ``u_registers.count[1][63]``
========  =====  ====================================================================

The flops lie in ``u_deinterleaver`` (2,420), ``u_core`` (2,237) and
``u_flag_deinterleaver`` (1,088). The commutator paths reach all four banks
with fanouts of 10 and more on x1 cells, so a register between the
commutator state and the bank address and write data is needed.

4. Not checked
================================================================================

The views are written from the placed database with ideal clocks, so they
carry no clock tree latency.
