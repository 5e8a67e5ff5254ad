Zeravshan-JRE integration guide
===============================

The engine reaches the chip as one hard block, ``jre_top``, a rectangle with
the policy partition in the middle, two lanes on each side of it and the top's
own logic in the channels between them. Stream inputs enter on the west edge,
stream outputs leave on the east edge, and APB, clocks, resets and test pins
sit on the south edge. Nothing of the chip may route across the block, and its
supply comes in from bumps that stand on its own M9 straps. This guide gives
what you need to place the block, connect it and time it. The function behind
the ports is in the Zeravshan-JRE specification, and the ports and registers
are tabled in the Zeravshan-JRE interface document.

Hand-off views
--------------

``make handoff`` writes the views of the base revision into
``build/handoff/base/``, and ``make handoff-eco`` those of the ECO revision into
``build/handoff/eco/``. Each target reads the top's routed database and GDS
and the partitions' views and netlists, writes the files below, reads every
one of them back in fresh sessions and fails on a file that is missing, empty
or unreadable. The folder's ``manifest.txt`` names the database it came from
and lists every file with its size and checksum.

=========================  ==========================================================
File                       Contents
=========================  ==========================================================
``jre_top.gds``            merged layout of the engine, the partitions included
``jre_top.lef``            abstract, class ``BLOCK``, with ``VDD`` and ``VSS`` pins on
                           the supply grid and every layer from M1 to M9 blocked
``jre_top_SS.lib``,        timing models in mode ``func``, one for each corner
``_TT.lib``, ``_FF.lib``
``jre_top.v``              the top's netlist, which instantiates ``jre_lane`` four
                           times and ``jre_policy`` once
``jre_lane.v``,            the partitions' netlists
``jre_policy.v``
``jre_top.spef``           the top's parasitics
``jre_lane.spef``,         each partition's parasitics, for every instance of it
``jre_policy.spef``        (``read_spef -path u_lane0`` and so on)
``jre_top_func.sdc``,      the top's constraints in each mode, with the
``jre_top_shift.sdc``      reference registers of this database written out
=========================  ==========================================================

By default the targets read ``build/top``, ``build/lane`` and ``build/policy``
(``build/lane-eco`` for the ECO revision). To take them from elsewhere, set
``HANDOFF_TOP`` (a folder with ``final.odb``, ``final.spef`` and ``final.v``),
``HANDOFF_GDS``, ``HANDOFF_LANE`` and ``HANDOFF_POLICY``, or their
``HANDOFF_ECO_`` forms. ``make handoff-check`` reads an existing folder back
without writing it.

The read-back checks are these: the abstract and the three models read in one
session and list the same pins, the netlists link flat with no black box and
have the abstract's ports, each mode's SDC reads on that netlist without a
warning, every SPEF reads onto it and the engine then times, and the GDS has
``jre_top`` as its one top cell, spans the abstract's outline, places four
lanes and one policy, and holds each partition exactly as the partition's own
GDS does.

Note the following about the views:

* The SRAMs are the kit's fakeram views (``fakeram7_256x34``,
  ``fakeregfile_128x64``, ``fakeram_256x128``). Their cells have no layout in
  ``jre_top.gds``, and every figure that rests on their timing or power is an
  estimate. You must replace them with the real memories before tape-out.
* The flow extracts one RC set, since the kit's extraction rules hold one
  model. The same ``jre_top.spef`` serves SS, TT and FF, as it does in
  sign-off.
* The models cover mode ``func`` only. Time scan shift on the netlists and
  SPEF with ``jre_top_shift.sdc``.
* The models' setup and hold checks are tables over the input's slew (5 to
  320 ps) and include the engine's derates. The clock-to-output and
  combinational arcs include none, so derate the ``jre_top`` cell yourself as
  the engine's SDC derates its own cells (0.95 early, 1.05 late). ``rst_n``
  keeps a scalar check, because the SDC bounds it by a path delay instead.
