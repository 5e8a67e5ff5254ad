Clock tree and routing of the partitions
========================================

The lane and the policy were taken from their placed databases through the
clock tree, timing repair, global and detailed routing, fill, GDS and their
hand-off views. The stages, each a fresh run of OpenROAD, are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - cts
     - ``flow/lib/cts.tcl``
     - builds the register tree at SS from the level's clock plan, hangs the
       SRAM clock pins on it, reads the SDC again with the tree built
   * -
     - ``flow/lib/repair.tcl``
     - repairs setup at SS and hold at FF in func mode (8 ps hold margin)
   * -
     - ``flow/lib/shift_hold.tcl``
     - repairs hold at SS and FF in shift mode
   * - groute
     - ``flow/lib/groute.tcl``
     - routes globally, times on the routes, repairs and routes the repairs
       again
   * - droute
     - ``flow/lib/droute.tcl``
     - routes in detail, writes ``route.odb``, fills with plain fillers of
       each Vt, writes ``final.odb``, DEF, netlist and SPEF
   * - gds
     - ``flow/lib/gds.tcl``
     - streams the GDS with KLayout from a run-time copy of the platform's
       technology file (layer map included), fake SRAMs left empty
   * - views
     - ``flow/lib/views.tcl``
     - one run a corner: Liberty from the SDC without a port driver, with
       the extracted SPEF; LEF, netlist and SPEF at SS

Clock plan
----------

Each level's ``clock.tcl`` estimates clock wires on M5 (``set_wire_rc -clock
-layer M5``) and builds the tree from BUFx12, BUFx8 and BUFx4 in LVT. The SRAM
clock pins are taken off the net before the tree is built, so that the builder
sees registers alone, and each is then connected to the nearest leaf net of
the tree that no clock gate drives. The builder runs at SS alone, because with
the fast corner loaded it picks a dummy load that has no master::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx11_ASAP7_75t_SL.

The first policy run hung three banks on leaves behind clock gates, which
would stop a bank's clock with its gate. Leaves are now traced back to the
clock port through buffers only.

.. list-table::
   :header-rows: 1

   * - Tree (SS, placement parasitics)
     - Lane
     - Policy
   * - Insertion at the registers, min to max (ps)
     - 201 to 309
     - 278 to 479
   * - Skew (ps)
     - 108
     - 201
   * - Latest sink
     - ``u_blanker.u_delay.u_ram/rclk``
     - ``g_bank[0]...u_sram/clk``
   * - Wire from leaf driver to SRAM clock pin (um)
     - 10 to 16
     - 87 to 106

The banks' clock pins sit at the top-left corner of each bank, 84 um above the
logic, so each bank hangs on about 100 um of leaf wire and is clocked up to
200 ps after the registers around it. That is the main cause of the policy's
hold repair (4,947 buffers in func mode).

Timing through the stages
-------------------------

Figures are SS setup and FF hold in func mode, in ps, placement parasitics up
to the tree and global-route parasitics after it. The clock is ideal at
placement and propagated afterwards.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane WNS / TNS
     - Lane hold
     - Policy WNS / TNS
     - Policy hold
   * - Placement
     - -2.9 / -36.8
     - +31.8
     - +9.8 / 0
     - +38.2
   * - Tree, before repair
     - -69.2 / -6,118
     - -45.0
     - -31.3 / -292
     - -70.4
   * - After repair
     - -0.1 / -0.1
     - +7.9
     - +0.8 / 0
     - +4.8
   * - Shift mode, after its hold repair
     - (10 ns period)
     - +8.1
     - (10 ns period)
     - +8.2
   * - Global route, before repair
     - -73.0 / -11,852
     - +3.2
     - -153.0 / -10,577
     - -20.4
   * - Global route, after repair
     - +0.1 / 0
     - +8.0
     - +0.3 / 0
     - +8.0

Global routing left no overflow on either level (M2 to M6, adjustment 0.25):

.. list-table::
   :header-rows: 1

   * - Layer usage
     - Lane
     - Policy
   * - M2
     - 39.6%
     - 29.6%
   * - M3
     - 37.6%
     - 39.5%
   * - M4
     - 9.7%
     - 26.9%
   * - M5, M6
     - 3.5%, 3.4%
     - 14.3%, 12.3%
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 142,710 um
     - 539,501 um

Detailed routing
----------------

The first detailed routes of both levels stopped in the first iteration on
SRAM pins::

    Failed to find a path between pin g_bank\[5\].u_bank.u_ram.u_sram/rd_out[11] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net bank_read_data\[651\] in worker of routeBox ( 119700 95760 ) ( 123690 99750 ).

    Failed to find a path between pin u_tracker.u_stack.u_ram.u_ram/rd_out[0] and source aps:

The fake SRAMs' M4 pins lie on a 48 nm pitch from the macro's origin
(0.012 + 0.048 k um), like the M4 tracks from the die's origin, and every
macro stood flush with the north core edge at a y that is not a multiple of
48 nm (92.58, 40.89 and 49.29 um), so each pin sat between two tracks. The
floorplans now snap each macro down to the pitch, 36 to 42 nm below the edge.

The lane's second route then finished clean, but the stage stopped in the
fill step, which offered the filler of the main Vt alone::

    route: detailed route left 0 markers
    [ERROR DPL-0050] No fillers found for RVTN.

The stage now writes ``route.odb`` before it fills, and fills with the
``FILLER`` and ``FILLERxp5`` cells of all three Vts.

With both changes the levels routed clean:

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Lane (second pass)
     - Policy
   * - Violations by iteration
     - 6,723, 947, 656, 22, 1, 1, 0
     - 12,775, 1,332, 761, 26, 3, 3, 0
   * - Markers left
     - 0
     - 0
   * - Stage time at 4 threads
     - about 15 minutes
     - 36 minutes

Second pass of the lane
-----------------------

The lane's first sign-off run (see its record) led to three more changes, and
the lane was taken again from its floorplan: M5 stripes and M6 straps every
2.7 um, leaf clusters of at most 14 sinks within 40 um, a ``repair_design``
with the case analysis on ``scan_en`` lifted (144 buffers), and 5 ps of setup
margin in repair. The policy was not taken through them for lack of time.

.. list-table::
   :header-rows: 1

   * - Lane, second pass
     - WNS / TNS (ps)
     - Hold (ps)
   * - Tree, before repair
     - -80.2 / -8,298
     - -56.5
   * - After repair (130 hold buffers)
     - +5.3 / 0
     - +7.4
   * - Shift mode
     - (10 ns period)
     - +8.3
   * - Global route, before repair
     - -55.5 / -8,365
     - +2.1
   * - Global route, after repair
     - +5.1 / 0
     - +8.0

The tree's insertion is 201 to 328 ps with 126 ps of skew at SS, the
latest sink again the delay line's read clock. Global routing left no
overflow (21.9% of the resources used).

Commands
--------

::

    make -j2 route-lane route-policy FLOW_THREADS=4
    make gds-lane gds-policy views-lane views-policy FLOW_THREADS=2

The runs recorded here were made stage by stage with
``FLOW_THREADS=4 tclsh flow/lib/stage.tcl <level> cts groute droute`` and
``FLOW_THREADS=2 tclsh flow/lib/stage.tcl <level> gds views``, while the flow
files were still changing, so a first ``make`` will redo the clock tree and
the routes of both levels before it finds them up to date.

Not done: the top on the routed views, its clock tree and routing, and the
policy with the second pass's changes.
