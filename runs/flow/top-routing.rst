Top global routing over the partitions
======================================

The top's first global route, on the partitions' views written with
``write_abstract_lef -bloat_occupied_layers``, did not converge. After ten
congestion iterations (``build/top/cts.odb``, 3 threads) it still had::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        471039   196775      41.77%       5 /  1 / 19378
    M3        580135   201258      34.69%       1 /  3 /  5432
    M4        445140   148641      33.39%       4 /  0 /  9958
    M7        274508     1781       0.65%       0 /  0 /     0

The overflowing gcells lay over the policy, with capacity 0, on nets such as
a configuration bus from the west channel to lane 2 and buffered wires from
the south channel to the north one. M7 carried almost nothing: the route
guides held 20 M7 segments in the whole design, and ``net883`` crossed the
policy on M3, where the view blocks every track.

Cause
-----

The global router closes the layer above a macro's top blockage as well. The
views block M1 to M6 over the whole partition, so M7 lost its capacity over
every partition too. Three trials on the same placement show it:

.. list-table:: M7 resources of the global router (original)
   :header-rows: 1

   * - Views
     - M6 resources
     - M7 resources
   * - M1 to M6 blocked whole
     - 412,094
     - 406,903
   * - partitions removed
     - 2,091,496
     - 1,913,811
   * - M6 blockage left out of the view
     - 962,264
     - 1,913,811
   * - M6 as the partitions' real shapes in the view
     - 797,019
     - 1,307,863
   * - M6 left out of the view, the real shapes as top blockages
     - 822,168
     - 1,913,811

Fix
---

The views (``flow/lib/views.tcl``) now block M1 to M5 whole and leave M6 to a
list of the partition's real M6 shapes (``<module>_m6.txt`` beside the LEF).
The top's floorplan turns each shape into a routing blockage of the top,
transformed by the partition's orientation (966 shapes for the five
instances), since blockages of the top's own do not close the layer above.
The top then routes M7 over the partitions and M6 between their M6 shapes.

.. list-table:: Overflow after 30 iterations, same placement
   :header-rows: 1

   * - Views
     - Total overflow
   * - M6 as real shapes in the view
     - 1,328 (M7 1,008, over the policy's logic band)
   * - M6 as top blockages
     - 0

Lowering the M7 adjustment from 0.25 to 0 left 1,395 overflows, since the
overflowing gcells had no M7 capacity to scale.

Not checked yet: detailed routing and DRC of the top on these blockages, and
the coupling of top wires over a partition to the partition's own wires,
which neither level's extraction sees.

Second pass of the floorplan
----------------------------

The first whole sign-off run of the routed top found an LVS short from VDD
to VSS through lanes 0 and 1: with M6 left out of the views, pdngen ran the
top's M5 and M6 core stripes over the partitions (32 VSS M6 stripes over each
lane). The floorplan now stands a whole M6 blockage over each partition
while pdngen runs and replaces it by the real shapes after it; the M6 stripes
over the partitions fall to none, and the M6-to-M7 vias onto each lane's
straps stay (240 VDD and 248 VSS over lane 0). The same pass puts the scan
ports of lanes 0 and 1 on the south edge west of the policy and those of
lanes 2 and 3 east of it, since the first route missed setup by 125 ps on a
470 ps wire from a mid-die ``scan_in`` to lane 1.

``FLOW_THREADS=10 tclsh flow/lib/stage.tcl top floorplan place report cts
groute``:

.. list-table:: Top, SS, func
   :header-rows: 1

   * - Stage
     - First pass (ps)
     - Second pass (ps)
   * - global placement WNS
     - -40.4
     - -78.1 (the APB held address into the read data, a two-period bound)
   * - global route WNS, before repair
     - -844.0
     - -484.0
   * - global route WNS, after repair
     - -125.0
     - +5.1
   * - global route hold after repair (SS, FF)
     - +24.7, +8.0
     - +12.1, +8.0
   * - overflow after 34 and 33 iterations
     - 0
     - 0

The placement figure of the second pass is 25 ps outside the 5% rule; global
route repair met it. Detailed routing of the second pass
(``stage.tcl top droute finish gds``, 12 threads) left 10 markers, which
fresh guides did not clear, and the extracted routes read far worse than the
global route's estimate:

.. list-table:: Second pass, finish stage on its own extraction
   :header-rows: 1

   * - Step
     - SS setup (ps)
     - SS TNS (ps)
     - Hold (ps)
     - Slew misses
     - Markers
   * - after detailed route
     - -59.3
     - -488.8
     - +12.6 (SS)
     - 23
     - 10
   * - after one round of repair
     - -62.8
     - -122.7
     - +13.2 (SS), -4.7 (FF)
     - 6
     - 19

The estimate at global route was 64 ps optimistic for the top, against 8 ps
for the lane. The FF pass was still running when this record was written,
and the second pass has no GDS or sign-off run yet; the figures of the top in
the README come from the first pass.

Third pass
----------

The third pass (commits faba5f9 and 65145ab) keeps the second pass's
floorplan and changes five things, each from a report of the second pass or
of the first routed top:

* Repair caps fanout at 16 at the top. The held APB address (``req_addr[3]``)
  drives about 400 read-mux loads in the channels, and ``repair_design``
  buffered it as a chain of 25 repeaters of 30 ps each, which was the whole
  -78.1 ps miss at placement.
* M8 and M9 straps go from 25 um to 12.5 um pitch for the IR drop over the
  policy (3.97% of VDD in the first routed top). The bump feed points are
  regenerated from the new straps (``make bump-sources``).
* The views give each partition's clock pin the mean clock latency of its
  registers as insertion delay (lane 212.0 ps, policy 303.1 ps at SS). The
  writer gave the span over every clock sink, SRAM pins included, and the
  tree builder balanced the top's registers against it, which clocked them
  52 to 98 ps after the partitions' registers. The tree now adds 11 delay
  buffers instead of 21.
* The top SDC times early paths through a view at 0.88 of its arcs. A view's
  clock-to-output arc holds the partition's late arrival, and the
  partition's own early arrivals are 0.878 to 0.895 of it, so the default
  0.95 read hold 7% optimistic at the partition outputs.
* Global route repairs the top's setup to 40 ps, since the second pass read
  +5.1 ps at global route and -59.3 ps on its extracted routes.

``FLOW_THREADS=8 tclsh flow/lib/stage.tcl top floorplan place report cts
groute droute finish gds``:

.. list-table:: Top, SS, func
   :header-rows: 1

   * - Stage
     - Second pass (ps)
     - Third pass (ps)
   * - global placement WNS
     - -78.1
     - -7.7
   * - after the clock tree and repair, setup (SS), hold (SS, FF)
     - -
     - +2.9, +8.7, +8.0

From build/top/reports/place_summary.txt and build/top/logs/cts.log::

    top: wns -7.7 ps, tns -8.5 ps, hold 22.5 ps, 20432 cells (0.0% SLVT), utilization 85.2%
    [INFO CTS-0036]  inserted 11 delay buffers
    clock: func before repair, SS setup -49.2 tns -1397.5 hold -68.4, FF setup 229.2 tns 0.0 hold -79.3
    clock: func after repair, SS setup 2.9 tns 0.0 hold 8.7, FF setup 255.9 tns 0.0 hold 8.0

A trial of the third pass also widened each partition M6 blockage in x to
whole router gcells plus 0.1 um, since every router marker of the second
pass stood in the gcell that holds a blockage edge, where no V6 landing fits.
It closed M6 over the policy: the global router's first passes left 986
gcells of horizontal overflow there with no capacity at all, and its overflow
passes then detoured the crossing nets, so setup at global route read
-852.5 ps before repair and -635.2 ps after it (groute.log)::

    route: global route, SS setup -852.5 tns -263748.0 hold -368.0, FF setup -344.3 tns -24459.8 hold -331.0
        final |       0 |    1389 |      348 |     17 |   323 |    +0.1% | -635.214 |   -14453.6 |  -157209.7 |   1806 | u_core_regs.g_counters\[1\].u_counters.keys\[42\]$_SDFF_PN0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
 The widening was taken out
(commit 65145ab), and the markers at the blockage edges stay open.

With the real shapes back, the third pass's global route was still removing
overflow after 66 passes (50 minutes at 8 threads, against 33 passes for the
second pass) and was stopped. A short global route of the same database (three
overflow passes, ``-allow_congestion``) shows where the demand lies, in
overflowed horizontal edges:

.. list-table:: Horizontal overflow after three passes
   :header-rows: 1

   * - Region
     - Edges with no capacity
     - Edges over capacity
   * - over the policy (M6 between its shapes)
     - 881
     - 501
   * - the south channel under the policy (APB slave, registers, rule sequencer)
     - 0
     - 509
   * - the channels between lanes and policy
     - 90
     - 0

Its estimate on those routes reads -26.4 ps at SS and -8.8 ps of hold at FF
before repair, so the placement itself is close; the cost comes from the
overflow passes' detours. The top needs more horizontal room across the
policy, for example M6 tracks that the policy leaves free in bands for the
top, and a wider south channel. Neither is built, and the third pass has no
routed figures.

Fourth pass
-----------

The third pass's overflow over the policy came from the views, not from the
design. ``write_abstract_lef`` bloats each shape by ten pitches and merges
the result unless it is given a bloat factor, so the policy's M6 blockages at
the top covered 56% of its area, where its own M6 wires and straps cover
24%. Sampled every 64 nm across the policy, 432 of 2,761 horizontal rows were
open against 2,175 with the shapes as drawn. The views now write the M6
shapes with ``-bloat_factor 0`` (commit 5df3aa2); nothing else changed.

``FLOW_THREADS=8 tclsh flow/lib/stage.tcl top floorplan place report cts
groute droute finish gds``:

.. list-table:: Top, fourth pass
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - Hold (ps)
     - Overflow or markers
   * - global placement
     - +4.5
     - 21.2
     - -
   * - clock tree and repair
     - +4.6
     - 9.6 (SS), 7.9 (FF)
     - -
   * - global route, after repair
     - +40.1
     - 10.3 (SS), 8.0 (FF)
     - 0 after 26 overflow passes (7 minutes)
   * - detailed route
     - -
     - -
     - 0 markers (13 minutes)
   * - routed repair, one round at each corner
     - +3.8
     - 12.5 (SS), 5.3 (FF)
     - 0 markers

From build/top/logs/groute.log and the stage log::

    Total          3779403        761517           20.15%             0 /  0 /  0
    route: global route after repair, SS setup 40.1 tns 0.0 hold 10.3, FF setup 218.5 tns 0.0 hold 8.0
    finish: SS after round 1, default setup 3.8 tns 0.0 hold 12.5, 35 slew and 0 capacitance violations
    finish: FF after round 1, default setup 201.9 tns 0.0 hold 5.3, 20 slew and 0 capacitance violations

``signoff run signoff/top.toml -j 8`` on this database passes setup, hold,
routing, IR drop (VDD 1.749%, VSS 1.711% at u_policy, against 2.5%) and LVS,
so four pending rows of the first pass are stale. It fails slew on 23 pins at
SS (worst ``_25312_/B`` 2.053 ns against 320 ps) and finds eight M4 spacing
markers (M4.S.2) in the windows that its deck ran.

The slew misses are the reset bypass. ``rst_n`` and ``test_mode`` each reach
16 reset muxes across the die (x from 7 to 392 um) through one buffer, and
repair_design skipped both nets at global route and after routing, since the
func mode's case analysis holds ``test_mode``. With the controls free, as the
repair after the clock tree already runs, one repair_design on the routed
database took those nets from 1,885 ps to 155 ps and the count of slew misses
from 81 to 24 (placement estimate). The split of slow loads after routing
made them worse, since it put one buffer at the centroid of loads on both
sides of the policy. The eight M4 markers lie on the policy's macro grid over
bank 5, at its VIA45 vias (policy coordinates x 123.07 to 123.11 um, y 100.66
to 107.57 um, every 2.304 um). They are inside the policy, whose own run did
not draw that window.

Fifth pass
----------

The fifth pass (commit 0d74f7e) rebuilds the top from synthesis on new
partition views and frees the test controls for its routed repair:

* Each view's setup and hold checks on an input are measured in the
  partition's own derated session and written as tables over the input's
  slew (5 to 320 ps). The writer gave nominal scalars at zero slew, so the
  views' hold checks were 10 to 27 ps short and their setup checks short by
  the slew of a long top wire. At zero slew the checks moved as follows
  (views stage log):

  .. list-table::
     :header-rows: 1

     * - Partition, corner
       - Hold, median and largest (ps)
       - Setup, median and largest (ps)
     * - lane, SS
       - +17.0, +20.8
       - +16.9, +41.1
     * - lane, FF
       - +10.0, +12.6
       - +9.8, +26.1
     * - policy, SS
       - +21.2, +27.0
       - +22.2, +49.0
     * - policy, FF
       - +12.8, +16.5
       - +13.2, +40.0

  The lane's ``lkq_ready`` hold check at FF reads 94.7 ps, as the
  partition's own ``report_checks`` gives it, against 84.9 ps before. The
  views fail when a port's check cannot be measured or replaced
  (``tests/faults/views_hold_removed.tcl``)::

      Error: views_hold_removed.tcl, 18 views: no scalar hold group for lkq_ready in build/flow-faults/views/jre_lane_FF.lib

* Early paths through a view take 0.83 of its arcs. Measured at 10 fF, the
  partitions' early arrivals are 0.830 to 0.892 of the arcs, which carry the
  late derate.
* repair_design at global route and after routing frees ``scan_en`` and
  ``test_mode`` at the top, as the repair after the clock tree does.

.. list-table:: Top, fifth pass
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - Hold (ps)
     - Overflow or markers
   * - global placement
     - -19.9
     - 15.9
     - -
   * - clock tree and repair
     - +8.8
     - 8.3 (SS), 8.1 (FF)
     - -
   * - global route, after repair (48 minutes)
     - -169.9
     - -28.2 (SS), -111.5 (FF)
     - 0 after 30 overflow passes
   * - detailed route
     - -
     - -
     - 0 markers (16 minutes)
   * - routed repair, one round at each corner
     - -28.6
     - 21.3 (SS), 4.5 (FF)
     - 0 markers, 4 slew misses at SS (35 before)

The reset bypass nets now meet the slew limit. The remaining setup misses are
six lane ``cfg_depth_limit`` inputs, where the derated, slew-indexed view asks
363 ps of setup at SS. The worst path shows two further faults of this pass
(SS, extracted)::

    1278.71 ^ wire3441/Y (BUFx16f_ASAP7_75t_SL)
    1401.94 ^ u_lane0/clk (jre_lane)          slew 409.51
     538.50 v u_core_regs.cfg_depth_limit[6]$_SDFFE_PN1P_/QN
    1042.84 ^ u_lane0/cfg_depth_limit[6] (jre_lane)   after 18 hold buffers
     -28.59   slack (VIOLATED)

The top's clock reaches lanes 0 and 1 through a repeater that the repair
after the clock tree placed in the south channel (wire3441, 145 um from
``u_lane0/clk``), so the clock pin sees a 409.5 ps slew. The view's insertion
delay is a figure at a sharp edge, so the lane's own tree then runs later
than the view says, which flat timing shows as hold misses into lanes 0 and 1
at FF (runs/flow/own-checks.rst). The top's repair padded the
``cfg_depth_limit`` paths with 18 hold buffers against the early view, and
setup then misses. The split of slow loads after routing also put a buffer
on the clock root (``slew_split_210514``), since it does not skip clock nets.
None of the three is fixed in this pass.

Sixth pass
----------

The sixth pass (commit 6c7c1dc) rebuilds every level from an empty build
folder, with three changes:

* The partitions' grid leaves out each VIA45 within 0.25 um of an SRAM's pin
  edge. The eight M4 markers of the fourth and fifth passes lay at the west
  end of policy bank 5's supply bars, where an M5 stripe crossed the bar ends:
  the SRAMs' M4 signal pins end 0.024 um inside that edge and the bars start
  at 0.048 um, and every 2.304 um a pin lies on a bar's track, so the via's M4
  stood 0.024 um from the router's wire on the pin, where M4.S.2 asks for
  0.040 um. The lane had stripes at both of its SRAMs' pin edges too, which
  its sampled windows had not drawn. The floorplan dropped 219 vias in the
  policy and 55 in the lane (floorplan logs), and fails when an SRAM would
  keep none; with the band widened to 20 um it stopped with
  ``floorplan: no VIA45 left on g_bank\[0\].u_bank.u_ram.u_sram after dropping those at its pin edge``.
  Both partitions sign off again, IR drop unchanged (runs/signoff-record.rst).
* The top's clock plan gives each partition's clock pin a chain of repeaters
  from the tree builder's driver, one every 70 um with the last 3 um outside
  the partition, and then delay buffers at the last repeater's input until the
  pin's offset from the mean arrival at the top's registers is within 5 ps of
  the builder's or later (cts log)::

      clock: u_lane0/clk -177.0 ps from the registers' mean (the builder's -190.6), 2 delay buffers, slew 22.8 ps
      clock: u_lane1/clk -183.6 ps from the registers' mean (the builder's -200.4), 2 delay buffers, slew 22.8 ps
      clock: u_lane2/clk -187.8 ps from the registers' mean (the builder's -202.2), 0 delay buffers, slew 22.2 ps
      clock: u_lane3/clk -197.2 ps from the registers' mean (the builder's -212.1), 1 delay buffers, slew 22.0 ps
      clock: u_policy/clk -277.1 ps from the registers' mean (the builder's -277.2), 0 delay buffers, slew 30.4 ps

  The tree builder's own macro clusters (``-macro_clustering_size 1``) were
  tried first and changed nothing: with six sinks its macro tree has no level,
  and the root drives every partition through long-wire repeaters.
* The routed repair's split of slow loads leaves clock pins alone, and the
  top repairs slew at global route to 20% under the limit.

``FLOW_THREADS=8 tclsh flow/lib/stage.tcl top synth scan floorplan place
report cts groute droute finish gds`` (the clock-tree stage run a second
time with the chains, 189 s):

.. list-table:: Top, sixth pass
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - Hold (ps)
     - Overflow or markers
   * - global placement
     - +13.0
     - 21.6
     - -
   * - clock tree and repair
     - +1.3
     - 15.1 (SS), 8.0 (FF)
     - -
   * - global route, before and after repair (47 minutes)
     - -435.3, then -73.2
     - -116.9 and -121.2, then 10.0 (SS) and 7.7 (FF)
     - 0 after 27 overflow passes
   * - detailed route
     - -
     - -
     - 0 markers (15 minutes)
   * - routed repair, one round at each corner
     - -82.6
     - 7.4 (SS), -4.6 (FF)
     - 0 markers, 2 slew misses at SS (19 before)

