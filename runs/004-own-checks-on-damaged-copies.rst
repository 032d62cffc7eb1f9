================================================================================
004 Own checks on damaged copies
================================================================================

The floorplan and scan check (``scripts/check_floorplan.py``) and the SLVT
check (``scripts/check_slvt.py``) passed on the placed lane decoder of commit
08f7e95. Each was then run on damaged copies of that database, made in a
scratch area and not kept, to see it fail.

1. Damage and verdicts
================================================================================

The damaged copies and the check lines they drew are listed in this table.
Every run ended with exit code 1.

=====================================  ==========================================================
Damage                                 Check lines
=====================================  ==========================================================
``u_bank0`` turned MY, pins east       ``FAIL u_bank0.u_macro is R0, pins facing west to its
                                       logic (MY)`` and ``halo holds no cell (1137 found)``
``rx_data[0]`` moved to the east edge  ``FAIL every pin on its side (rx_data[0] on east)``
SI of the 100th flop cut               ``FAIL chain 7 ends in a lockup latch at scan_out[7]
                                       (153 flops)``, ``every scan flop is on a chain (5917 of
                                       6588)``, ``chains balanced (153 to 824)``
``rx_data[1]`` moved to M7             ``FAIL no signal pin above M6 (rx_data[1])``
synthesized area raised by 10%         ``FAIL starting utilization 59.17% within 1.0 of 54.0%``
every RVT cell swapped to SLVT         ``FAIL check_slvt: SLVT 86.09% of cells, limit 28.0%``
=====================================  ==========================================================

A placement of the trial top of run 006 passed the floorplan check and was
damaged in the same way. Its verdicts are listed in this table, again with
exit code 1.

=====================================  ==========================================================
Damage                                 Check lines
=====================================  ==========================================================
die 30 um taller                       ``FAIL outline height/width 1.4796 in 1.386..1.414``
``u_dec1`` moved 5 um south            ``FAIL channel above u_dec1 is 16.88 um``
``u_dec2`` turned MX                   ``FAIL u_dec2 is R0 (MX)``
``egr_tdata[0]`` moved above the band  ``FAIL host pins on the south part of the east edge (1
                                       above the band)``
=====================================  ==========================================================

The check of run 002 on the first transmit placement also failed on real faults
(a macro 30 nm beyond the core and a pin 6 nm beyond its region), which were
fixed in the flow.

2. Not checked
================================================================================

The top-level items were damaged on the trial top only. Supply layers and the
top's chains were not damaged.
