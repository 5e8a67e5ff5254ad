Null bytes inside keys
======================

The key hasher got a key wrong when a null byte stood inside the key, in a
beat that breaks the continuous aligned rule. The mend changed the lane's
RTL, so every level was laid out again. This record gives the cause, the fix,
the new bench run and the three builds that followed (runs nulls-0 to
nulls-2), with the two flow faults that the new lane brought out.

Cause
-----

The specification says that null bytes change no state and add nothing to a
hash, and rotates byte k[i] of a key by i, its place among the key's kept
bytes (specification, Documents and beats, Key hash). The hasher rotated each
content byte's map by its place in the beat and then rotated the window's sum
back by the place after the opening quote, or forward by the carried index.
That gives a byte's rank only when no null byte stands between the string's
start in the beat and the byte. Each such null byte added one to the rotation
of every later byte of the key, in the key window and in the carried tail
alike. The carried index itself counted content bytes and stayed right.

At the lane's ports, the key ``{"ab<null>c":`` (``tdata``
0x3A2263006261227B, ``tkeep`` 0xEF) looked up path 0xFBAF6737, which is
``mix(ROOT, F('a') ^ rotl32(F('b'), 1) ^ rotl32(F('c'), 3))``, against
0x8493501A for ``abc``. A key continued into a beat with a null byte at
byte 1 (``{"abcdef`` and then ``g<null>h":2}``) gave 0xB432B573 against
0x9910A8E4. Since such a document is fill from the breaking beat on, no
output byte was wrong, but counter 3 missed the redacting result and the
output beats' timing parted from the model where the wrong paths met other
bank conflicts.

Fix
---

The classifier now registers, for each byte of the beat, the number of kept
bytes below it (``beat_kept``, from ``tkeep`` alone). Inside a string every
kept byte before the closing quote is content, so that count skips exactly
the null bytes. The hasher ranks a byte from the kept count after its
string's opening quote, or from the carried index plus the kept count for a
continuing string, rotates each byte's map by that rank in five stages, and
XORs the window's terms with no rotation after the sum. The data path keeps
its depth (map, rotation, window sum, carry) and the tracker stays a
one-cycle loop. The lane's synthesis grows from 19,834 to 22,583 cells, since
each byte now has its own rotator.

Bench
-----

The new run ``test=nulls`` puts null bytes inside key strings of breaking
beats on all four lanes, right after the opening quote, between content
bytes, at byte 0 of a continuing string and several in a row, in strings that
open in the breaking beat and in strings that continue into it, with a rule
on each key and fill ``#``. The model holds every lookup path, counter 2,
counter 3 and the ordinary documents' text to their expected values when the
vectors are written. The project's own bench build also compares each lane's
lookup requests (``lkq_path``, ``lkq_tag`` and their cycle) with the model's
list in every run (30,191 requests over the twelve earlier runs). The sign-off
bench allows twelve runs and the testbench is locked at release 1.0, so
sign-off plays ``test=siblings+nulls``, one vector set that replays both runs
from both resets, the second from 5,330 ns, where the two clocks stand in the
phase of time 0.

On the previous hasher and classifier ``test=nulls`` fails::

    MISMATCH run nulls lookup cycle 1569: lane 0 request 0 lkq_path expected 0x8493501a, actual 0xfbaf6737
    MISMATCH run nulls lookup cycle 1572: lane 0 request 1 lkq_path expected 0x9910a8e4, actual 0xb432b573
    lookup path check: 128 of 128 requests checked, 52 differences
    BENCH FAIL 254 mismatches, 0 check failures, 0 unknown outputs

with counter 3 reading 0xD where 0x1A was expected on every lane. With the
mend both revisions pass 13 of 13 runs.

Builds
------

Every build ran ``make -k -j3 signoff`` on a clean clone with the policy's
build folder taken from keyhash-1. The policy's RTL, constraints and flow
inputs did not change, so its stages up to the views stayed up to date by
their input hashes. Its routed ECO stage ran again after the change below and
wrote the same final database, so its GDS and views stayed up to date too.

nulls-0, commit 7f14b07
~~~~~~~~~~~~~~~~~~~~~~~

