Floorplan derivation
====================

The outline follows one chain. The policy's bank row fixes its width, the
policy's area then fixes its height, two lanes and a channel fill that height,
and the lane widths give the die's width. Every core is sized from the
scan-swapped netlist, so that scan's growth is already counted.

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
north core edge, in bank order from west to east, orientation R0, each with a
3 um gap on its west side for its M4 pins. The row is 8 x 16.72 + 8 x 3 =
157.76 um, snapped to 2,922 sites (157.788 um). The height follows from the
area rule, and is never less than the bank height plus 20 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - First run on the RTL
   * - Cells after scan swap
     - 19,000
     - 36,200 (6,230 um2)
   * - Macro area
     - 11,236 um2
     - 11,236 um2
   * - Core
     - 157.8 x 159 um
     - 157.788 x 205.74 um
   * - Die
     - 160 x 161 um
     - 159.948 x 207.9 um
   * - Placed utilization at the floorplan
     - 55%
     - 54.1%

Lane ports 0 and 1 sit on the west edge and 2 and 3 on the east edge, all in
the logic band below the banks, with lane 0 above lane 1 and lane 2 above
lane 3. The rule port, clock, reset and scan pins sit on the south edge.

Lane
----

Two lanes and a channel stand as tall as the policy die, so the lane die is
(policy die height - 9.4) / 2 tall, floored to a row, which keeps the channel
between 9.4 and 9.94 um. The width follows from the area rule.

The stack SRAM (``fakeram7_256x34``) sits in the north-east corner, flush with the east and north core edges, beside the path tracker.
The delay line (``fakeregfile_128x64``) sits mid-way along the north edge,
flush with it, between the stream input pins (west of it) and the stream
output pins (east of it). Both are R0, so their M4 pins face the logic to
their west. The link, configuration, status, clock, reset and scan pins are on
the east edge below the stack, with the link pins in the order that the
policy's edge repeats.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - First run on the RTL
   * - Cells after scan swap
     - 20,000
     - 20,435 (2,982 um2)
   * - Macro area
     - 656 um2
     - 656 um2
   * - Core
     - 96 x 73.3 um
     - 71.766 x 96.93 um
   * - Die
     - 98 x 75.5 um
     - 73.926 x 99.09 um
   * - Placed utilization at the floorplan
     - 53%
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
     - First run on the RTL
   * - Die
     - about 394 x 181 um
     - 345.816 x 227.07 um
   * - Aspect (1.8 to 2.2)
     - 2.18
     - 1.52, out of range

The aspect misses its range because the policy's first synthesis has 36,200
cells against the planned 19,000, which makes it 47 um taller than planned
while the lanes came out narrower than planned. The chain itself holds. The
aspect returns to range once the policy is near its planned size: at 19,000
cells of the same average area (0.17 um2) the policy core would be about
167 um tall, the lanes about 91 x 80 um and the die about 381 x 188 um
(aspect 2.02).

Stream inputs enter on the west edge and outputs leave on the east edge, each
stream at the height of the channel it runs in (streams 0 and 2 in the north
half, 1 and 3 in the south half). APB, interrupt, clocks, reset and test pins
are on the south edge.

Power grid
----------

Partitions carry M1 and M2 rails, M5 stripes (0.12 um, 5.4 um pitch) and M6
straps (0.288 um, 5.4 um pitch), which are their supply pins. The SRAMs' M4
bars join the M5 stripes above them in a macro grid with a 2 um halo. The top
repeats the rails and M5/M6 stripes in its channels and adds M7 straps
(0.544 um, 10.8 um pitch), M8 and M9 (1.6 um, 25 um pitch). The M7 straps land
on the partitions' M6 straps through a macro grid. M6 to M7 vias use a cut
pitch of 0.34 x 0.08 um and M8 to M9 vias 0.114 um, since the default arrays
break the deck's via spacing. Bumps and the drop analysis come with routing.

Commands
--------

::

    make -j2 place-lane place-policy FLOW_THREADS=4
    make place-top
    make check-floorplan
