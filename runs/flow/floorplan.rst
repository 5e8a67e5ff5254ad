Floorplan derivation
====================

The outline follows one chain. The die's aspect fixes the policy's width,
which is wider than its bank row, the policy's area then fixes its height, two
lanes and a channel fill that height, and the lane widths give the die's
width. Every core is sized from the scan-swapped netlist, so that scan's
growth is already counted. The specification lets the bank row fix the
policy's width, which holds only near the planned 19,000 cells.

Sizing rule
-----------

The specification's utilization of 56% is the routed figure (cells, taps and
macros over the core, fill and decap left out). Cell area grows by 8 to 24%
from the scan netlist to routing. The cores are sized with the low end of that
range, 8%, so that the routed figure cannot fall below 56%::

    core area = (scan cell area x 1.08 + macro area + tap area) / 0.56

The placed figure at the floorplan is therefore a little under 56% and is
written into ``build/<level>/outline.tcl`` as ``planned_util``. The floorplan
check holds the placed database to at least that figure less 0.5 points and
to at most 70%.

Partitions keep 1.08 um (four rows) between core and die on every side.

Policy
------

The eight ``fakeram_256x128`` banks (16.72 x 84 um) stand in one row along the
north core edge, in bank order from west to east, orientation R0, flush with
the north edge. The bank row alone (8 x 16.72 + 8 x 3 = 157.8 um) would fix the
core's width, but the policy came out at 36,800 cells against the planned
19,000, so a core that narrow is 206 um tall and the top's die 1.52 wide for
each unit of height. The core is therefore wider than the bank row, and its
width is chosen for the die's aspect. With a policy core W wide and A in area,
and lanes of about 86 um::

    top height = 2 x 9.5 + A / W + 2.16
    top width  = 4 x 9.5 + W + 2.16 + 2 x 86

At A = 32,470 um2 a width of 185 um gives a die of about 399 x 197 um, an
aspect of 2.03, in the middle of the range of 1.8 to 2.2.

