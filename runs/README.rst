Runs
====

One row for each flow run that decided something. WNS, TNS and hold are at SS
(hold at the stage's corner) in ``func`` mode; area is the standard-cell area
without macros. A dash means the stage did not produce the figure. Records of
each run are in runs/flow/, and the layout pictures in runs/layout/.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
   * - place-1
     - lane
     - global placement
     - -21.3
     - -347.3
     - 31.5
     - -
     - -
     - 19,465
   * - place-1
     - policy
     - global placement
     - -85.6
     - -851.1
     - 31.7
     - -
     - -
     - 36,730
   * - place-1
     - top
     - global placement
     - -158.2
     - -12,373
     - 41.1
     - -
     - -
     - 20,411
   * - place-2
     - lane
     - global placement
     - +1.6
     - 0
     - 30.7
     - -
     - -
     - 19,651
   * - place-2
     - policy
     - global placement
     - +23.0
     - 0
     - 30.4
     - -
     - -
     - 36,826
   * - place-2
     - top
     - global placement
     - -58.9
     - -1,283
     - 40.9
     - -
     - -
     - 20,399

   * - place-3
     - top
     - global placement, die 399 x 197 um
     - -278.3
     - -2,831
     - 19.1
     - -
     - -
     - 20,577
   * - route-1
     - lane
     - routed, GDS, signoff
     - -0.1
     - -0.1
     - 6.2
     - 0
     - 0
     - 22,746
   * - route-2
     - lane
     - routed, GDS, signoff
     - +2.2
     - 0
     - 5.7
     - 0
     - 0
     - 23,022
   * - route-1
     - policy
     - routed, GDS, signoff
     - -31.9
     - -349.4
     - -11.0
     - 0
     - 0
     - 44,670

   * - record-1
     - lane
     - whole signoff run, SIGNOFF OPEN
     - +2.2
     - 0
     - 5.7
     - 0
     - 0
     - 23,022
   * - record-1
     - policy
     - whole signoff run, SIGNOFF OPEN
     - -31.9
     - -349.4
     - -11.0
     - 0
     - 0
     - 44,670

   * - place-4
     - top
     - global placement, reset distribution flops
     - +1.6
     - 0
     - 40.8
     - -
     - -
     - 20,464
   * - place-5
     - lane
     - global placement
     - -2.9
     - -5.8
     - 31.9
     - -
     - -
     - 19,639
   * - place-5
     - policy
     - global placement
     - +1.1
     - 0
     - 39.3
     - -
     - -
     - 36,699
   * - place-5
     - top
     - global placement, routed partitions' views
     - -40.4
     - -74.9
     - 40.8
     - -
     - -
     - 20,463
   * - record-2
     - lane
     - routed repair, whole signoff run, SIGNOFF PASS
     - +5.3
     - 0
     - 5.7
     - 0
     - 0
     - 22,960
   * - record-2
     - policy
     - routed repair, whole signoff run, SIGNOFF PASS
     - +20.8
     - 0
     - 4.4
     - 0
     - 0
     - 52,055
   * - route-1
     - top
     - global route (34 iterations), detailed route
     - -125.0 (global route)
     - -370.2
     - 24.7
     - 0
     - 6
     - -

   * - signoff-1
     - top
     - first whole signoff run, SIGNOFF FAIL (misses in signoff/pending)
     - -119.9
     - -1,885
     - 0.4
     - 0
     - 1 router, 10 deck
     - 20,463
   * - place-6
     - top
     - global placement, second floorplan pass
     - -78.1
     - -180.1
     - 21.0
     - -
     - -
     - 20,432
   * - route-2
     - top
     - global route, detailed route, one round of routed repair
     - -62.8 (extracted)
     - -122.7
     - 13.2 (SS), -4.7 (FF)
     - 0
     - 19
     - -
   * - record-3
     - policy
     - rebuilt by the flow of faba5f9, whole signoff run, SIGNOFF PASS
     - +14.4
     - 0
     - 8.0
     - 0
     - 0
     - 51,996
   * - place-7
     - top
     - global placement, third pass
     - -7.7
     - -8.5
     - 22.5
     - -
     - -
     - 20,432
   * - cts-7
     - top
     - clock tree and repair, third pass
     - +2.9
     - 0
     - 8.7 (SS), 8.0 (FF)
     - -
     - -
     - -
   * - route-3w
     - top
     - global route, third pass with M6 blockages widened to gcells (reverted)
     - -635.2 (after repair)
     - -14,453.6
     - -
     - 0 after 39 passes
     - -
     - -
   * - route-3
     - top
     - global route, third pass, stopped after 66 overflow passes
     - -26.4 (three-pass estimate, before repair)
     - -350.1
     - -8.8 (FF)
     - 881 + 501 over the policy, 509 south channel (three passes)
     - -
     - -
   * - route-4
     - top
     - fourth pass, views with M6 shapes unbloated, routed to GDS
     - +3.8
     - 0
     - 5.3 (FF)
     - 0 after 26 passes
     - 0
     - -
   * - signoff-4
     - top
     - whole signoff run on route-4
     - pass
     - 0
     - pass
     - -
     - 8 deck markers (M4.S.2)
     - -
   * - place-8
     - top
     - global placement, fifth pass (derated, slew-indexed views)
     - -19.9
     - -
     - 15.9
     - -
     - -
     - -
   * - cts-8
     - top
     - clock tree and repair, fifth pass
     - +8.8
     - 0
     - 8.3 (SS), 8.1 (FF)
     - -
     - -
     - -
   * - route-5
     - top
     - fifth pass, routed to GDS
     - -28.6
     - -120.3
     - 4.5 (FF)
     - 0 after 30 passes
     - 0
     - -
   * - signoff-5
     - top
     - whole signoff run on route-5
     - -28.6
     - -120.6
     - 4.5 (FF)
     - -
     - 8 deck markers (M4.S.2)
     - -
   * - record-4
     - lane, policy
     - rebuilt from an empty build folder by the flow of 6c7c1dc, SIGNOFF PASS
     - +5.3, +14.4
     - 0
     - 5.7, 7.9
     - 0
     - 0
     - 22,960, 51,996
   * - place-9
     - top
     - global placement, sixth pass
     - +13.0
     - 0
     - 21.6
     - -
     - -
     - 20,438
   * - cts-9
     - top
     - clock tree with partition clock chains, and repair
     - +1.3
     - 0
     - 15.1 (SS), 8.0 (FF)
     - -
     - -
     - -
   * - route-6
     - top
     - sixth pass, routed to GDS
     - -82.6
     - -750.8
     - -4.6 (FF)
     - 0 after 27 passes
     - 0
     - -
   * - signoff-6
     - top
     - whole signoff run on route-6
     - -82.6
     - -750.6
     - -4.6 (FF)
     - -
     - 0 deck markers
     - -
   * - eco-1
     - top
     - routed ECO step on a copy of route-6, outside the flow
     - -95.5
     - -200.3
     - 9.0 (SS)
     - -
     - 0
     - -
   * - lane-7
     - lane
     - seventh pass (E1, E2), to GDS and views
     - +12.8
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 22,195
   * - place-10
     - top
     - global placement, seventh pass (configuration copies)
     - -131.1
     - -1,022.7
     - 14.5
     - -
     - -
     - 21,209
   * - route-7a
     - top
     - seventh pass 7a, flow before d4ff371, to GDS
     - -224.3
     - -311.2
     - +5.1 (FF)
     - 0
     - 0
     - -
   * - signoff-7a
     - top
     - whole signoff run on route-7a
     - -224.3
     - -311.2
     - +5.1 (FF)
     - -
     - 0 deck markers
     - -
   * - groute-7b
     - top
     - flow of d4ff371 from the clock tree; stopped in hold repair
     - -72.7
     - -
     - -128.7 (FF, before repair)
     - 0
     - -
     - -
   * - groute-7c
     - top
     - 7b with the roots moved to the clk pin; clock plan stopped
     - -868.4
     - -118,211.7
     - -386.4
     - 0
     - -
     - -
   * - groute-7d
     - top
     - 7b with a buffer at the clk pin; clock plan stopped
     - -376.7
     - -146,904.4
     - -95.3 (FF)
     - 0
     - -
     - -
   * - route-7e
     - top
     - routed repair of d4ff371 alone on route-7a; stopped in its FF round
     - -210.9
     - -320.7
     - -12.5 (SS)
     - -
     - 0
     - -
   * - groute-8b
     - top
     - RTL 0953f8e, clock plan b4f809f (group root by the pin, no top clock gates); stopped after global route
     - -97.9
     - -2,034.3
     - -30.5 (FF)
     - 0
     - -
     - -
   * - route-8c
     - top
     - RTL b25e97e (take registered beside each lane), flow b4f809f, through the eco stage
     - -80.2
     - -2,005.5
     - +3.1 (FF, flow estimate)
     - 0
     - 0
     - -
   * - signoff-8c
     - top
     - signoff run signoff/top.toml -j 8 on route-8c: SIGNOFF FAIL, 25 passed
     - -80.2
     - -2,006
     - -1.9 (FF)
     - -
     - 0
     - -
   * - lane-rebuild-8
     - lane
     - lane from its clock tree on the flow of b4f809f, in a copy; signoff SIGNOFF PASS, 29 passed
     - +14.7
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - -
   * - lane-9
     - lane
     - lane from its clock tree on the flow of dc7d275 (4 threads); signoff SIGNOFF PASS, 29 passed
     - +14.7
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - -
   * - policy-9
     - policy
     - policy from its clock tree on the flow of dc7d275 (6 threads); signoff SIGNOFF PASS, 29 passed
     - +16.1
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - -
   * - groute-9c
     - top
     - copy on the seventh pass's policy views: take kept, reset copies moved, two repair rounds at global route
     - +10.7
     - 0
     - +5.9 (FF)
     - 0
     - -
     - -
   * - route-9a
     - top
     - RTL 74d1e51, flow dc7d275, on lane-9 and policy-9, through the eco stage (83 repeaters)
     - +9.8
     - 0
     - +8.1 (FF, flow estimate)
     - 0
     - 0
     - -
   * - signoff-9a
     - top
     - signoff run signoff/top.toml -j 8 on route-9a: fails only the port-register skew (107.5 ps at SS)
     - +9.8
     - 0
     - +8.7 (FF)
     - -
     - 0
     - -
   * - lane-eco-1
     - lane
     - ECO stage, cone copy (5f983cd before its last edit)
     - -114.5
     - -1,223
     - -
     - -
     - 0
     - 401 cells added
   * - lane-eco-2
     - lane
     - ECO stage of 5f983cd, signoff --record: SIGNOFF PASS
     - +9.2
     - 0
     - +5.3 (FF)
     - -
     - 0
     - 141 cells added
   * - top-eco-1
     - top
     - base top 7a with the ECO lane, signoff without DRC: 2 LVS shorts
     - -224.3
     - -314.4
     - +5.1 (FF)
     - -
     - not run
     - -
   * - lane-eco-9
     - lane
     - ECO stage on lane-9 (make lane-eco), signoff: SIGNOFF PASS, 30 passed
     - +13.6
     - 0
     - +5.2 (FF)
     - -
     - 0
     - 141 cells added
   * - top-eco-9a
     - top
     - route-9a with lane-eco-9 merged (make top-lane-eco), signoff with DRC: fails only the port-register skew
     - +9.8
     - 0
     - +8.7 (FF)
     - -
     - 0
     - -
   * - route-9b
     - top
     - route-9a's tree stage, global route with tracks kept on M2 and M3 alone (a114990), through the eco stage
     - -109.3
     - -6,184.1
     - +0.2 (FF, flow estimate)
     - 0
     - 0
     - -
   * - signoff-9b
     - top
     - signoff --only slack,clocks on route-9b (no sign-off): port skew 66.1 ps (75 over)
     - -59.3
     - -1,237
     - -
     - -
     - -
     - -
   * - lane-10
     - lane
     - lane from an empty build folder on the flow of 08cad5c (4 threads); signoff --record: SIGNOFF PASS, 28 passed
     - +14.7
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - -
   * - policy-10
     - policy
     - policy from an empty build folder (6 threads); signoff --record: SIGNOFF PASS, 28 passed
     - +16.1
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - -
   * - lane-eco-10
     - lane
     - ECO stage on lane-10 (make lane-eco, 4 threads), signoff --record: SIGNOFF PASS, 29 passed
     - +13.6
     - 0
     - +5.2 (FF)
     - -
     - 0
     - 141 cells added
   * - groute-10a
     - top
     - top from an empty build folder through global route, port registers lined up (3681e86): 27 port registers left at -55.3 ps
     - +10.7
     - 0
     - +8.1 (FF, flow estimate)
     - 0
     - -
     - -
   * - route-10b
     - top
     - groute-10a's tree stage, global route on 5748275 (port registers -15.0 to +14.3 ps), through the eco stage and GDS
     - +8.6
     - 0
     - +1.9 (FF, flow estimate)
     - 0
     - 0
     - -
   * - signoff-10b
     - top
     - signoff run signoff/top.toml -j 8 --record on route-10b: SIGNOFF PASS, 29 passed; port skew 30.3 ps at SS
     - +30.1
     - 0
     - +1.9 (FF)
     - -
     - 0
     - -
   * - top-eco-10b
     - top
     - route-10b with lane-eco-10 merged (make top-lane-eco), signoff -j 6 --record with DRC: SIGNOFF PASS, 30 passed
     - +30.1
     - 0
     - +1.9 (FF)
     - -
     - 0
     - -
   * - release-10b
     - all
     - signoff run --release on lane-10, lane-eco-10, policy-10, route-10b and top-eco-10b: SIGNOFF PASS at each (29, 30, 29, 30 and 31 passed)
     - +30.1 (top)
     - 0
     - +1.9 (FF, top)
     - -
     - 0
     - -
   * - release-11a
     - all
     - make -k -j3 signoff on a clean clone of 1168ef6 from an empty build folder: lane, policy and lane-eco SIGNOFF PASS with the release bars (29, 29, 30 passed), top and top-eco SIGNOFF FAIL (28 and 29 passed; port skew 58.6 ps at SS, recorded cell area)
     - +17.4 (top)
     - 0
     - +5.6 (FF, top)
     - -
     - 0
     - 4,007.4 um2 (top)
   * - route-11b
     - top
     - make gds-top at 537a5fb beside release-11a's partitions (slice order by name, own delay chains), eco stage and GDS again at c8fa1a3; port registers -16.4 to +13.8 ps at global route
     - +13.9
     - 0
     - +7.5 (FF, flow estimate)
     - 0
     - 0
     - 22,257 at placement
   * - signoff-11b
     - top
     - signoff run signoff/top.toml -j 8 --release on route-11b: SIGNOFF PASS, 30 passed; port skew 30.2 ps at SS (42.6 ps in shift mode), IR 1.674%
     - +24.1
     - 0
     - +7.5 (FF)
     - -
     - 0
     - 3,952.0 um2
   * - top-eco-11b
     - top
     - route-11b with release-11a's ECO lane merged (make top-lane-eco), signoff run signoff/top-eco.toml -j 6 --release: SIGNOFF PASS, 31 passed
     - +24.1
     - 0
     - +7.5 (FF)
     - -
     - 0
     - 3,952.0 um2
   * - route-12a
     - top
     - make gds-top at 3aa2673 beside copies of route-11b's partitions (reset copies outside the partitions, repair after legalization, lane latency 1.11, pins aimed half the SS-to-FF spread later); placement +1.3 ps; boundary skew at most 38.9 ps (FF)
     - +10.6
     - 0
     - +8.7 (FF, flow estimate)
     - 0
     - 0
     - 22,302 at placement
   * - release-12
     - all
     - make -k -j3 signoff on a clean clone of 3aa2673 from an empty build folder: SIGNOFF PASS with the release bars at lane, policy, lane-eco, top and top-eco (29, 29, 30, 30, 31 passed); own checks pass; top equal byte for byte to route-12a
     - +20.3 (top)
     - 0
     - +8.7 (FF, top)
     - -
     - 0
     - 3,932.8 um2 (top)
   * - power-0
     - all
     - make gds-lane gds-policy gds-top lane-eco top-lane-eco on a clean checkout of 3aa2673 from an empty build folder (the top's make was stopped by mistake after detailed routing, and its finish, eco and gds stages then ran from flow/lib/stage.tcl on the same database), signoff run --only power,lvs at each level and revision: lane 18.33, policy 60.16, top 147.17, ECO top 147.23 mW; make handoff handoff-eco
     - -
     - 0
     - -
     - -
     - 0
     - -
   * - power-1
     - lane, policy
     - the SRAM clock gates (commits 88d8db5, 83ead58) to GDS: lane 14.10, policy 44.69 mW; lane die 7,370.8 um2 over its goal, so stopped after the partitions
     - +9.3 (lane), +32.2 (policy)
     - 0
     - +6.0 (FF, lane)
     - -
     - 0
     - 3,382 um2 (lane)
   * - power-2
     - all
     - commit d40f729 from an empty build folder (outlines held at release 1.0's): lane 14.09, ECO lane 14.11, policy 44.70, top 114.85, ECO top 114.91 mW; full signoff at every level and revision
     - +17.5 (lane), +30.1 (policy), +22.8 (top)
     - 0
     - +4.1 (lane), +11.7 (policy), +3.0 (top)
     - -
     - 0
     - 3,375 um2 (lane)
   * - release-1.1
     - all
     - make -k -j3 signoff on a clean clone of b5e8c43 from an empty build folder, 05:49 to 09:38 UTC: SIGNOFF PASS with the release bars at lane, policy, lane-eco, top and top-eco (29, 29, 30, 30, 31 passed); own checks pass; final databases equal byte for byte to power-2's; lane 14.09, policy 44.70, top 114.85, ECO top 114.91 mW; make handoff handoff-eco on the same clone
     - +17.5 (lane), +30.1 (policy), +22.8 (top)
     - 0
     - +4.1 (lane), +11.7 (policy), +3.0 (top)
     - -
     - 0
     - 3,925.2 um2 (top)
   * - keyhash-0
     - lane, ECO lane
     - make -k -j3 signoff on a clean clone of 15c3724 (new key hash, bump rule, failing own checks), stopped by hand after the lane ECO stopped before its views (the patch's constant inputs rerouted the lane's tie-high net off M6); the lane and the fixed ECO lane then ran signoff run --record, which wrote their rows of runs/signoff.csv
     - +14.0 (lane)
     - 0
     - +4.2 (lane)
     - -
     - 0
     - 3,274.9 um2 (lane)
   * - keyhash-1
     - all
     - make -k -j3 signoff on a clean clone of 8e04a4c from an empty build folder, 17:43 to 20:35 UTC; the lane's and the ECO lane's final databases equal keyhash-0's byte for byte; sign-off met the old record rows, so the top and ECO top rows were renewed by signoff run --record and a second make of 633262a on the same build folder ran every sign-off and own check again: SIGNOFF PASS at every level with the release bars; lane 13.94, policy 44.69, top 114.10 mW
     - +14.0 (lane), +30.1 (policy), +1.5 (top)
     - 0
     - +4.2 (lane), +11.7 (policy), +6.1 (top)
     - -
     - 0
     - 3,877.7 um2 (top)
   * - nulls-0
     - lane
     - make -k -j3 signoff on a clean clone of 7f14b07 (hasher ranks bytes among kept bytes), the policy's build folder taken from keyhash-1 and up to date; the lane failed record alone, the four-state reset check stopped at Icarus elaboration (a bit of a packed array element selected by two loop indices); stopped by hand in the top's detailed routing
     - +11.1 (lane)
     - 0
     - +5.3 (lane)
     - -
     - 0
     - 3,608.4 um2 (lane)
   * - nulls-1
     - lane
     - make -k -j3 signoff on a clean clone of 101aa68 (Icarus-readable rank test), policy as in nulls-0; the lane placed at -6.0 ps and failed hold on scan_in[2] to u_blanker.side[68]/SI (-1.9 ps at SS, -1.4 ps at FF, read at +1.2 and +0.3 ps by the finish stage on another reference register) and record; stopped by hand at the top's floorplan
     - +19.1 (lane)
     - 0
     - -1.9 (lane, SS)
     - -
     - 0
     - 3,589.9 um2 (lane)
   * - nulls-2
     - all
     - make -k -j3 signoff on clean clones of 810f948 to c80915f on the nulls-1 folder (policy up to date): the routed ECO stage reads the parasitics first and repairs hold (lane, one buffer at SS and at FF) and setup by sizing (top, -46.6 to +4.5 ps); the lane ECO patch cuts nets that fold the key pop; record rows renewed by signoff run --record; a last make of 243342c on the same folder: SIGNOFF PASS at every level with the release bars (29, 29, 30, 30, 31 passed), own checks pass; lane 14.66, policy 44.69, top 117.05 mW
     - +19.1 (lane), +30.1 (policy), +5.4 (top)
     - 0
     - +5.2 (lane), +11.7 (policy), +9.4 (top)
     - -
     - 0
     - 3,953.9 um2 (top)

place-1 ran on the first RTL; the policy's rule request then enabled 128 data
registers from the port's valid (fixed in the RTL by enabling them from the
ready register), and the top's synchronized reset drove every register and
five partitions from one flop. place-2 ran on the RTL as committed with the
flow's first constraints; see runs/flow/placement.rst.

place-3 ran after the policy was made wider than its bank row to bring the die
to an aspect of 2.03; the edge slices then met their port budgets, and the
top's worst paths became the synchronized core reset into the partitions.
route-1 of the lane failed on the unbuffered ``scan_en``, one setup endpoint,
clock-pin slew and IR drop; route-2 buffered ``scan_en``, kept a 5 ps setup
margin and halved the M5/M6 strap pitch, and fails only the clock-pin slew.
The routed figures are signoff's own (setup at SS, hold at FF); see
runs/flow/routing.rst and the sign-off records there.

record-1 is the pair of recorded sign-off runs on the databases of commit
d664116 (runs/signoff-record.rst); the lane has one open item (clock-pin slew),
the policy four kinds (setup, hold, clock slew, electrical).

place-4 ran with the core reset's distribution flops (runs/flow/reset-distribution.rst)
on the earlier partition views. place-5 is this pass's flow from the same RTL,
with the views that leave M6 to the top (runs/flow/top-routing.rst). record-2 is
the pair of recorded sign-off runs after the routed repair stage
(runs/flow/routed-repair.rst, runs/signoff-record.rst). route-1 of the top
reached global route with no overflow after 34 iterations; its worst paths run
from mid-die ``scan_in`` ports to lane 1 over a 470 ps wire, and detailed
routing left six M6 shorts and spacing markers against the partitions' M6
shapes over the policy.

signoff-1 is ``signoff run signoff/top.toml -j 8`` on route-1's database
(flow of commit 3d7fdd0); runs/signoff-record.rst has its check lines and
signoff/pending its misses. place-6 and route-2 are the second pass of the
top's floorplan (commit 3a49654: no core stripes over the partitions, scan
ports by their partitions). Its placement misses the 5% rule by 25 ps on the
APB held address into the read data, its global route after repair read
+5.1 ps, and its extracted routes -59.3 ps before and -62.8 ps after one
round of repair (runs/flow/top-routing.rst). It has no GDS or sign-off run
yet.

record-3 is ``signoff run signoff/policy.toml -j 3 --record`` on the policy
that the flow of commit faba5f9 rebuilt. place-7 and cts-7 are the top's
third pass (commits faba5f9 and 65145ab, runs/flow/top-routing.rst): repair's
fanout cap took the held APB address from a chain of 25 repeaters to a tree,
and the views' insertion delay at the registers' mean took the top's tree
from 21 delay buffers to 11. route-3w widened the partitions' M6 blockages to whole
gcells, which closed M6 over the policy, and was reverted (commit 65145ab).
route-3 is the same pass on the real shapes; its global route was stopped
after 66 overflow passes, and a three-pass route of its database gives the
overflow and timing figures of its row (runs/flow/top-routing.rst).

route-4 and signoff-4 are the fourth pass (commit 5df3aa2), whose views give
the top the partitions' M6 shapes as drawn; route-5 and signoff-5 the fifth
(commit 0d74f7e), on views with derated, slew-indexed input checks
(runs/flow/top-routing.rst). record-4 is the pair of recorded sign-off runs
of both partitions on the grid that leaves no supply via at an SRAM's pin
edge (runs/signoff-record.rst). place-9 to signoff-6 are the sixth pass
(commit 6c7c1dc): the partition clock pins on repeater chains, DRC clean, and
setup lost on the configuration nets that cross the policy
(runs/flow/top-routing.rst, Sixth pass). eco-1 is flow/lib/eco.tcl as ``make eco-top-trial`` runs it, at 6 threads,
on a copy of route-6: it lowered TNS but worsened the
worst path, so it stays outside the flow and sign-off judged route-6. runs/layout/top_place.png is
place-9 and top_route.png route-6. lane-7 to route-7e are the seventh pass
(runs/flow/top-routing.rst, Seventh pass; runs/signoff-record.rst); the
README's picture, runs/layout/top_gds.png, is route-9a's GDS (ninth pass; runs/flow/top-routing.rst, Ninth pass), earlier route-8c's GDS with the
partitions in place (``make pictures``), beside lane_gds.png and
policy_gds.png. lane-eco-1, lane-eco-2 and lane-eco-9 are the lane's ECO stage and
top-eco-1 and top-eco-9a the top on it (runs/eco.rst). lane-9 to signoff-9b are
the ninth pass (runs/flow/top-routing.rst, Ninth pass). lane-10 to top-eco-10b are
the tenth pass, every level built from an empty build folder
(runs/flow/top-routing.rst, Tenth pass; runs/eco.rst). release-11a is the release build, one make signoff from an empty build
folder, and route-11b, signoff-11b and top-eco-11b the top built again on the flow fixes
that it called for (runs/flow/top-routing.rst, Release build and Eleventh
pass). route-12a is the top on the placement and clock-plan changes
that run 11b's own figures called for, and release-12 the second release
build, one make signoff from an empty build folder on that flow, which
passes at every level and in both revisions (runs/flow/top-routing.rst,
Twelfth pass and Second release build). power-0 rebuilds release 1.0 as the
power baseline, and power-1 and power-2 are the builds with the SRAM clock
gates (runs/power.rst, Release 1.1: SRAM clock gates). The layout pictures
runs/layout/lane_gds.png, policy_gds.png and top_gds.png are now power-2's
GDS (``make pictures``). release-1.1 is the release 1.1 build, one make
signoff from an empty build folder on commit b5e8c43, which passes at every
level and in both revisions (runs/power.rst, Release 1.1 build); ``make
pictures`` on it writes the three layout pictures byte for byte as
committed. keyhash-0 and keyhash-1 are the builds of the new key hash, the
bump rule and the own checks that fail on a miss (runs/keyhash.rst).
nulls-0 to nulls-2 are the builds of the null-byte mend (runs/nulls.rst); the
layout pictures of the lane and the top are now nulls-2's GDS, and the
policy's picture is unchanged.
