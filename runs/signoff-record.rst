Recorded sign-off runs of the partitions
========================================

The lane was judged on the routed database that the flow of commit 41b60c8
built (the lane's finish stage ran before the slow-load split was added to
it, which takes no effect on the lane; the flow of commit faba5f9 rebuilds
the same database and GDS). The policy was judged again on the database that
the flow of commit faba5f9 built, which differs from its first recorded one
in the routed repair stage. Each run is
``signoff run signoff/<level>.toml -j <3 or 4> --record`` and wrote its figures
into runs/signoff.csv. Both end ``SIGNOFF PASS``.

Lane (``build/signoff/lane-base``)::

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   goals        no [[goal]] has a bound
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   PASS  bench        14 of 14 items passed, 290 s
   PASS  clocks       10 of 10 items passed, 489 s
   PASS  constrained  19 of 19 items passed, 489 s
   PASS  corners      11 of 11 items passed, 375 s
   PASS  coverage     3 of 3 items passed, 297 s
   PASS  crossings    2 of 2 items passed, 35 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  drc          3 of 3 items passed, 776 s
   PASS  electrical   13 of 13 items passed, 375 s
   PASS  equiv        6 of 6 items passed, 44 s
   PASS  exceptions   3 of 3 items passed, 489 s
   PASS  gatesim      22 of 22 items passed, 690 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  ir           2 of 2 items passed, 336 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 74 s
   PASS  macros       11 of 11 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 814 s
   PASS  parasitics   3 of 3 items passed, 375 s
   PASS  placement    4 of 4 items passed, 186 s
   PASS  power        3 of 3 items passed, 290 s
   PASS  routing      6 of 6 items passed, 184 s
   PASS  rtl          7 of 7 items passed, 796 s
   PASS  sdc          20 of 20 items passed, 489 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  slack        36 of 36 items passed, 375 s
   PASS  structure    7 of 7 items passed, 17 s
   SIGNOFF PASS lane-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Policy (``build/signoff/policy-base``, commit faba5f9's flow)::

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   goals        no [[goal]] has a bound
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   PASS  bench        14 of 14 items passed, 404 s
   PASS  clocks       10 of 10 items passed, 1029 s
   PASS  constrained  19 of 19 items passed, 1029 s
   PASS  corners      11 of 11 items passed, 416 s
   PASS  coverage     3 of 3 items passed, 567 s
   PASS  crossings    2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1611 s
   PASS  electrical   13 of 13 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  exceptions   3 of 3 items passed, 1029 s
   PASS  gatesim      22 of 22 items passed, 1147 s
   PASS  grid         7 of 7 items passed, 232 s
   PASS  ir           2 of 2 items passed, 829 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  macros       7 of 7 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 1653 s
   PASS  parasitics   3 of 3 items passed, 415 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  power        3 of 3 items passed, 685 s
   PASS  routing      6 of 6 items passed, 735 s
   PASS  rtl          6 of 6 items passed, 320 s
   PASS  sdc          20 of 20 items passed, 1029 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  slack        36 of 36 items passed, 416 s
   PASS  structure    6 of 6 items passed, 29 s
   SIGNOFF PASS policy-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of the two runs:

=========================  ==============  ==============
Figure                     Lane            Policy
=========================  ==============  ==============
Setup slack at SS          +5.3 ps         +14.4 ps
Hold slack at FF           +5.7 ps         +8.0 ps
Cells at synthesis         20,507          36,254
Cell area                  3,353.9 um2     8,111.5 um2
Power (TT, workload)       18.5 mW         60.2 mW
Wire length                105,070 um      463,521 um
Utilization                58.2%           59.8%
Static IR drop             0.273%          0.128%
Clock-pin slew at TT       24.4 ps         30.8 ps
Port register skew (SS)    26.5 ps         26.1 ps
Placed cells               22,960          51,996
=========================  ==============  ==============

Power and IR drop rest on the fakeram views and the macro power of the
specification (2 mW for each lane SRAM, 4 mW for each rule bank), so they are
estimates. Antenna is N/A because ASAP7 has no antenna rules.

Top, first whole run
--------------------

``signoff run signoff/top.toml -j 8`` on the routed top that the flow of
commit 3d7fdd0 built, with the pending list of that commit, which still held
a row for every check of the top. A check marked FAIL below found nothing
but such a row ("nothing fails under the pending row"), except where the
pending list now names a miss::

   FAIL  antenna      0 of 1 items passed, 32 s
   FAIL  clocks       16 of 17 items passed, 360 s
   FAIL  constrained  19 of 20 items passed, 360 s
   FAIL  corners      11 of 12 items passed, 105 s
   FAIL  equiv        6 of 7 items passed, 98 s
   FAIL  exceptions   3 of 4 items passed, 438 s
   FAIL  gatesim      22 of 23 items passed, 360 s
   FAIL  grid         7 of 8 items passed, 95 s
   FAIL  levels       2 of 3 items passed, 0 s
   FAIL  macros       11 of 12 items passed, 195 s
   FAIL  parasitics   3 of 4 items passed, 100 s
   FAIL  placement    4 of 5 items passed, 101 s
   FAIL  power        4 of 5 items passed, 501 s
   FAIL  rtl          6 of 7 items passed, 192 s
   FAIL  sdc          21 of 22 items passed, 500 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   OPEN  crossings    5 of 8 items passed, 136 s
   OPEN  drc          3 of 5 items passed, 1896 s
   OPEN  electrical   7 of 13 items passed, 101 s
   OPEN  ir           0 of 2 items passed, 679 s
   OPEN  lvs          6 of 7 items passed, 1000 s
   OPEN  record       0 of 1 items passed, 0 s
   OPEN  routing      5 of 6 items passed, 271 s
   OPEN  slack        28 of 30 items passed, 101 s
   OPEN  structure    5 of 6 items passed, 48 s
   PASS  bench        15 of 15 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 842 s
   PASS  size         2 of 2 items passed, 34 s
   SIGNOFF FAIL top-base (not signed off): 7 passed; failed: gatesim, equiv, rtl, placement, macros, grid, antenn

The misses: setup -119.9 ps at SS on 74 of 8,038 endpoints, scan_out[1]
-98.2 ps, slew at three pins (worst 410.5 ps), IR drop 3.969% (VDD) and
3.383% (VSS) against 2.5%, one router marker and 10 deck markers on M6 where
the top's wires meet the partitions' M6 shapes, and an LVS short from VDD to
VSS through lanes 0 and 1, where the top's M6 core stripes run over the
partitions. structure and crossings failed on two configuration slips
(apb_paddr[1:0] unread, rule staging words named without their index), which
a probe run (``--only structure,crossings --out build/signoff/top-probe``)
passes after the fix. Hold is +0.4 ps; power 146.7 mW at TT with each lane at
its own run's 18.5 mW. Figures on the fakeram views are estimates.
