Recorded sign-off runs of the partitions
========================================

Both partitions were judged on the routed databases of commit d664116 with
``signoff run signoff/<level>.toml -j 3 --record``, which wrote their figures
into runs/signoff.csv. Neither is signed off: the open items are the rows of
signoff/pending.

Lane (``--out build/signoff/lane-rec``)::

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   goals        no [[goal]] has a bound
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   OPEN  clocks       8 of 10 items passed, 575 s
   PASS  bench        14 of 14 items passed, 246 s
   PASS  constrained  19 of 19 items passed, 575 s
   PASS  corners      11 of 11 items passed, 409 s
   PASS  coverage     3 of 3 items passed, 337 s
   PASS  crossings    2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  electrical   13 of 13 items passed, 408 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  exceptions   3 of 3 items passed, 575 s
   PASS  gatesim      22 of 22 items passed, 733 s
   PASS  grid         7 of 7 items passed, 252 s
   PASS  ir           2 of 2 items passed, 451 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 87 s
   PASS  macros       11 of 11 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 934 s
   PASS  parasitics   3 of 3 items passed, 409 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  power        3 of 3 items passed, 365 s
   PASS  routing      6 of 6 items passed, 227 s
   PASS  rtl          7 of 7 items passed, 744 s
   PASS  sdc          20 of 20 items passed, 575 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  slack        36 of 36 items passed, 409 s
   PASS  structure    7 of 7 items passed, 21 s
   SIGNOFF OPEN lane-base (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goal

Policy (``--out build/signoff/policy-rec``)::

   N/A   antenna      the kit has no antenna rules
   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   goals        no [[goal]] has a bound
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   OPEN  clocks       8 of 10 items passed, 1467 s
   OPEN  electrical   5 of 13 items passed, 807 s
   OPEN  slack        33 of 36 items passed, 807 s
   PASS  bench        14 of 14 items passed, 895 s
   PASS  constrained  19 of 19 items passed, 1467 s
   PASS  corners      11 of 11 items passed, 807 s
   PASS  coverage     3 of 3 items passed, 1001 s
   PASS  crossings    2 of 2 items passed, 223 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1802 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  exceptions   3 of 3 items passed, 1466 s
   PASS  gatesim      22 of 22 items passed, 1460 s
   PASS  grid         7 of 7 items passed, 242 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 199 s
   PASS  macros       7 of 7 items passed, 596 s
   PASS  mutants      2 of 2 items passed, 1860 s
   PASS  parasitics   3 of 3 items passed, 806 s
   PASS  placement    4 of 4 items passed, 222 s
   PASS  power        3 of 3 items passed, 867 s
   PASS  routing      6 of 6 items passed, 433 s
   PASS  rtl          6 of 6 items passed, 600 s
   PASS  sdc          20 of 20 items passed, 1468 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 26 s
   SIGNOFF OPEN policy-base (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna,

The lane's one open item is the clock-pin slew at TT (77.0 ps at six of 3,649
pins, limit 60 ps). The policy's open items are setup at SS (-31.9 ps on 31
endpoints, from ``rst_n`` to the bank arbiters), hold at FF (-11.0 ps on 10
endpoints into bank 6's write data), the clock-pin slew (62.1 ps at one pin),
the slew of ``scan_en``, which this run left unbuffered, and one gate output at
23.91 fF against 23.04 fF. Antenna is N/A because ASAP7 has no antenna rules.
Not run: the top, whose routed database does not exist yet.