* Each clock pin's insertion delay in the models is the mean clock arrival at
  the engine's registers, which the port budgets below count from.
* Every input states a ``max_transition`` and every output a
  ``max_capacitance``, taken from the limits of the engine's own cells at that
  pin, which sign-off holds the engine to. Your nets must keep within them.

Placement
---------

The outline follows the partitions. The top's floorplan
(``flow/top/floorplan.tcl``) puts a 9.5 um channel around and between them, so
the die is four channels, two lane widths and the policy's width across, and
two channels and the policy's height up. The top's DEF in the nulls-2
build (the record Null bytes inside keys) gives a die of 397.764 x
196.830 um and the origins and pin positions in the tables below. The size of
each build is the ``SIZE`` line of its ``jre_top.lef``.

============  ==============  ============  ===================  ===========
Instance      Module          Place         Origin               Orientation
============  ==============  ============  ===================  ===========
``u_lane0``   ``jre_lane``    west, north   9.504, 103.200 um    R0
``u_lane1``   ``jre_lane``    west, south   9.504, 9.510 um      MX
``u_policy``  ``jre_policy``  middle        105.312, 9.504 um    R0
``u_lane2``   ``jre_lane``    east, north   301.956, 103.200 um  MY
``u_lane3``   ``jre_lane``    east, south   301.956, 9.510 um    R180
============  ==============  ============  ===================  ===========

The engine routes signals on M1 to M7 and carries its supply on M8 and M9, so
the abstract blocks every layer over the block. The blockages cover the extent
of the block's own shapes, which stops short of the north edge (by 0.811 um on
every layer in the abstract of release 1.3, by 0.955 um in that of release
1.2, and by 0.763 um in those of release 1.0 and release 1.1, each written by
``make handoff`` on a clean checkout of its commit), so give the block a
routing halo of your own. Route
the chip's nets to its pins from outside the outline, and keep your own supply
grid off the block except where it joins the engine's M9 straps.

Pins
----

Signal pins sit on the die edge, on M4 on the west and east edges and on M5 on
the south edge, 0.4 um long and 0.024 um wide, on the 48 nm track grid. No
pin is on the north edge. Every stream stands at the height of the channel
that it runs in, so that streams 0 and 2 enter and leave in the north half and
streams 1 and 3 in the south half. Within a stream the pins run in this order
from south to north: ``tdata[0]`` to ``tdata[63]``, ``tkeep[0]`` to
``tkeep[7]``, ``tlast``, ``tready``, ``tvalid``.

Positions are from the nulls-2 build's DEF, along the edge from its south or
west end:

.. list-table::
   :header-rows: 1
   :widths: 10 60 20 10

   * - Edge
     - Pins in order
     - Position (um)
     - Layer
   * - west
     - ``s3_axis_*``
     - 2.604 to 45.228
     - M4
   * - west
     - ``s1_axis_*``
     - 50.796 to 93.420
     - M4
   * - west
     - ``s0_axis_*``
     - 99.996 to 142.620
     - M4
   * - west
     - ``s2_axis_*``
     - 149.244 to 191.868
     - M4
   * - east
     - ``m1_axis_*``
     - 2.604 to 45.228
     - M4
   * - east
     - ``m3_axis_*``
     - 50.796 to 93.420
     - M4
   * - east
     - ``m2_axis_*``
     - 99.996 to 142.620
     - M4
   * - east
     - ``m0_axis_*``
     - 149.244 to 191.868
     - M4
   * - south
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[7]``, ``scan_out[7]`` (lanes 0 and 1)
     - 7.980 to 97.260
     - M5
   * - south
     - ``apb_paddr[0]`` to ``[11]``, ``apb_pclk``, ``apb_penable``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_presetn``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[0]`` to ``[31]``, ``apb_pwrite``, ``clk``, ``irq``, ``rst_n``, ``scan_en``, ``test_mode``
     - 108.972 to 255.132
     - M5
   * - south
     - ``scan_in[16]``, ``scan_out[16]`` to ``scan_in[24]``, ``scan_out[24]`` (policy and top)
     - 256.812 to 285.372
     - M5
   * - south
     - ``scan_in[8]``, ``scan_out[8]`` to ``scan_in[15]``, ``scan_out[15]`` (lanes 2 and 3)
     - 300.444 to 389.724
     - M5