The banks are spread evenly along the north edge. Each takes a pitch of
185.004 / 8 um, floored to sites (428 sites, 23.112 um), and sits at the east
end of it, so that the gap on its west side grows from 3 um to 6.392 um. The
gaps give the banks' M4 pins more room to escape. Taps are inserted with a
halo of one gap in x, so that no row is left in a gap. Rows of 2.4 um between
the 2 um halos had M1 rails that the VSS stripes missed, which
``check_power_grid`` reported at placement::

    [WARNING PSM-0038] Unconnected shape on net VSS at (141.804um, 90.711um) - (144.126um, 90.729um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The height follows from the area rule, and is never less than the bank height
plus 20 um.

Every bank stands 36 nm below the north core edge, at y = 92.544 um, a
multiple of the M4 pitch of 48 nm. The banks' pins lie on that pitch within
the macro, so at the core edge itself (y = 92.58 um) they missed the M4
tracks, and the detailed router stopped on them::

    [ERROR DRT-0255] Maze Route cannot find path of net bank_read_data\[651\] in worker of routeBox ( 119700 95760 ) ( 123690 99750 ).

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Bank row width
     - Spread banks
   * - Cells after scan swap
     - 19,000
     - 36,200 (6,230 um2)
     - 36,254 (6,243 um2)
   * - Macro area
     - 11,236 um2
     - 11,236 um2
     - 11,236 um2
   * - Bank gap
     - 3 um
     - 3 um
     - 6.392 um
   * - Core
     - 157.8 x 159 um
     - 157.788 x 205.74 um
     - 185.004 x 175.5 um
   * - Die
     - 160 x 161 um
     - 159.948 x 207.9 um
     - 187.164 x 177.66 um
   * - Placed utilization at the floorplan
     - 55%
     - 54.1%
     - 54.0%

Lane ports 0 and 1 sit on the west edge and 2 and 3 on the east edge, all in
the logic band below the banks, with lane 0 above lane 1 and lane 2 above
lane 3. The rule port, clock, reset and scan pins sit on the south edge.

Lane
----

Two lanes and a channel stand as tall as the policy die, so the lane die is
(policy die height - 9.4) / 2 tall, floored to a row, which keeps the channel
between 9.4 and 9.94 um. The width follows from the area rule.

The stack SRAM (``fakeram7_256x34``) sits in the north-east corner, flush with
the east and north core edges, beside the path tracker. The delay line
(``fakeregfile_128x64``) sits mid-way along the north edge, flush with it,
between the stream input pins (west of it) and the stream output pins (east of
it), both snapped down to the M4 pitch for the same reason as the banks (each
42 nm below the edge). Both are R0, so their M4 pins face the logic to their west. The link,
configuration, status, clock, reset and scan pins are on the east edge below
the stack, with the link pins in the order that the policy's edge repeats.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Bank row width
     - Spread banks
   * - Cells after scan swap
     - 20,000
     - 20,435 (2,982 um2)
     - 20,507 (2,950 um2)
   * - Macro area
     - 656 um2
     - 656 um2
     - 656 um2
   * - Core
     - 96 x 73.3 um
     - 71.766 x 96.93 um
     - 84.942 x 81.81 um
   * - Die
     - 98 x 75.5 um
     - 73.926 x 99.09 um
     - 87.102 x 83.97 um
   * - Placed utilization at the floorplan
     - 53%
     - 52.4%
     - 52.4%

Top
---

The policy stands in the middle, lane 0 (R0) and lane 1 (MX) to its west and
lane 2 (MY) and lane 3 (R180) to its east, so that every lane's link pins
face the policy and the stream pins of lanes 1 and 3 face the south channel.
Every gap, between partitions and to the die edge, is set to 9.5 um, so that
snapping to sites, rows and tracks keeps it within the 10 um limit::

    die width  = 9.5 + lane + 9.5 + policy + 9.5 + lane + 9.5
    die height = 9.5 + policy + 9.5

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Bank row width
     - Spread banks
   * - Die
     - about 394 x 181 um
     - 345.816 x 227.07 um
     - 399.384 x 196.83 um
   * - Aspect (1.8 to 2.2)
     - 2.18
     - 1.52, out of range
     - 2.03

The channels come out as follows.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
   * - West die edge to lanes 0 and 1
     - 9.5
   * - Lanes 0 and 1 to the policy, policy to lanes 2 and 3
     - 9.5
   * - Lanes 2 and 3 to the east die edge
     - 9.516
   * - Between the lanes of one side
     - 9.72
   * - South die edge to the partitions
     - 9.5
   * - Policy and lanes 0 and 2 to the north die edge
     - 9.67 (policy), 9.67 (lanes)

Stream inputs enter on the west edge and outputs leave on the east edge, each
stream at the height of the channel it runs in (streams 0 and 2 in the north
half, 1 and 3 in the south half). APB, interrupt, clocks, reset and test pins
are on the south edge. Each stream's edge slice is held in a placement region
between its pins and the lanes, which the timing record explains.

Power grid
----------

Partitions carry M1 and M2 rails, M5 stripes (0.12 um, 5.4 um pitch) and M6
straps (0.288 um, 5.4 um pitch), which are their supply pins. The SRAMs' M4
bars join the M5 stripes above them in a macro grid with a 2 um halo. The top
repeats the rails and M5/M6 stripes in its channels and adds M7 straps
(0.544 um, 10.8 um pitch), M8 and M9 (1.6 um, 12.5 um pitch, 25 um until the
first routed top dropped 3.97% of VDD at the policy). The M7 straps land
on the partitions' M6 straps through a macro grid. M6 to M7 vias use a cut
pitch of 0.34 x 0.08 um and M8 to M9 vias 0.114 um, since the default arrays
break the deck's via spacing. Bumps and the drop analysis come with routing.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` now expects the bank gaps (the first one to
the west core edge included) to be even within one site and at least 3 um, and
takes a bank as flush with the north edge within one M4 pitch (48 nm). All
three levels pass on the placed databases, the top with an aspect of 2.03::

    check: PASS macros (8 macros placed as planned)
    check: PASS aspect (die 399.384 x 196.830 um, aspect 2.03, planned 1.8 to 2.2)
    7 passed, 0 failed

The gap rule was shown to fail on a bank moved 1 um west::

    BLOCK=policy FLOORPLAN_FAULT=tests/faults/policy_bank_shift.tcl openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
    check: FAIL macros: 1 problems: bank gaps from 5.392 to 7.392 um, planned even and at least 3 um
    5 passed, 1 failed

Commands
--------

::

    make -j2 place-lane place-policy FLOW_THREADS=4
    make place-top FLOW_THREADS=2
    make check-floorplan FLOW_THREADS=1
