Recorded sign-off runs of the partitions
========================================

Both partitions were judged again on the databases that the flow of commit
6c7c1dc built from an empty build folder, whose partition grid leaves no
supply via at an SRAM's pin edge (runs/flow/top-routing.rst, Sixth pass).
The lane's clock tree and global route ran before that commit's changes to
the clock-tree and global-route scripts, which act at the top alone (a hook
that only the top's clock plan defines, and a slew margin that only the top's
settings set).
Each run is ``signoff run signoff/<level>.toml -j <4 or 5> --record`` and wrote
its figures into runs/signoff.csv. Both end ``SIGNOFF PASS``, with the same
figures as the runs before them (lane on the flow of commit 41b60c8, policy on
that of faba5f9) but for the policy's hold slack, 7.944 ps against 7.973 ps,
and its wire length, 1 um shorter.

Lane (``build/signoff/lane-base``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 47 s
   PASS  crossings    2 of 2 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 70 s
   PASS  electrical   13 of 13 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  slack        36 of 36 items passed, 174 s
   PASS  corners      11 of 11 items passed, 174 s
   PASS  routing      6 of 6 items passed, 287 s
   PASS  bench        14 of 14 items passed, 289 s
   PASS  macros       11 of 11 items passed, 323 s
   PASS  exceptions   3 of 3 items passed, 343 s
   PASS  constrained  19 of 19 items passed, 343 s
   PASS  clocks       10 of 10 items passed, 343 s
   PASS  sdc          20 of 20 items passed, 344 s
   PASS  power        3 of 3 items passed, 353 s
   PASS  ir           2 of 2 items passed, 396 s
   PASS  coverage     3 of 3 items passed, 418 s
   PASS  gatesim      22 of 22 items passed, 572 s
   PASS  rtl          7 of 7 items passed, 611 s
   PASS  drc          3 of 3 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 645 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lane-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Policy (``build/signoff/policy-base``)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  bench        14 of 14 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 55 s
   PASS  crossings    2 of 2 items passed, 79 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 115 s
   PASS  rtl          6 of 6 items passed, 213 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  routing      6 of 6 items passed, 316 s
   PASS  parasitics   3 of 3 items passed, 336 s
   PASS  macros       7 of 7 items passed, 337 s
   PASS  electrical   13 of 13 items passed, 337 s
   PASS  slack        36 of 36 items passed, 338 s
   PASS  corners      11 of 11 items passed, 338 s
   PASS  power        3 of 3 items passed, 415 s
   PASS  exceptions   3 of 3 items passed, 565 s
   PASS  constrained  19 of 19 items passed, 566 s
   PASS  clocks       10 of 10 items passed, 566 s
   PASS  sdc          20 of 20 items passed, 566 s
   PASS  ir           2 of 2 items passed, 625 s
   PASS  gatesim      22 of 22 items passed, 778 s
   PASS  drc          3 of 3 items passed, 1075 s
   PASS  mutants      2 of 2 items passed, 1099 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS policy-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of the two runs:

=========================  ==============  ==============
Figure                     Lane            Policy
=========================  ==============  ==============
Setup slack at SS          +5.3 ps         +14.4 ps
Hold slack at FF           +5.7 ps         +7.9 ps
Cells at synthesis         20,507          36,254
Cell area                  3,353.9 um2     8,111.5 um2
Power (TT, workload)       18.5 mW         60.2 mW
Wire length                105,070 um      463,520 um
Utilization                58.2%           59.8%
Static IR drop             0.273%          0.128%
Clock-pin slew at TT       24.4 ps         30.8 ps
Port register skew (SS)    26.5 ps         26.1 ps
Placed cells               22,960          51,996
=========================  ==============  ==============

Power and IR drop rest on the fakeram views and the macro power of the
specification (2 mW for each lane SRAM, 4 mW for each rule bank), so they are
estimates. Antenna is N/A because ASAP7 has no antenna rules.

Seventh pass
------------

The lane was rebuilt from synthesis on the RTL of commit 26d9f55 (review
findings E1 and E2), with the views of commit 6f18697, and judged by
``signoff run signoff/lane.toml -j 4 --record``: SIGNOFF PASS, 28 checks
passed, the die-area goal among them. Its outline follows the synthesized
cells, so it came out 0.81 um narrower (86.292 x 83.970 um). The policy's RTL
and database did not change; its run without ``--record``
(``signoff run signoff/policy.toml -j 4``, after the bench's file list gained
the top's new configuration module) ends SIGNOFF PASS with the recorded
figures.

=========================  ==============  ==============
Figure                     Lane            Policy
=========================  ==============  ==============
Setup slack at SS          +12.8 ps        +14.4 ps
Hold slack at FF           +5.3 ps         +7.9 ps
Cells at synthesis         20,130          36,254
Placed cells               22,195          51,996
Utilization                57.8%           59.8%
Static IR drop             0.286%          0.128%
Clock-pin slew at TT       24.9 ps         30.8 ps
Port register skew (SS)    20.9 ps         26.1 ps
Wire length                99,100 um       463,520 um
Power (TT, workload)       18.3 mW         60.2 mW
=========================  ==============  ==============

The top's run 7a (runs/flow/top-routing.rst, Seventh pass), ``signoff run
signoff/top.toml -j 8``::

   FAIL  slack        27 of 31 items passed, 141 s
         fail pending/hold/*: nothing fails under the pending row top:slack:hold/*: remove the row
         fail setup/func/SS: -0.22429 ns (at least 0), u_core_regs.g_counters[0].u_counters.beats[27]$_SDFF_PN0_/QN
              to u_core_regs.ack_rdata[27]$_SDFF_PP0_/D; 6 of 8188 endpoints miss, by 0.3144 ns in all
         fail setup/func/TT: -0.004966 ns (at least 0), ... 1 of 8188 endpoints miss
         fail setup/shift/SS: -0.067298 ns (at least 0), u_apb_slave.req_addr[5]$_SDFFE_PN0P_/QN to
              u_core_regs.ack_rdata[27]$_SDFF_PP0_/D; 1 of 8186 endpoints miss
   FAIL  clocks       13 of 16 items passed, 476 s
         fail port_skew/func/SS/clk: 0.056514 ns (at most 0.0533), 79 of 1198 port registers over
         fail slew/func/TT: 126.6 ps (at most 60), u_core_regs.g_counters[3].u_counters.keys[0]$_SDFF_PN0_/CLK; 2 of 3727 pins over
   OPEN  electrical   7 of 13 items passed, 140 s
         fail slew/func/SS: 3 pins over; worst wire874/A 0.387 ns (at most 0.32), wire2906/A 0.3637 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 982 s
   PASS  lvs          7 of 7 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 3346 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL top-base (not signed off): 26 passed; failed: slack, clocks; open: electrical, record

Hold now passes at every corner in both modes (sixth pass: -4.6 ps at FF),
and no partition pin is over its limit with the views that state one.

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


Top, sixth pass
---------------

``signoff run signoff/top.toml -j 8`` on the sixth-pass top (flow of commit
6c7c1dc, runs/flow/top-routing.rst), not recorded, since it fails::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 16 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 88 s
   OPEN  electrical   9 of 13 items passed, 90 s
   PASS  placement    4 of 4 items passed, 91 s
   FAIL  slack        27 of 30 items passed, 93 s
   PASS  crossings    9 of 9 items passed, 96 s
   PASS  corners      11 of 11 items passed, 100 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  rtl          6 of 6 items passed, 176 s
   PASS  routing      6 of 6 items passed, 191 s
   PASS  constrained  19 of 19 items passed, 384 s
   PASS  clocks       16 of 16 items passed, 386 s
   PASS  exceptions   3 of 3 items passed, 403 s
   PASS  macros       11 of 11 items passed, 434 s
   PASS  gatesim      22 of 22 items passed, 521 s
   PASS  sdc          21 of 21 items passed, 542 s
   PASS  power        4 of 4 items passed, 542 s
   PASS  ir           2 of 2 items passed, 724 s
   PASS  mutants      2 of 2 items passed, 877 s
   PASS  lvs          7 of 7 items passed, 1059 s
   FAIL  drc          3 of 4 items passed, 1992 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL top-base (not signed off): 26 passed; failed: drc, slack; open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

The failures: setup -82.6 ps at SS on 31 of 8,038 endpoints (-750.6 ps in
all), hold -4.6 ps at FF on one scan input (func and shift), and the pending
row of the M4 markers, under which nothing fails now. Open: slew at two pins
at SS (wire2781/A 367.0 ps) and one at TT, and the record. Figures: die
78,611 um2, cell area 3,857.1 um2, wire length 438,900 um, power 146.62 mW
(TT, on the fakeram views: an estimate).