``flow/top/floorplan.tcl`` and ``flow/lib/pins.tcl`` place the pins. A new
lane or policy outline moves them with the die, so take the positions of
each build from its abstract.

Clocks
------

========  ============  =================  ============  ===========================
Clock     Port          Period, ``func``   Period,       Source
                                           ``shift``
========  ============  =================  ============  ===========================
clk       ``clk``       1.066 ns           10 ns         the chip's 937.5 MHz core
                        (937.5 MHz)                      clock, on which the stream
                                                         sources and sinks run too
apb_pclk  ``apb_pclk``  10 ns (100 MHz)    10 ns         the APB bus that carries
                                                         software's accesses
========  ============  =================  ============  ===========================

The two clocks are asynchronous. Every crossing between them is inside the
engine, through two-flop synchronizers, so you need no relation between
their edges. The constraints use 32 ps of setup and 8 ps of hold uncertainty
on both. Each clock pin drives the engine's own tree, which also reaches the
partitions' clock pins on repeater chains, so you deliver each clock at one
pin only. Keep its slew within the pin's ``max_transition`` and balance the
chip's tree to the insertion delay in the models.

Resets
------

Both resets are active low, may be asserted at any time without a clock
edge, and pass through a two-flop synchronizer in their own domain for both
assertion and release. Either can be asserted alone.

=================  =========  ======================  ====================================
Reset              Domain     Minimum low time        Effect
=================  =========  ======================  ====================================
``rst_n``          ``clk``    24 ``clk`` cycles       clears the lanes, the policy (which
                                                      then clears the rule table for 256
                                                      cycles), the stream slices and the
                                                      core registers
``apb_presetn``    apb_pclk   4 ``apb_pclk`` cycles   clears the APB side and drops
                                                      ``irq``, while the core keeps
                                                      running
=================  =========  ======================  ====================================

Hold ``scan_en`` and ``test_mode`` low in functional operation. With
``test_mode`` high the core reset bypasses its synchronizer, so that the
tester drives it directly.

Power and bumps
---------------

The engine has one supply pair, ``VDD`` and ``VSS``. Its grid runs from the
rails on M1 and M2 through M5, M6 and M7 straps to M8 and M9 straps 1.6 um wide
at a 12.5 um pitch for each rail, which the abstract lists as the ``VDD`` and
``VSS`` pins. Each rail is fed from its own bump array, with one bump every 50 um,
tightened to 35 um over the policy's bank row. The ``VSS`` array sits half a
pitch east of the ``VDD`` array, and over the bank row half a pitch north as
well. Each bump stands on an M9 strap of its rail under a 16 um square pad and
feeds it at three points 6 um apart. A bump takes the nearest strap of its rail
that keeps its pad at least 16 um from every other pad in x or in y, which
moves it by less than one strap pitch from its array site.
``scripts/bump_sources.tcl`` writes those points from the top's floorplan into
``signoff/top.power.toml``, which holds 34 bumps for ``VDD`` and 32 for
``VSS``, and fails when two pads come closer. To check a copy of that file,
run ``BUMP_CHECK=<file> tclsh scripts/bump_sources.tcl``.

Sign-off allows the engine 2.5% of static IR drop at its top and 0.5% inside
each partition, out of 3% for each rail. That budget assumes the supply at the
bump points, so your package and bump plan must place a bump at each point of
``signoff/top.power.toml``, or feed the M9 straps at least as densely.

Constraints and budgets
-----------------------

