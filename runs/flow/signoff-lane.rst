Lane sign-off runs
==================

The routed lane was judged with::

    signoff run signoff/lane.toml -j 5 --out build/signoff/lane-base

First run
---------

The first run read the lane routed with the 5.4 um grid and the tree's
automatic clustering. Its verdict was ``SIGNOFF FAIL``. Most checks that are
listed as failed fail on one item only, the rule that a row of
``signoff/pending`` under which nothing fails must be removed::

    fail pending/*: nothing fails under the pending row lane:drc: remove the row

That is so for gatesim, equiv, rtl, crossings, placement, macros, grid,
routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained and
exceptions, whose own items all passed (drc 0 markers against 12,311 stock
ones, router violations 0, LVS, the grid and the placement clean). Lock,
design, bench, coverage, mutants and size passed. The items that really
failed are these:

.. list-table::
   :header-rows: 1

   * - Check and item
     - Figure
     - Cause
   * - structure, ``unread_input``
     - 6 inputs (``lkr_action[1]`` to ``[5]`` and one more)
     - the lane reads only part of the action field; an ``[[allow]]`` with
       the reason, or the RTL, must settle it
   * - electrical, ``slew`` in both modes and all corners
     - 3,808 pins, 100 ns at ``SE`` pins
     - ``scan_en`` was left unbuffered, since case analysis hides it from
       ``repair_design``
   * - slack, ``setup/func/SS``
     - -0.126 ps, one endpoint (``cfg_depth_limit[8]`` to
       ``u_tracker.u_stack.cache[39]``)
     - repair at global route stopped at +0.1 ps, and extraction took a
       fraction of a picosecond more
   * - clocks, ``slew/func/TT`` and ``slew/shift/TT``
     - 62.3 ps at two clock pins, limit 60
     - leaf clusters of 30 sinks and 50 um from the builder's own choice
   * - ir, ``drop/VDD`` and ``drop/VSS``
     - 0.694% and 0.608%, limit 0.5%
     - at the delay line (``u_blanker.u_delay.u_ram``), fed by M5 and M6
       every 5.4 um
   * - record, ``run``
     - no row in ``runs/signoff.csv``
     - a run with ``--record`` is still to be made

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
   * - Setup slack, func SS / TT / FF (ns)
     - -0.000126 / +0.126 / +0.161
   * - Hold slack, func FF / TT / SS (ns)
     - +0.0062 / +0.0119 / +0.0203
   * - Clock latency, skew (ns)
     - 0.232, 0.059
   * - Clock slew at TT (ps)
     - 62.3
   * - Utilization, routed
     - 57.6%
   * - Placed cells (with taps and fill), logic cells
     - 22,746, 18,684
   * - Wire length, vias
     - 104,018 um, 228,265
   * - DRC markers, router violations
     - 0, 0
   * - Power (func, TT)
     - 14.8 mW
   * - IR drop
     - 0.694% (4.85 mV)

Changes for the second run
--------------------------

* ``flow/lib/repair.tcl`` lifts the case analysis on ``scan_en`` (and
  ``test_mode`` at the top) for one ``repair_design``, which buffers the
  enable's net.
* ``flow/lib/cts.tcl`` clusters at most 14 sinks within 40 um.
* ``flow/lib/partition_grid.tcl`` places the M5 stripes and M6 straps every
  2.7 um instead of 5.4 um.
* ``signoff/lane.toml`` allows the unread ``lkr_action[1]`` to ``[6]``, which
  the specification (Blanking) has the lane ignore.
* Repair keeps 5 ps of setup margin.

Second run
----------

The second run read the lane of the second pass (routing record). Its verdict
was again ``SIGNOFF FAIL``, now with every check but two failing only on its
stale row in ``signoff/pending``, and structure, ir, slack and electrical
passing their own items. Two items are left:

.. list-table::
   :header-rows: 1

   * - Check and item
     - Figure
     - Cause
   * - clocks, ``slew/func/TT`` and ``slew/shift/TT``
     - 77.0 ps at six clock pins (``u_classifier.u_hasher.carry_index[0]``
       the worst), limit 60
     - the smaller clusters made it worse, not better (62.3 ps at two pins
       before)
   * - record, ``run``
     - no row in ``runs/signoff.csv``
     - a run with ``--record`` is still to be made

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func SS (ns)
     - -0.000126
     - +0.002177
   * - Hold slack, func FF (ns)
     - +0.0062
     - +0.0057
   * - Clock latency, skew (ns)
     - 0.232, 0.059
     - 0.238, 0.074
   * - Clock slew at TT (ps)
     - 62.3
     - 77.0
   * - ``SE`` pins over the slew limit
     - 3,808
     - 0
   * - IR drop
     - 0.694% (4.85 mV)
     - 0.197% (1.38 mV)
   * - Utilization, routed
     - 57.6%
     - 58.3%
   * - Cell area
     - 3,309 um2
     - 3,357 um2
   * - Wire length, vias
     - 104,018 um, 228,265
     - 105,256 um, 232,703
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Power (func, TT)
     - 14.8 mW
     - 14.5 mW

Open
----

* The clock slew at TT. The leaf setting of ``flow/lib/cts.tcl`` stays as it
  was run, so that the record can be repeated, but it should go. The next
  attempt is the builder's own clustering with BUFx12 and BUFx8 alone at the
  leaves, or a slew target for the tree.
* ``signoff/pending`` still holds rows for checks that pass now. Its lane
  rows other than ``lane:clocks`` and ``lane:record`` must be removed before
  the verdict can improve.
* The run has to be repeated with ``--record`` and its row committed.
