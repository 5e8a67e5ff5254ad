Policy sign-off run
===================

The routed policy was judged with::

    signoff run signoff/policy.toml -j 5 --out build/signoff/policy-base

It was routed with the first pass of the flow (M5 and M6 every 5.4 um, the
tree builder's own clustering, ``scan_en`` unbuffered, no setup margin), since
the second pass came too late for it. The verdict was ``SIGNOFF FAIL``. As at
the lane, most checks fail only on their stale row in ``signoff/pending``
(gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
exceptions), and lock, design, bench, coverage, mutants and size passed. The
items that really failed are these:

.. list-table::
   :header-rows: 1

   * - Check and item
     - Figure
     - Cause
   * - slack, ``setup/func/SS``
     - -31.9 ps, 31 endpoints, -349 ps in all (``rst_n`` to
       ``g_bank[6].u_bank.u_arbiter.pointer[1]``)
     - the reset port's 320 ps budget leaves 650 ps for its fan-out across
       the die; the global route read +0.3 ps, and repair had no margin
   * - slack, ``hold/func/FF`` and ``hold/shift/FF``
     - -11.0 ps, 10 endpoints (``u_rule_port.issue_data[69]`` to
       ``g_bank[6]...u_sram/wd_in[69]``)
     - the banks are clocked up to 200 ps late over 100 um of leaf wire, and
       take 10% of derate on their typical view
   * - clocks, ``slew/func/TT`` and ``slew/shift/TT``
     - 62.1 ps at one pin (``u_rule_port.issue_data[123]``), limit 60
     - as at the lane
   * - electrical, ``slew`` in both modes and all corners
     - 10,039 pins, up to 563 ns at ``SE`` pins
     - ``scan_en`` unbuffered, fixed in the flow since
   * - electrical, ``capacitance/func/FF`` and ``capacitance/shift/FF``
     - 23.91 fF at ``_39450_/Y``, limit 23.04
     - one driver, left by the repair at global route
   * - record, ``run``
     - no row in ``runs/signoff.csv``
     - a run with ``--record`` is still to be made

.. list-table::
   :header-rows: 1

   * - Figure
     - Policy
   * - Setup slack, func SS / TT (ns)
     - -0.0319 / +0.0600
   * - Hold slack, func FF (ns)
     - -0.0110
   * - Clock latency, skew (ns)
     - 0.328, 0.068
   * - Clock slew at TT (ps)
     - 62.1
   * - IR drop
     - 0.249% (1.74 mV)
   * - Utilization, routed
     - 57.8%
   * - Placed cells (with taps and fill), logic cells
     - 44,670, 34,024
   * - Cell area
     - 7,484 um2
   * - Wire length, vias
     - 454,488 um, 481,434
   * - DRC markers (stock markers not judged), router violations
     - 0 (25,578), 0
   * - Power (func, TT)
     - 28.6 mW

Open
----

* Take the policy through the second pass (``scan_en`` buffering, setup
  margin) and give each bank's clock pin a buffer of its own beside the pin,
  or a tap higher in the tree, so that the banks are not clocked 200 ps late.
* Hold into the banks needs a larger margin at those pins, or the earlier bank
  clock above.
* The clock slew at TT, as at the lane.
* ``signoff/pending`` rows for checks that pass, and the ``--record`` run.
