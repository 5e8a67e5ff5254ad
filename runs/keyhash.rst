Key hash, bump map and own checks
=================================

Three faults called for a new layout of every level at once: the key hash gave
common sibling keys one path, the top's bump map put VDD and VSS pads on top of
each other, and two of the project's own checks could not fail. This record
gives each cause, its fix and the build that signed both revisions off again,
run keyhash-1: ``make -k -j3 signoff`` on a clean clone of commit 8e04a4c
from an empty build folder. A trial build of commit 15c3724 before it (run
keyhash-0) stopped at the lane ECO and gave the record rows.

Key hash
--------

The previous key hash was ``XOR over i of rotl32(E(k[i]), i mod 32)`` with
``E(b)`` a XOR of four rotations of the byte. E commutes with rotation, so the
hash was E of ``S = XOR over i of rotl32(k[i], i)``, in which byte i moves by
only i bits. The bytes of a short key overlapped in S, the fixed high bits of
letters cancelled, and E itself has rank 29. Siblings with one key hash get one
path under the mix, and so do their subtrees, so a rule for ``token`` at the
root also blanked the value of ``label``. The rule software's insert took a
second path with the same hash for the same rule, so a non-redacting rule for
``label`` written after a redacting one for ``token`` would have let the token
leave in clear.

The new hash maps each byte through eight dense columns, the SHA-256 initial
hash words, before its rotation by place (specification, Key hash). The
columns were checked before they were written into the specification, and
``make hash-collisions`` (``model/hash_collisions.py``, a CI step) now holds
the model's hash to the claims made there:

==========================================  ==============  ===============  ==================
Keys                                        Previous hash   New hash         Random 32-bit
==========================================  ==============  ===============  ==================
47,988 keys of 1 to 3 lowercase letters     47,476 share    0                0.27 pairs
or digits                                   a hash
456,976 keys of four lowercase letters      256 hashes      0 colliding      24 pairs
11,881,376 of five lowercase letters        141.4 x 10^9    0                16,434 pairs
                                            pairs
308,915,776 of six lowercase letters        47.8 x 10^12    0                11.1 x 10^6 pairs
60,466,176 of five letters or digits        1.32 x 10^12    0                425,633 pairs
16,777,216 of six hex digits                42.6 x 10^9     0                32,768 pairs
Place sets with dependent terms (pairs,     14, 420 and     0, 0 and none    -
triples, four consecutive places)           four
==========================================  ==============  ===============  ==================

The previous figures come from the same script run on the previous model.

The hasher keeps its one carried rotation. Each content byte's map is rotated
by its place in the beat, which is wiring, and the window's sum is rotated once
by the carried index of a continuing string, or back by the place of the first
byte after an opening quote. The classifier's rank registers are gone. A
throwaway comparison, with the hasher between registers, synthesized with the
flow's ABC script and timed by OpenSTA at SS without wires, gave 3,094 cells
and 973 ps against 4,046 cells and 932 ps for the previous hasher. The lane
placed at -5.8 ps (release 1.1: -3.6 ps, the same lookup-to-blanker paths), and
its synthesis shrank from 20,560 to 19,834 cells, so the lane's core came out
83.70 um wide against 84.13 um, by the floorplan's own sizing rule.