The lane synthesized to 22,540 cells and signed off at +11.1 ps setup and
+5.3 ps hold, failing ``record`` alone. The four-state reset check stopped at
elaboration, because Icarus cannot select a bit of a packed array element by
two loop indices::

    rtl/lane/jre_key_hasher.sv:88: error: Array index expressions must be constant here.
    rtl/lane/jre_key_hasher.sv:88: error: Unable to elaborate condition expression.
    12 error(s) during elaboration.
    FAIL compile: see build/dft/xcheck/compile.log

Commit 101aa68 tests the rank's bits by mask and bounds the quote loop by a
constant. The logic is the same, but the netlist is not, so the build was
stopped during the top's detailed routing.

nulls-1, commit 101aa68
~~~~~~~~~~~~~~~~~~~~~~~

The lane synthesized to 22,583 cells, placed at -6.0 ps and signed off at
+19.1 ps setup, but failed hold on a scan input::

    hold/func/SS  -0.001898 ns (at least 0), scan_in[2] to u_blanker.side[68]$_DFF_P_/SI; 1 of 7677 endpoints miss
    hold/func/FF  -0.001411 ns (at least 0), scan_in[2] to u_blanker.side[68]$_DFF_P_/SI; 1 of 7677 endpoints miss

The finish stage had read the same path at +1.2 ps at SS and +0.3 ps at FF.
Its budget counts from the reference register that ``at_mean_arrival``
picks, and the flow read the constraints before the parasitics while
sign-off reads them after, so the two picked different registers. The
routed ECO stage (``flow/lib/eco.tcl``) now reads the parasitics ahead of
the constraints, as sign-off does, and repairs hold to +2 ps at SS and at
FF on that reference. The build was stopped, at the top's floorplan, to take
the FF repair in.

nulls-2, commits 810f948 and 1525884
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the lane the ECO stage read sign-off's figures and added one hold buffer
at each corner::

    eco: SS hold from -1.9 ps, 1 cells added, default setup 19.1 tns 0.0 hold 16.1
    eco: FF hold from 0.1 ps, 1 cells added, default setup 168.8 tns 0.0 hold 5.2

The lane ECO's patch then stopped, since synthesis had merged the key pop
into the request FIFO's write-slot decode (``~write_pointer[0]`` with the
KEY and not-blocked terms in one AND3), so no net of the pop reached four
FIFO clock gates and ``write_pointer[1]``::

    eco: ERROR 6 compare points still differ: [('clock_gate_18', 'ENA'), ('clock_gate_20', 'ENA'), ...]

The patch generator now also cuts every net that implies the pop, or whose
inverse does, and whose driver has no such input, where its loads reach only
FIFO registers (commit 1525884). ABC then proves all 4,171 compare points
equal to the patched netlist, and the ECO adds 147 cells with M6 to M9 equal
to the base's. The ECO lane was built by ``make lane-eco`` on the same
folder after that commit.

At the top the finish stage read +14.2 ps of setup at SS, but its port
budgets counted from another reference register than sign-off's. With the
parasitics read first, the routed ECO stage found the stream inputs at
-44.7 ps on sign-off's reference::

    Startpoint: s2_axis_tvalid (input port clocked by clk)
    Endpoint: g_lane_paths[2].u_stream_path.u_west_slice.entry[129]$_SDFFE_PN0P_
       702.7  702.7   clock network delay (propagated)
       480.0 1182.7 v input external delay
        28.8 1212.5 v hold7451/Y (BUFx2_ASAP7_75t_R)
        27.9 1240.5 v hold6723/Y (BUFx2_ASAP7_75t_R)
        28.2 1268.7 v hold7452/Y (BUFx2_ASAP7_75t_R)
       614.0 1680.0   clock network delay (propagated)
       -44.7   slack (VIOLATED)