``signoff run signoff/top.toml -j 8`` on this database ends SIGNOFF FAIL:
26 checks pass, DRC among them (no marker on the 160 windows that the deck
ran, where the fourth and fifth passes had eight), with IR drop, LVS,
routing and clocks; it fails setup (-82.6 ps at SS on 31 of 8,038 endpoints,
-750.6 ps in all), hold (-4.6 ps at FF on one scan input) and the pending
row of the M4 markers, which nothing fails under now; slew is open on two
pins (wire2781/A 367.0 ps at SS) and the record on the top's first pass.

The worst setup paths are the configuration registers' nets to lanes 2 and
3 (sign-off's own report)::

     596.3 v wire2808/Y (BUFx16f_ASAP7_75t_SL)
     942.2 v u_lane2/cfg_depth_limit[7] (jre_lane)      346.0 ps on one net, slew 1,041.6 ps
    -492.6     library setup time
     -82.6     slack (VIOLATED)

The repeater stands by the configuration registers, west of the policy, and
the net (72.7 fF) then crosses the policy to lane 2 with nothing on the way,
so the pin sees 1,042 ps of slew (1,140 ps at ``u_lane3/cfg_fill[6]`` in the
ECO step's session below) and the view's
setup check, whose table ends at 320 ps, rises with it. The views give their
inputs no max_transition, so sign-off's slew check does not judge these pins.
The next group, lane 2's status outputs into its counters (-44.9 ps), runs
from a clock branch that carries a split buffer of the routed repair
(``slew_split_310479``, 42.2 ps): the repair tests a pin's Liberty clock
attribute, which a clock buffer's input does not carry.

The chains keep the partitions' clock pins at 22 to 34 ps of slew on the
extracted routes (fifth pass: up to 409.5 ps), but the branches then run
later than the tree builder balanced them on placement estimates::

    registers' mean 514.9
    u_lane0/clk -90.8 ps from the registers' mean, slew 22.1     (builder: -190.6)
    u_lane1/clk -103.3 ps from the registers' mean, slew 22.4    (builder: -200.4)
    u_lane2/clk -153.9 ps from the registers' mean, slew 22.1    (builder: -202.2)
    u_lane3/clk -164.0 ps from the registers' mean, slew 21.7    (builder: -212.1)
    u_policy/clk -195.4 ps from the registers' mean, slew 33.9   (builder: -277.1)

(SS, the routed repair's SS database and extraction.) So the offsets are
to be measured again on global-route parasitics and the delay buffers set
there, before the repair at global route pads hold against them.

A routed ECO step (flow/lib/eco.tcl) ran once on a copy of this database,
``ECO_OUT=build/top-eco``: it buffered 52 inputs whose slew was over the
limit or, at a partition pin, over 150 ps, halfway along each net, then
repaired setup with every move, rerouted 120 nets (0 markers) and extracted.
TNS at SS went from -750.6 to -200.3 ps and lane 2's counter paths closed,
but the worst path went from -82.6 to -95.5 ps (``u_lane3/cfg_fill[6]``):
the buffers meant for the middle of the nets over the policy were legalized
into channels far from their nets. The step is not part of the flow, and
sign-off judged the database before it. A first version that also took the
split buffers off the clock nets was stopped: without them the clock pins
of the tree's dummy loads, a clock gate and link registers went over the
slew limit.

Seventh pass
------------

The seventh pass rebuilds the lane and the top on new RTL (commits 26d9f55
to 82c9f28), writes every partition's views with the flow of commit 6f18697,
and keeps the policy's routed database, whose RTL did not change:

* The lane registers ``cfg_depth_limit`` and ``cfg_fill`` at its input, and
  the classifier takes the document's limit and the blanker's headroom from
  registers at the load of the document's first beat (review findings E1 and
  E2). Every depth path now starts at a flop. The lane's own worst setup
  slack at its configuration pins went from +5.3 ps (``cfg_depth_limit[8]``
  into ``u_tracker.path[24]``, the lane's worst path, fifth and sixth
  passes) to +443.1 ps (``cfg_depth_limit[1]``), and the lane signed off at
  +12.8 ps setup and +5.3 ps hold (runs/signoff-record.rst).
* Each lane's configuration pins are driven by a copy of its ``LANE_CFG``
  fields that checks the write against its own values and its lane's idle
  flag. At placement the copies stood in the channel beside their lanes
  (lane 0 at x 99, lane 3 at x 297 um). A first version took its load
  strobe from the register block's check, and missed by 248 ps at
  placement: the strobe ran from lane 2's ``sts_idle`` to the register
  block by the APB pins and back across the die to the copy of lane 3.
* The partition views state ``max_transition`` on inputs and
  ``max_capacitance`` on outputs. Run on the sixth-pass top, sign-off's slew
  check then reports the 27 configuration pins of lanes 2 and 3 (up to
  1.14 ns at ``u_lane3/cfg_fill[6]``) that the old views let pass.

The first run (7a) used the clock plan and routed repair of the sixth pass
(``FLOW_THREADS=8 tclsh flow/lib/stage.tcl top synth scan floorplan place
report cts groute droute finish gds``):

.. list-table:: Top, seventh pass, run 7a
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - Hold (ps)
     - Overflow or markers
   * - global placement
     - -131.1 (APB read-back, a 2-cycle path)
     - 14.5
     - -
   * - clock tree and repair
     - -15.6
     - 8.3 (SS), 8.0 (FF, after the shift repair)
     - -
   * - global route, before and after repair (50 minutes)
     - -456.3, then -23.3
     - -107.1, then 21.6 (SS) and 7.6 (FF)
     - 0, global route 15 minutes
   * - detailed route
     - -
     - -
     - 0 markers
   * - routed repair, one round at each corner
     - -242.2 (-89.2 before the SS round)
     - 20.3 (SS), 5.1 (FF)
     - 0 markers

``signoff run signoff/top.toml -j 8`` on 7a ends SIGNOFF FAIL with 26 checks
passed (DRC on its 160 windows, LVS, IR drop, levels and the die-area goal
among them, 78,292 um2 against at most 78,611); hold passes at every corner
and mode. It fails setup at SS by 224.3 ps on 6 of 8,188 endpoints (TT
-5.0 ps on one), the port skew at SS (56.5 ps against 53.3) and the clock
slew at TT on two counter flops (126.6 ps against 60); slew is over on three
repeater inputs (``wire874/A`` 387.0 ps). No partition pin is over its limit
now. The configuration pins of lanes 0 to 3 have +227.5 to +345.1 ps of
setup slack at SS and at most 76.7 ps of slew (sixth pass: -82.6 ps and
1,042 ps), and scripts/long_nets.tcl finds no partition pin over 320 ps among
the 955 top nets of 100 um or more (worst ``u_lane2/scan_in[3]``, 293.7 ps).

The misses come from the clock and the routed repair, not from the
configuration nets::

    626.0 ^ u_core_regs.g_counters[0].u_counters.beats[27]/CLK   register tree
   1568.4 ^ u_core_regs.ack_rdata[27]/CLK  (clock_gate_0 behind 11 delay buffers)
     63.5 ^ slew_split_011083/Y (BUFx12f)  on the clock root, from the routed repair
   1330.2 v wire874/Y  176.8 ps on one repeater, slew 387.0 ps at its input
   -224.3   slack (VIOLATED)

On the extracted routes the register tree reaches its flops at about 600 ps
(placement estimate about 210 ps), the routed repair put split buffers on the
clock root again (``slew_split_011083``, ``slew_split_111084``,
``slew_split_211085``), and it chained BUFx2 repeaters on the read-back
path, which made the SS round worse (-89.2 to -242.2 ps). The fixes are the
clock plan's balance on global-route parasitics and the repair that leaves
clock nets alone, in run 7b.

Runs 7b to 7d took the flow of commit d4ff371 from the clock tree on: the
routed repair leaves clock nets alone, and the clock plan balances the
partition clock pins on global-route parasitics. On the sixth pass's
database that flow ended the routed repair at +16.8 ps SS setup and +5.0 ps
FF hold, and its boundary skew was +29.3, +0.7, -0.4, +9.4 and +28.8 ps at
SS for lanes 0 to 3 and the policy (against -173.0 to -81.2 before). On the
seventh pass's placement it did not converge:

* 7b: after the tree, SS setup -46.6 ps and hold 23.8 (SS), 5.1 ps (FF). The
  tree builder placed the register tree's root (``clkbuf_regs_0_clk``) at
  (198.3, 189.5) um, 190 um from the ``clk`` pin at (248.4, 0), and on global
  routes the port's own net reached it at 437.5 ps of slew
  (``clkbuf_0_clk/A`` 505.6 ps). The top's registers beside the partitions
  read 857 to 909 ps of clock latency (606 to 654 on placement estimates),
  and the plan left u_lane0/clk 93.7 ps and u_policy/clk 48.2 ps late with
  no delay buffer to take out. SS setup -567.4 ps and FF hold -128.7 ps
  after the plan, -72.7 ps on 5 endpoints after the setup repair. The run
  was stopped in hold repair.
* 7c: the roots moved beside the ``clk`` pin after the tree. The registers
  then read 1,011 to 1,064 ps on global routes, clock nets reached 994.5 ps
  of slew, and the plan stopped (``u_lane2/clk would need 19 delay
  buffers``).
* 7d: one BUFx12 beside the ``clk`` pin driving both roots. After the tree
  SS setup -64.7 ps, hold 25.5 and 7.7 ps; on global routes the registers
  read 849 to 900 ps, the chains' nets reached 814.6 ps of slew, and the
  plan stopped (``u_lane0/clk is 206.2 ps late with no delay buffer``).

Neither root change is kept (the port buffer stays out of the flow). In all
three the register tree's latency rises by about 250 ps from placement
estimates to global routes, twice the sixth pass's figure on the same flow,
and the chains' own nets detour; the cause was not found in this pass.

Run 7e took the routed repair of commit d4ff371 alone on route-7a's detailed
route (``stage.tcl top finish eco gds``). It left six clock pins over the
slew limit to the clock plan (``clkbuf_regs_0_clk/A``, ``clkbuf_0_clk/A``
and four more), which the flow before it had split, rerouted 123 nets, 117
of them on new guides, and ended its SS round at -210.9 ps setup and
-12.5 ps hold with 12 slew misses, no better than 7a's -242.2 ps on the
old repair. It was stopped in the FF round; 7a's database stays the
seventh pass's result.

Eighth pass
-----------

The eighth pass keeps the lane and the policy of the seventh pass and
rebuilds the top on new RTL and a new clock plan.

On a copy of the seventh placement, the committed flow of commit d4ff371 ran
to global route again (u_lane0/clk 116.8 ps late on global routes). The cause
of the latency was the register group's root: the tree builder stood
``clkbuf_regs_0_clk`` at the registers' centre, 190 um from the ``clk`` pin,
and the register tree's own root back beside the pin, so the clock ran 370 um
up and down again unbuffered. Standing the group root beside the tree root
took the registers' median latency from 767 to 531 ps on placement estimates
and from 857 to 647 ps on global routes. The chains to lane 3 and the policy
also read 320 and 299 ps of slew on their first 140 um stage.

.. list-table:: Top, eighth pass
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 8a
     - RTL 0953f8e (holding registers beside the counters); group root by the
       pin with a repeater chain through the channels to the tree root; chain
       stages every 70 um
     - tree stage: SS setup -79.8 ps, hold -316.7 ps after repair; the
       holding registers' gated branch ran 440 ps ahead of the register tree
   * - 8b
     - no clock gates at the top (commit b4f809f)
     - tree stage +1.7 ps SS setup, +21.7 / +7.9 ps hold at SS / FF; the plan
       on global routes within 13.2 ps at every partition; after repair
       -97.9 ps (the take fanned out to 192 holding registers)
   * - 8c
     - RTL b25e97e (the take registered beside each lane)
     - placement -47.6 ps; tree stage -30.1 ps, hold +14.9 / +8.0 ps; plan on
       global routes within 11.9 ps; after repair -76.6 ps, hold +4.2 ps;
       detailed route 0 markers; routed repair SS -56.7 then -106.2 ps, FF
       hold -9.3 then +3.6 ps; eco stage (105 repeaters) -80.2 ps

``signoff run signoff/top.toml -j 8`` on 8c ends SIGNOFF FAIL with 25 checks
passed, DRC and LVS among them. The port-register skew now passes (56.5 ps in
run 7a). It fails setup at SS by 80.2 ps on 36 endpoints, hold at FF by
1.9 ps on 38 input ports into the west edge slices, the clock-pin slew at TT
on two counter flops (83.9 ps), and ``levels``, since the partitions'
recorded runs predate the top RTL. One pin is over 320 ps at SS (322.7 ps).
The project's own checks on 8c: flat timing -80.2 ps at SS and -2.0 ps at FF,
boundary skew within 53 ps at SS, TT and FF, SLVT 0.7%, check-floorplan-top 7
of 7, scan shift 54 of 54, no partition pin over 320 ps on a long net.

The setup miss runs from ``u_core_regs.g_counters[3].u_counters.take_last``
into lane 3's holding registers::

    781.2 ^ take_last/CLK  on clkbuf_leaf_249_clk_regs, behind wire3482
    1632.5 v wire2803/Y    the take's net through 13 repeaters
    -80.2    slack (VIOLATED)

The placer spread the holding registers between lane 3 and the register
block, and the take's leaf runs 125 ps late, because the tree builder's
repeater ``wire3482`` at (294.6, 32.4) um drives 14 leaf buffers over 65 um
of the south edge. The two slow clock pins sit on the level-5 net
``clknet_5_11_0_clk_regs`` with no leaf buffer. The next steps are a region
for each lane's counter block beside the lane, and a clock-plan repeater for
any register clock pin over the clock slew limit, not only over 256 ps.

The lane rebuilt with the flow of this pass in a copy (clock tree to views)
signs off: ``signoff run signoff/lane.toml -j 4`` ends SIGNOFF PASS with 29
checks passed, +14.7 ps setup and +5.2 ps hold. The policy was not rebuilt.

Excerpt of ``signoff run signoff/top.toml -j 8`` on route-8c::

   FAIL  slack        27 of 30 items passed
         fail hold/func/FF: -0.001869 ns, s2_axis_tdata[57] to ...u_west_slice.entry[130]/D; 38 of 8942 endpoints miss
         fail setup/func/SS: -0.08019 ns, ...g_counters[3].u_counters.take_last/QN to ...held[34]/D; 36 of 8961 endpoints miss
   FAIL  clocks       14 of 17 items passed
         fail slew/func/TT: 83.915 ps (at most 60), u_core_regs.g_counters[0].u_counters.redacted[0]/CLK; 2 of 4114 pins over
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 2 items passed
   SIGNOFF FAIL top-base (not signed off): 25 passed; failed: slack, clocks, levels; open: electrical, record

Ninth pass
----------

The ninth pass rebuilds the lane and the policy on the current flow, so that
their recorded sign-off runs and the top stand on one RTL, and takes run 8c's
misses at their causes. Each fix was judged at placement or global route on a
copy of the top built on the seventh pass's policy views, before the final
run.

Causes found in run 8c and in the copy:

* **Counter take (setup, -80.2 ps in 8c).** Synthesis had merged the four
  lanes' take registers, whose input is the same net, into one:
  8c's netlist holds a single ``u_core_regs.g_counters[3].u_counters.take_last``,
  placed by the register block at (223.7, 4.6) um and loading all 192 holding
  registers. Commit 74d1e51 keeps the take register (``(* keep *)`` on its
  block in ``rtl/top/jre_lane_counters.sv``, as the lane configuration copies
  had it already). The top's synthesis now has four, and in the copy the take
  path is not among the worst paths at placement, clock tree or global route.
  The model, the vectors and the bench are unchanged (bench 11 of 11, the
  unit bench and the counter read fault as before).
* **Reset copies (copy, -217 ps at the clock tree).** The copy of the
  synchronizer's last stage for stream 3's east slice stood 352 um from its
  slice, beside two other copies whose bypass muxes share test-mode terms
  with it; its reset reaches lane 3's ``m_axis_tready`` through the slice's
  ready. Pinning each slice's copy in the slice's band through global
  placement dragged the shared terms, and with them the register block's
  copy, to the die edges (placement -727.0 ps), and was dropped. Commit
  b2964a6 instead moves each copy and the cells it drives, after global
  placement, to the centre of the pins they reset
  (``flow/top/placement.tcl``): placement -0.5 ps, clock tree stage +2.7 ps
  at SS after repair, hold +10.4 ps at SS and +4.8 ps at FF.
* **Repair at global route (copy, -255.9 ps).** The stage's one repair round
  ended at +40.2 ps by its own estimate and at -255.9 ps on the new routes:
  lane 1's ``sts_idle`` ran 220 um without a repeater, from a buffer that
  repair had stood on the net's old route. Commit dc7d275 adds two repair
  rounds of the top's own, each on the routes of the one before: -207.3 ps
  after the first, -0.6 ps after the second, and +10.7 ps at SS with hold
  +19.4 ps at SS and +5.9 ps at FF after the stage's round (8c: -76.6 ps).
* **Clock pin slew (83.9 ps at TT in 8c).** OpenSTA on 8c's final database
  and SPEF gives two register clock pins over 60 ps at TT:
  ``u_core_regs.g_counters[0].u_counters.redacted[0]`` (83.9 ps TT, 101.6 ps
  SS) on the level-5 net, and ``u_apb_slave.done_rdata[27]`` (78.6 ps TT,
  86.5 ps SS) at the end of leaf 5 of ``apb_pclk``; the eighth pass's record
  called both counter flops, which the second is not. Every other register
  clock pin stood at or under 50.1 ps at SS. The clock plan now repeats any
  register clock pin over 60 ps at SS on the global routes (commit
  74d1e51); in the copy ``clkrep_05421`` took 2 of the 6 loads of
  ``clknet_5_11_0_clk_regs`` (131.7 ps), and no register clock pin was left
  over the bound.
* **Input hold at FF (-1.9 ps in 8c).** The routed repair's FF round had
  ended at +3.6 ps, 5.5 ps better than sign-off read the same ports, since
  sign-off picks another reference register for the port budgets. The top's
  routed repair now repairs hold to 6 ps at FF (``finish_targets``).
* **One slew pin (322.7 ps in 8c).** The ECO stage reports slew against
  310 ps at the top (``eco_slew_limit``), 3% under the limit.

The partitions: the lane rebuilt with the current flow on 4 threads, in a
copy and again in the build folder, gave the same ``final.def``, ``final.v``
and views both times, and its ``signoff run signoff/lane.toml -j 4`` on the
current RTL ends SIGNOFF PASS (29 passed, +14.7 ps setup, +5.2 ps hold). The
policy was rebuilt from its clock tree on 6 threads. Its routed repair's FF
round stopped on DRT-1231 (the scan input of
``g_bank[5].u_bank.g_queue[1].u_queue.tag_store[22]`` without an access
point, beside a new hold buffer); the routed edit now takes that pin's net's
wires off and routes again (commit dc7d275). Make pins each level's thread
count (lane 4, policy 6, top 8), since routing repeats exactly only at a
fixed count.

The final run of the pass, run 9a, builds the top with the committed flow on
the rebuilt lane's and policy's views (``FLOW_THREADS=8 tclsh
flow/lib/stage.tcl top synth scan floorplan place report cts groute droute
finish eco gds``). The new policy views changed what the copy had shown at
global route:

.. list-table:: Top, run 9a
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - -529.1 ps on ideal clocks (the register block's reset copy into lane
       0's counters through a 108 fF fanout net); reset copy of stream 3's
       east slice moved 349.3 um by the placement hook
   * - clock tree
     - +6.5 ps SS setup after repair, hold +16.7 ps SS and +6.8 ps FF
   * - global route
     - -203.1 ps SS and -204.4 ps hold before repair: the registers beside
       the partitions run at 879 to 916 ps on global routes against 558 to
       595 ps on placement estimates; after the clock plan -262.6 ps, after
       the two rounds -78.2 ps, after the stage's round -78.6 ps with hold
       +27.1 ps at SS and -59.7 ps at FF
   * - routed repair
     - SS -47.6 ps after its round; FF hold -50.0 ps before its round

The cause of the late register tree is the route of its root nets. On the
global routes the ``clk`` port's net, whose two loads (``clkbuf_0_clk`` and
``clkbuf_regs_0_clk``) stand 2.5 um apart by the pin, leaves the south
channel on M7 up to y = 64 um over the policy and back, and so does the net
from ``clkbuf_0_clk_regs`` to the first level of the register tree
(``clkrep_net_25643``, to y = 47 um for loads at y = 7 um). OpenSTA on the
global routes gives ``clkbuf_0_clk_regs`` 95.3 fF of load and its load
``clkbuf_1_1_0_clk_regs`` 241.7 ps of delay. The south channel by the
``clk`` pin holds the APB port pins, the register block and the tree roots,
and the global router reports no overflow there yet sends these nets over
the policy. Routing the clock on M5 to M7 alone, on a copy of the tree
stage, changed nothing (register latency 935.8 against 908.1 ps, worst
setup -266.4 against -203.1 ps). What the root nets need, a route reserved
in the south channel or the roots moved out of it, was not tried in this
pass.

Through detailed route (0 markers), the routed repair and the eco stage, run
9a ends at +9.8 ps setup at SS (83 repeaters in 79 chains; -27.9 ps before
the eco stage, -47.6 ps after the routed repair's SS round, whose FF round
then added hold buffers on 1,837 nets) and +8.1 ps hold at FF on the flow's
extraction. ``signoff run signoff/top.toml -j 8`` on it passes setup at SS
(+9.8 ps), hold at FF (+8.7 ps), the clock-pin slew (47.9 ps at TT), the
electrical limits, DRC, LVS, IR drop (1.673%) and ``levels`` on the lane and
policy runs of this pass, and fails one target, the port-register skew.
The other failures it lists are the pending rows of run 8c that nothing
fails under any more; ``signoff/pending`` now holds run 9a's rows. The
project's own checks on run 9a: flat timing +23.1 ps setup at SS and +4.4 ps
hold at FF (views: +9.8 and +8.7 ps); boundary skew -70.3 ps at SS on lane 2
(over the 53 ps limit), -49.6 ps at TT and -36.3 ps at FF; SLVT 1.7%;
check-floorplan-top 7 of 7; scan shift 54 of 54; four-state reset 85 of 85;
no partition pin on a long net over 320 ps. The ECO lane merged into run 9a
(``make top-lane-eco``) adds no M6 shape, and its sign-off has the base top's
one miss.

Excerpt of ``signoff run signoff/top.toml -j 8`` on route-9a::

   FAIL  clocks       13 of 17 items passed
         fail port_skew/func/SS/clk: 0.10747 ns (at most 0.0533), u_core_regs.g_counters[2].u_counters.beats[25]$_SDFF_PN0_/CLK at 0.7968, mean 0.6893; 197 of 1197 port registers over
         fail port_skew/func/TT/clk: 0.096985 ns (at most 0.0533), ...; 106 of 1197 port registers over
         fail port_skew/func/FF/clk: 0.090682 ns (at most 0.0533), ...; 103 of 1197 port registers over
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.009843 hold_slack_ns=0.008717 timed_endpoints=18652 ...

The route of the clock's root nets follows from the global router's track
reserve. On copies of run 9a's tree stage (``global_route`` alone, then
OpenSTA on the global routes, 3 threads each), the latency of a register
beside lane 2 and the worst setup before any repair were:

.. list-table:: Global route of run 9a's tree stage, by layer adjustment
   :header-rows: 1

   * - Adjustment
     - Register latency (ps)
     - Worst setup (ps)
   * - 0.25 on M2 to M7 (run 9a)
     - 908.1
     - -203.1
   * - 0.25, clock on M5 to M7 only
     - 935.8
     - -266.4
   * - 0.10 on M2 to M7
     - 617.8
     - -11.8
   * - 0.35 on M2 and M3, none on M4 to M7
     - 609.3
     - -7.3

The flow now lets a level set its own adjustments (``groute_adjustments``),
and the top takes the last row (commit a114990). Run 9b is the top from its
global route on that flow, on run 9a's tree stage: global route +11.6 ps at
SS after repair, hold +19.9 ps at SS and +7.7 ps at FF, the registers beside
the partitions at 581 to 617 ps; routed repair SS +16.8 ps after its round,
then its FF round (hold -51.5 ps before it) put hold buffers on the input
ports' paths into the west slices, and the eco stage ended at -109.3 ps.
``signoff run signoff/top.toml -j 12 --only slack,clocks --out
build/signoff-top-9b`` (no sign-off, two checks) reads setup at SS -59.3 ps
on 49 endpoints (``s3_axis_tvalid`` into ``u_west_slice.entry[89]`` through
five hold buffers) and port-register skew 66.1 ps at SS, 60.9 ps at TT and
58.0 ps at FF (75 of 1,197 port registers over; run 9a: 107.5 ps, 197 over).
The hold misses on the west slices' input paths mean that their registers
ran late at FF against the port budgets' reference register, so their input
paths needed hold buffers at FF that then cost setup at SS. The top's
figures above are run 9a's; the tenth pass below replaces them.

Tenth pass
----------

The tenth pass builds every level from an empty build folder with the
committed flow at the pinned thread counts (lane 4, policy 6, top 8):
``make views-lane views-policy gds-lane gds-policy``, then ``make cts-top``
and ``tclsh flow/lib/stage.tcl top groute droute finish eco gds`` with
``FLOW_THREADS=8``, the same stages that ``make gds-top`` runs, split so that
the top could be judged at global route. The lane and the policy came out as
in the ninth pass: ``signoff run`` on each ends SIGNOFF PASS with the same
slack (lane +14.7 / +5.2 ps, policy +16.1 / +4.4 ps), and both runs are
recorded (``--record``).

The top's port-register skew is taken at its cause on the global routes.
Run 9b had shown that the tree builder's balance, made on placement
estimates, does not hold on the routes: the registers at the die edges run
late. On this pass's global routes, before any change, the 1,197 port
registers stood -19.7 to +62.2 ps from the mean arrival of the top's 3,871
registers at SS (153 of them over 40 ps), although every clock pin was under
its slew bound. The tree cannot be made faster, so the clock plan now delays
the rest of the tree to meet its latest port register (commit 3681e86):
each subtree of the register tree whose registers all stand at least one
step (28 ps, a BUFx4) before the latest port register waits behind as many
delay buffers as fit, from the root down, so that each buffer delays as much
of the tree as it can; subtrees that also clock a partition pin are left
alone, and the partition chains then follow the registers with their own
delay buffers. Three rounds, each on the routes of the one before.

.. list-table:: Top, tenth pass, at global route (SS, func)
   :header-rows: 1

   * - Run
     - Port registers from the mean
     - Delay buffers
     - After the stage's repair
   * - 10a (commit 3681e86)
     - -19.7 / +62.2 ps before; -55.3 / +17.1 ps after three rounds
       (27 port registers under -40 ps)
     - 358
     - setup +10.7 ps, hold +8.5 ps SS and +8.1 ps FF, 942 hold buffers
   * - 10b (commit 5748275)
     - -19.7 / +62.2 ps before; -15.0 / +14.3 ps after three rounds
     - 145
     - setup +38.7 ps, hold +22.0 ps SS and +7.7 ps FF, 526 hold buffers

In run 10a the leaves of the 27 early port registers each drive a dummy load
of the tree builder (``clkload*``, an inverter with no output), which the
step counted as a load outside the register tree and so left those leaves
without delay buffers. Commit 5748275 keeps such loads in their leaf; run
10b is the global route of the same tree stage on that flow. Its partition
clock pins end within 13.3 ps of their targets (7 delay buffers each), and
no clock pin is over its slew bound.

Run 10b through the later stages: detailed route 0 markers; routed repair
SS +6.3 ps before and +17.1 ps after its round, FF hold -8.1 ps before its
round (run 9b: -51.5 ps) and +1.6 ps after it (446 hold buffers); eco
stage 95 repeaters in 95 chains, +8.6 ps at SS and +1.9 ps hold at FF on
the flow's extraction; GDS.

``signoff run signoff/top.toml -j 8 --record`` on run 10b (RTL of commit
74d1e51, flow of commit 5748275, build/signoff/top-base) ends
``SIGNOFF PASS top-base: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``, and its figures are recorded in
runs/signoff.csv:

.. list-table:: Top, run 10b, sign-off
   :header-rows: 1

   * - Figure
     - Run 10b
     - Run 9a
   * - Setup at SS (func)
     - +30.1 ps
     - +9.8 ps
   * - Hold at FF (func)
     - +1.9 ps
     - +8.7 ps
   * - Port-register skew, clk, func (SS / TT / FF)
     - 30.3 / 25.6 / 23.1 ps, 0 of 1,197 over 53.3 ps
     - 107.5 / 97.0 / 90.7 ps, 197 over
   * - Mean register arrival at SS
     - 646.3 ps
     - 689.3 ps
   * - Clock-pin slew at TT
     - 36.6 ps
     - 47.9 ps
   * - IR drop
     - 1.673%
     - 1.673%
   * - DRC, LVS
     - pass, pass
     - pass, pass

Excerpt::

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   figures: ... setup_slack_ns=0.03008 hold_slack_ns=0.00188 timed_endpoints=18652 ...
   SIGNOFF PASS top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The hold margin at FF is thin: 1.9 ps on the flow's extraction and at
sign-off alike. The routed repair's FF round ended at +1.6 ps against its
target of 6 ps (446 hold buffers, ``-max_buffer_percent 10``). It is not a
miss, but a later change that moves the top's clock by a few picoseconds
can turn it into one.

The project's own checks on run 10b (``make -k flat-timing clock-skew-top-SS
clock-skew-top-TT clock-skew-top-FF slvt-share-top long-nets
check-floorplan-top``, ``scripts/scan_shift.sh top --netlist
build/top/final.v``, ``scripts/reset_xcheck.sh``, one thread each): flat
timing +23.1 ps setup at SS and +1.9 ps hold at FF, no violation (views:
+29.9 and +1.9 ps); boundary skew, the top's registers against each
partition's port registers, at most 15.9 ps at SS (lane 0), 25.4 ps at TT
(lane 3) and 33.4 ps at FF (lane 3), all within 53 ps (run 9a: -70.3 ps at
SS on lane 2); SLVT 0.4% of the top's cells; no partition pin on a long net
over 320 ps (697 nets of 100 um or more); check-floorplan-top 7 of 7 with
4,117 of 4,117 registers on chains; scan shift 54 of 54 chains; four-state
reset 85 of 85.

Repeatability of the build: the top's stages from placement to the tree
ran on the clock plan of commit 3681e86, and only the stages from global
route on commit 5748275. In a second worktree at commit 5748275, with a copy
of this build, ``make gds-top`` ran the placement, report and tree stages
again (their input hashes had changed with ``flow/top/clock.tcl``); the new
``cts.odb`` was equal byte for byte to the one the run had used, so the
stage runner found global route and every later stage up to date, and the
two ``final.def`` are equal. ``make bump-sources`` on the same floorplan
moved four of the 102 VDD feed points from x = 234.28 to 221.78 um, the
other strap at the same distance from the bump (the committed file dated
from the third pass); the regenerated file is committed, and
``signoff run signoff/top.toml --only ir`` on it reads 1.673% as before
(build/signoff-top-ir, no sign-off). The whole-run verdict above was read
with the earlier file.