The bench has a new run, ``test=siblings``. It writes rules on ``token``,
``id``, ``ssn``, ``ab``, ``b1`` and on ``label`` and ``cc`` one level down,
sends each pair of siblings in both orders on all four lanes at fill ``#``,
and the model holds each output document to its expected text when the
vectors are written. On the previous RTL the run fails with 1,508
mismatches (``m0_axis_tdata`` expected ``:#######``, got ``:"s3cr3t``), and
the previous model fails at generation with 48 lines, the first
``{"token":########,"label":########}`` where
``{"token":########,"label":"public"}`` was expected. Played against vectors
of the previous model, the previous RTL passes the per-cycle trace, which is
why the run checks the text. ``test=loops`` now packs its deep rules four to
a free row (34 rows against 45), since every row is reachable.

Bump map
--------

``scripts/bump_sources.tcl`` started the VSS array over the bank row a quarter
pitch east of VDD, and moved every bump to its rail's nearest M9 strap with no
rule between the rails. In the committed map 33 VDD and VSS pads overlapped:
10 pairs 9.3 um apart over the bank row and 23 pairs 15.7 um apart elsewhere.
The straps of the two rails lie 3.2 and 9.3 um apart in each 12.5 um pitch,
so within a row of the 35 um array no VSS strap is 16 um from both VDD
neighbours, whose straps end 25 or 37.5 um apart.

The VSS array now sits half a pitch east of VDD everywhere, and over the bank
row half a pitch north as well. VDD bumps stand on their nearest strap; a VSS
bump takes the nearest strap of its rail that keeps its pad 16 um from every
pad placed before it in x or in y. The script checks every pair of the map it
writes and fails on a close pair, and ``BUMP_CHECK=<file>`` checks a map
alone. On the previous map it fails::

    bumps: VDD (71.780, 25.000) and VSS (56.080, 25.000) are 15.700 um apart
    bumps: nearest VDD/VSS pair 9.300 um apart
    bumps: 33 pad pairs in old.toml are closer than the 16 um pad

In keyhash-1, ``make bump-sources`` on the new floorplan wrote the map::

    bumps: VDD 34 bumps, 102 points
    bumps: VSS 32 bumps, 96 points
    bumps: largest move from an array site 11.300 um
    bumps: nearest VDD/VSS pair 17.500 um apart
    bumps: every pair of pads in signoff/top.power.toml.new is at least 16 um apart

21 VSS bumps of the 50 um array take the strap 6.42 um west of their site,
since the nearest one would stand 15.7 um from a VDD bump, and two VSS bumps
over the bank row move 11.3 um west to clear the VSS pads of the 50 um array
east of the row.
On this map the top's static IR drop is 1.293% on VDD and 1.069% on VSS
(limit 2.5%), against 1.302% on the previous map.

Own checks
----------

``scripts/flat_timing.tcl`` and ``scripts/slvt_share.tcl`` wrote their
figures and exited 0 whatever they were. Flat timing now fails on a negative
setup or hold WNS in every session it times (views and flat, at SS and FF, on
both revisions), after it has written its report, and a flat target runs its
flat session after a views miss as well. The SLVT check fails when SLVT cells
are over 32% of the standard cells at any level or revision.

Each was seen to fail on a bad input (runs/flow/own-checks.rst, Failure
demonstrations). Flat timing on the keyhash-1 build with a copy of the top
SDC whose ``clk`` setup uncertainty is 332 ps instead of 32 ps::

    flat: FAIL SS func mode, views session: setup WNS -297.7 ps, failing endpoints 2682

and with 108 ps of hold uncertainty instead of 8 ps::

    flat: FAIL FF func mode, views session: hold WNS -93.9 ps, failing endpoints 8701

The unchanged SDC passes. The SLVT check fails on an ASAP7 ``gcd`` floorplan
renamed ``jre_lane`` with 94 of its 291 cells on SLVT (32.30%) and passes
with 93 (31.96%).

Lane ECO on the new lane
------------------------

In keyhash-0 the ECO stage stopped before the ECO lane's views::

    layers: M6: 2355 shapes in the base, 2343 in the changed database, 12 only in the base, 0 only in the changed one
    layers: FAIL, 12 shapes differ on M6 M7 M8 M9, on 1 nets: _18721_
    stage: lane-eco differs from ECO_BASE on M6 or above, no views written

Net ``_18721_`` is the lane's one tie-high net, which feeds the 64 write-mask
pins of the delay RAM and runs on M6. The patch tied eight new gate inputs to
it, so the net gained loads and was routed again below M6. The patch's
constant inputs now take a tie cell of their own. The ECO then adds 151 cells
(a ``TIEHIx1`` among them), M6 to M9 equal the base's, and the flow reads
+12.3 ps setup at SS after the ECO.

Record rows
-----------

The ``record`` check holds each level's main figures to ``runs/signoff.csv``
within 2% (a slack within 2% of the period). The new layout moved the lane's
cell area, synthesized cells and wire length past that (3,274.9 against
3,375.3 um2, 19,834 against 20,560 cells, 97,508 against 102,608 um), and the
top's setup slack (+1.5 against +22.8 ps). So keyhash-1's first sign-off runs
failed ``record`` alone at the lane::

    FAIL  record       12 of 15 items passed, 0 s
    SIGNOFF FAIL lane-base (not signed off): 28 passed; failed: record

and ``make -k`` skipped the sign-off runs that follow the lane's (the ECO
lane, the top and the ECO top), while the policy passed (29 passed) and every
own check ran. The rows were then renewed by ``signoff run --record``, which
a release run refuses: the lane's and the ECO lane's on keyhash-0, whose
final databases are equal byte for byte to keyhash-1's, and the top's and
the ECO top's on keyhash-1. The ECO top's first record run had no ECO lane
report to take the lanes' power from and wrote 58.3 mW, so it was run again
after the ECO lane's own run. The rows are committed in 633262a, and a
second ``make -k -j3 signoff`` of that commit on the keyhash-1 build folder,
every flow stage up to date by its input hashes, ran the five sign-off runs
and the own checks again.

Results
-------

Verdicts of the second make, each with the release bars (``signoff run
--release``):

* lane: ``SIGNOFF PASS lane-base: 29 passed``;
* policy: ``SIGNOFF PASS policy-base: 29 passed``;
* ECO lane: ``SIGNOFF PASS lane-eco: 30 passed``;
* top: ``SIGNOFF PASS top-base: 30 passed``;
* ECO top: ``SIGNOFF PASS top-eco: 31 passed``.

The project's own checks passed in both makes: flat timing, boundary skew,
SLVT share, long nets, check-floorplan (6, 6 and 7 items), scan shift (12 of
12 chains in the lane, the policy and the ECO lane, 54 of 54 at the top) and
the four-state reset (85 of 85). Release 1.1's figures are its release
build's. The policy's RTL and flow did not change, and its timing repeats
release 1.1's; its power moves by 0.01 mW with the regenerated workload
vectors (1.1805 cycles a beat against 1.1804).

==========================================  ===============  ===============
Figure                                      Release 1.1      keyhash-1
==========================================  ===============  ===============
Lane setup at SS, hold at FF                +17.5, +4.1 ps   +14.0, +4.2 ps
ECO lane setup, hold                        +5.9, +4.0 ps    +10.7, +4.0 ps
Policy setup, hold                          +30.1, +11.7 ps  +30.1, +11.7 ps
Top setup, hold                             +22.8, +3.0 ps   +1.5, +6.1 ps
Lane placement setup                        -3.6 ps          -5.8 ps
Lane synthesized cells, routed utilization  20,560, 59.1%    19,834, 57.9%
Lane die                                    86.292 x 83.970  85.860 x 83.970
                                            um               um
Top die                                     397.8 x 196.8    396.9 x 196.8
                                            um               um
Power: lane, policy, top, ECO top (mW)      14.09, 44.70,    13.94, 44.69,
                                            114.85, 114.91   114.10, 114.16
Top IR drop, VDD                            1.302%           1.293%
Port-register skew at SS: lane, top         23.8, 37.0 ps    27.6, 32.2 ps
Boundary skew at SS, TT, FF (own check)     31.9, 19.1,      40.5, 36.5,
                                            32.3 ps          33.5 ps
Flat setup at SS, hold at FF (own check)    +21.4, +3.7 ps   +2.3, +5.0 ps
SLVT: lane, policy, top                     0.9, 0.9, 0.4%   0.78, 0.87,
                                                             0.37%
ECO cells added                             146              151
==========================================  ===============  ===============

The power figures rest on the fakeram views and are estimates.

The top's setup margin fell from +22.8 to +1.5 ps. The worst path at SS runs
from ``s3_axis_tvalid``, whose budget is 480 ps from the reference register,
through three hold buffers (88 ps) to lane 3's west stream slice
(``g_lane_paths[3].u_stream_path.u_west_slice.entry[81]``). That register's
clock arrives at 593.2 ps, 79.1 ps before the reference register
(``g_lane_paths[2]``'s input slice, 672.3 ps) that ``at_mean_arrival`` picks
when sign-off reads the constraints after the parasitics. The flow reads them
before the parasitics, picks another register, and reads +24.9 ps at SS after
its routed repair. This is the same cause as release 1.1's top hold gap; the
flow change was not made. The top's hold at FF rose from +3.0 to +6.1 ps.

Not run: a third build from an empty folder against the committed rows, a
flow that reads the SDC after the parasitics, and any repair of the top's
setup margin.