The reference register (lane 3's west slice, 702.7 ps) is clocked 88.7 ps
after the capturing slice, and three hold buffers, which the finish stage
had added against its own reference, cost 85 ps. On sign-off's reference at
FF the same inputs keep 28.9 to 35.0 ps of hold. Taking the hold buffers out
stopped in the global router twice (``remove_buffers`` inside the routed
edit, and again in a round of its own)::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

so the stage repairs setup by sizing and Vt swaps alone (commit c80915f). That
resized 33 cells (15 up, 18 to a faster Vt) and rerouted 38 nets::

    eco: SS setup from -46.6 ps, default setup 4.5 tns 0.0 hold 19.1
    eco: FF on the final routes, default setup 233.5 tns 0.0 hold 9.4, 0 slew violations

Record rows
-----------

The lane's cell area, synthesized cells, wire length and power and the top's
power moved past the record check's 2%, so the first sign-off run of the
lane failed ``record`` alone and ``make -k`` skipped the runs that follow it.
The lane's and the ECO lane's rows were renewed by full ``signoff run
--record`` runs on nulls-2, the top's and the ECO top's by ``signoff run
--record --only bench,size,placement,routing,power,slack,constrained,exceptions``,
which renews the recorded figures without DRC, LVS, gate simulation or
mutants. They are committed in 243342c with the pictures. ``make
bump-sources`` on this floorplan writes the committed bump map unchanged.

Results
-------

The last ``make -k -j3 signoff``, of a clean clone of commit 243342c on the
nulls-2 build folder, ran from 05:41 UTC with every flow stage up to date;
only the lane ECO's patch step, which has no input hash, ran again and gave
the same GDS. Its verdicts, each with the release bars (``signoff run
--release``):

* lane: ``SIGNOFF PASS lane-base: 29 passed``;
* policy: ``SIGNOFF PASS policy-base: 29 passed``;
* ECO lane: ``SIGNOFF PASS lane-eco: 30 passed``;
* top: ``SIGNOFF PASS top-base: 30 passed``;
* ECO top: ``SIGNOFF PASS top-eco: 31 passed``.

The make ended at 07:05 UTC (1 h 24 min) with no failed target. The project's own checks passed on both revisions: flat timing (+5.7 ps setup at SS and +5.3 ps hold at FF, the same in the ECO revision), boundary skew (at most 29.2, 18.4 and 31.9 ps at SS, TT and FF; ECO revision 29.6, 18.1 and 31.7 ps), SLVT share, long nets, check-floorplan (6, 6 and 7 items), scan shift (12 of 12 chains in the lane, the policy and the ECO lane, 54 of 54 at the top) and the four-state reset (85 of 85 outputs known).

==========================================  ===============  ===============
Figure                                      keyhash-1        nulls-2
==========================================  ===============  ===============
Lane synthesized cells                      19,834           22,583
Lane setup at SS, hold at FF                +14.0, +4.2 ps   +19.1, +5.2 ps
ECO lane setup, hold                        +10.7, +4.0 ps   +19.1, +5.3 ps
Policy setup, hold                          +30.1, +11.7 ps  +30.1, +11.7 ps
Top setup, hold                             +1.5, +6.1 ps    +5.4, +9.4 ps
Lane placement setup                        -5.8 ps          -6.0 ps
Lane routed utilization                     57.9%            62.2%
Lane die                                    85.860 x 83.970  86.292 x 83.970
                                            um               um
Top die                                     396.9 x 196.8    397.8 x 196.8
                                            um               um
Power: lane, policy, top, ECO top (mW)      13.94, 44.69,    14.66, 44.69,
                                            114.10, 114.16   117.05, 117.10
Lane IR drop, top IR drop                   0.188%, 1.293%   0.197%, 1.351%
Port-register skew at SS: lane, top         27.6, 32.2 ps    20.9, 37.3 ps
Boundary skew at SS, TT, FF (own check)     40.5, 36.5,      29.2, 18.4,
                                            33.5 ps          31.9 ps
Flat setup at SS, hold at FF (own check)    +2.3, +5.0 ps    +5.7, +5.3 ps
SLVT: lane, policy, top                     0.78, 0.87,      1.2, 0.9, 0.4%
                                            0.37%
ECO cells added                             151              147
==========================================  ===============  ===============

The power and IR figures rest on the fakeram views and are estimates. The
lane's power rises by 0.72 mW with its rotators, and the engine's by
2.95 mW, under the goal of 125 mW.

Not run: a build from an empty folder against the committed rows, and a
finish stage that reads the constraints after the parasitics, which would
relay every level.