``jre_top_func.sdc`` and ``jre_top_shift.sdc`` are the top's constraints
(``constraints/top.sdc``) as sign-off reads them, resolved on the database
they came from. An input delay is the time spent outside the engine, counted
from the clock edge at the engine register nearest its clock's mean arrival
(``-reference_pin``). So each budget below is your share of the period, and
the engine's share starts at the insertion delay in the models.

.. list-table::
   :header-rows: 1
   :widths: 44 14 20 8 14

   * - Ports
     - Clock
     - Outside, ``func``
     - Hold
     - ``shift``
   * - ``sN_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid`` in, ``sN_axis_tready`` out
     - clk
     - 480 ps
     - 0
     - 4 ns
   * - ``mN_axis_tready`` in, ``mN_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid`` out
     - clk
     - 430 ps
     - 0
     - 4 ns
   * - ``apb_*``, ``irq``
     - apb_pclk
     - 4 ns
     - 0
     - 4 ns
   * - ``scan_in[23:0]``, ``scan_out[23:0]``, ``scan_en``, ``test_mode``
     - clk
     - 426 ps
     - 0
     - 4 ns
   * - ``scan_in[24]``, ``scan_out[24]``
     - apb_pclk
     - 4 ns
     - 0
     - 4 ns
   * - ``rst_n``
     - none in ``func``, clk in ``shift``
     - at most 1.066 ns to its synchronizer
     - none
     - 4 ns

Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs see 10 fF. The
crossings between the two clocks are bounded inside the engine to one core
period (two for the held APB words) and have no hold check, and they involve
no port.

Revisions
---------

The engine has two revisions, which differ only inside the lane. The ECO
revision is one patch on the lane (Lane ECO revision) and keeps its ports,
pins, outline and clock tree, so both revisions share the abstract, the pins
and the SDC. Their GDS, lane netlist, lane SPEF and timing models differ.

==========================  ===============================  ===================================
Nesting past the depth      Base                             ECO (fail-closed)
limit
==========================  ===============================  ===================================
Bytes from the overflow     pass unchanged, so values past   every string and scalar byte, keys
byte to ``tlast``           the limit leave in clear         included, is overwritten by the
                                                             fill byte, and whitespace, null
                                                             bytes and structure outside
                                                             strings pass
Keys past the overflow      looked up, results ignored       answered inside the lane, no lookup
Reporting                   ``sts_depth_error``, the depth   the same
                            error counter, ``IRQ_STATUS``
==========================  ===============================  ===================================

Choose the ECO revision if a document nested deeper than ``LANE_CFG``'s depth
limit may carry a value that must not leave in clear. Choose the base revision
only if every such value may pass and the depth error alone is enough. Both
take the same software and the same register map.

``make handoff-eco`` needs the routed ECO lane (``make lane-eco``) and the
top with it merged (``make top-lane-eco``), in ``build/top-lane-eco`` unless
``HANDOFF_ECO_TOP`` names another folder. Without either it fails and names
what is missing. ``make -k -j3 signoff`` builds both.

What is signed off
------------------

Release 1.0 is commit 3aa2673 of this repository. On a clean clone of it,
one ``make -k -j3 signoff`` from an empty build folder built both revisions
and ended ``SIGNOFF PASS`` with the release bars (``signoff run
--release``) at the lane, the policy, the ECO lane, the top and the ECO top,
and the project's own checks passed on both revisions (flat timing, boundary
skew, SLVT share, long nets, floorplan, scan shift and four-state reset);
the records are in runs/ (Top global routing over the partitions, Second
release build). The top meets setup at SS by 20.3 ps and hold at FF by
8.7 ps (ECO revision 9.1 ps) in both modes, and its port registers stand
within 31.3 ps of their mean at SS.

Release 1.1 is commit b5e8c43. On a clean clone of it, one ``make -k -j3
signoff`` from an empty build folder built both revisions and ended
``SIGNOFF PASS`` with the release bars at the same five levels, and the
project's own checks passed on both revisions (runs/, Power by unit and
ungated enables, Release 1.1 build). The top meets setup at SS by 22.8 ps and hold at FF by 3.0 ps in
both revisions, and its port registers stand within 37.0 ps of their mean at
SS. The project's flat timing reads 3.7 ps of hold margin at FF, on the
views and flat alike.

