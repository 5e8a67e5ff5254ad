Placement guards
================

``make place-lane``, which CI runs, now stops with a non-zero exit on four
kinds of bad input. The guards are in ``flow/lib/guards.tcl`` and run in the
place stage of every level:

.. list-table::
   :header-rows: 1

   * - Guard
     - When
     - Fails on
   * - sdc
     - every read of the SDC
     - any ``STA`` warning while the SDC is read, such as a name that matches
       nothing (STA-0366) or an empty object list (STA-0471)
   * - macros
     - before global placement
     - a macro that is unplaced, off the manufacturing grid, outside the core
       or over another macro
   * - supply
     - before global placement (grid only) and after legalization
     - a supply pin left open after ``global_connect``, a supply pin on a net
       of the other kind, or a failing ``check_power_grid`` on either net
   * - constrained
     - after the scan chains are stitched and the design is legalized
     - any finding of ``check_setup`` (unconstrained endpoints, unclocked
       registers, loops, generated and multiple clocks)

An endpoint that ``check_setup`` lists as unconstrained but that a path delay
exception times is kept, and the guard prints it. The top's
``u_core_reset_sync.meta`` is such a case, since ``rst_n`` has no input delay
and is bounded by ``set_max_delay -ignore_clock_latency``.

A deliberately wrong input is given by ``FLOW_FAULT``. A ``.sdc`` file is read
after the level's SDC, and a ``.tcl`` file is sourced after the database and
libraries are read. The variable enters the content hash of the place stage
only.

What the guards found at once
-----------------------------

* The placed databases had supply pins left open on every repair buffer
  (1,930 in the lane), because ``repair_design`` and ``repair_timing`` add
  cells after ``global_connect``. The supply guard now runs ``global_connect``
  before it counts, so every later stage starts connected.
* The policy's bank gaps held rows of 2.4 um whose M1 rails no stripe reached
  (PSM-0069 on VSS). The floorplan record gives the fix.
* The top has no supply pins until its bumps are placed, so its grid check
  runs with ``-dont_require_terminals``.

Faults
------

Each fault was run in a copy of the repository, so that the failed stages did
not disturb the build, with::

    make place-lane FLOW_THREADS=1 FLOW_FAULT=tests/faults/<file>

.. list-table::
   :header-rows: 1

   * - Fault file
     - What it does
     - Result
   * - ``lane_unclocked_flop.tcl``
     - takes the clock off one scan flop
     - constrained guard, exit 2 after 61 s
   * - ``lane_unmatched.sdc``
     - adds a false path from the misspelt port ``cfg_enabled``
     - sdc guard, exit 2 after 6 s
   * - ``lane_macro_overlap.tcl``
     - moves the delay line onto the stack SRAM
     - macros guard, exit 2 after 6 s
   * - ``lane_supply_open.tcl``
     - drops the connection rules and frees the stack SRAM's VDD pin
     - supply guard, exit 2 after 21 s

The guards' lines from the four runs::

    guard: constrained: Warning: There is 1 unclocked register/latch pin. sts_beat$_SDFF_PN0_/CLK
    guard: constrained: Warning: There are 3 unconstrained endpoints. sts_beat$_SDFF_PN0_/D
    stage: lane place FAILED after 61 s, see build/lane/logs/place.log

    guard: sdc: [WARNING STA-0366] port 'cfg_enabled' not found.
    guard: sdc: [WARNING STA-0471] no valid objects specified for -from.
    stage: lane place FAILED after 6 s, see build/lane/logs/place.log

    guard: macros: u_blanker.u_delay.u_ram overlaps u_tracker.u_stack.u_ram.u_ram
    stage: lane place FAILED after 6 s, see build/lane/logs/place.log

    guard: supply: u_tracker.u_stack.u_ram.u_ram/VDD is unconnected
    stage: lane place FAILED after 21 s, see build/lane/logs/place.log

On the unchanged inputs the same target passes::

    guard: sdc clean, 1 files
    guard: macros legal, 2 checked
    guard: supply connected, 43512 pins
    guard: supply connected, 41756 pins
    guard: constrained, check_setup clean

Not shown failing: a macro outside the core or off the grid (the same guard as
the overlap), and a broken grid found by ``check_power_grid`` alone, which the
policy's bank gaps showed before their fix. The manufacturing grid of the kit
is 1 nm, one database unit, so the off-grid test cannot fail on this kit. A
macro whose pins miss the M4 tracks is not caught by a guard, although it
stops the detailed router (see the routing record).