Release 1.2 is commit 633262a. A clean clone of commit 8e04a4c, whose
flow inputs are the same, was built by one ``make -k -j3 signoff`` from an
empty build folder; with the record rows that the new layout called for
committed in 633262a, a second ``make -k -j3 signoff`` on the same
folder ran the sign-off runs and own checks again and ended ``SIGNOFF PASS``
with the release bars at the same five levels (runs/, Key hash, bump map and
own checks). The top meets setup at SS by 1.5 ps and hold at FF by 6.1 ps in
both revisions, and its port registers stand within 32.2 ps of their mean at
SS. The setup margin is the stream inputs' budget counted from the register
that the constraints pick when sign-off reads them (see Constraints and
budgets).

Release 1.3 is commit 243342c. One ``make -k -j3 signoff`` of a clean clone of
it, on the nulls-2 build folder whose flow stages were all up to date, ran
the sign-off runs and the own checks and ended ``SIGNOFF PASS`` with the release bars at the five levels (runs/, Null bytes
inside keys). The top meets setup at SS by 5.4 ps and hold at FF by
9.4 ps in both revisions.

What they leave out:

* the SRAMs are fakeram views: their timing, power and IR drop figures are
  estimates, and their layout is an abstract;
* antennas are not judged: the kit has no antenna rules, and ``signoff``
  marks the check not applicable;
* in release 1.0 the flat timing of the project reads 4.4 ps of hold
  margin at FF inside the partitions, against 8.7 ps on the views;
* results repeat byte for byte at the pinned thread counts (lane 4, policy
  6, top 8); other counts were not tried.

The hand-off views are written from the databases as built. Power figures
rest on the fakeram views and are estimates.

The hand-off views of release 1.0 were written again by ``make handoff
handoff-eco`` on a clean checkout of commit 3aa2673, so their manifests name
that commit with no uncommitted change. Those of release 1.1 were written by
``make -j2 handoff handoff-eco`` on the clean clone of commit b5e8c43 that
built it, after its ``make signoff``; both manifests read ``Commit b5e8c43``,
and every output read back. Those of release 1.2 were written by ``make -j2
handoff handoff-eco`` on the keyhash-1 build after its second ``make
signoff``, on the clean clone at commit 633262a; both manifests read
``Commit 633262a``, and every output read back. Those of release 1.3 were
written by ``make handoff`` and ``make handoff-eco`` on the nulls-2 build, on
the clean clone at commit 243342c; both manifests read ``Commit 243342c``,
and every output read back.

Release 1.3 changes the key hasher so that a null byte inside a key, in a
beat that breaks the continuous aligned rule, adds nothing to the key's hash,
as the specification says; a chip that sends only continuous aligned streams
sees no change. The lane is 0.432 um wider than in release 1.2, as in
release 1.1, so the die is 397.764 x 196.830 um and the pins on the south
edge move with it (tables above). The ports, their timing budgets, the
register map and the bump map are unchanged.

Release 1.2 changes the key hash (specification, Key hash), so rule tables
written for an earlier release must be written again, and the bump map, in
which every VDD and VSS pad now stands 16 um from every other in x or y. The
lane is 0.432 um narrower, so its die is 396.900 x 196.830 um and the pins on
the south edge move with it. The ports, their timing budgets and the register
map are unchanged.

Release 1.1 keeps the partitions' outlines, pins and the engine's outline of
release 1.0 and changes its power: each SRAM clock pin is driven by its own
``ICGx4_ASAP7_75t_L``, so an idle SRAM sees no clock edge. The ports, their
timing budgets and the register map are unchanged; the engine's power on the
sustained workload is 114.85 mW against 147.17 mW (estimates on the fakeram
views).
