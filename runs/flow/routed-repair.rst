Routed repair of the partitions
===============================

The first whole sign-off runs on this pass's databases (``signoff run
signoff/<level>.toml``, before the finish stage existed) ended:

* lane: ``SIGNOFF FAIL``, setup -2.8 ps at SS on 13 endpoints, from
  ``cfg_depth_limit[7]`` into the path stack's flop cache;
* policy: ``SIGNOFF FAIL``, slew over the 320 ps limit at 6 pins (SS) to
  20 pins (FF), worst 343.7 ps, on one branch of the reset tree, and the
  ``rst_n`` budget in its configuration still at 320 ps.

The flow had judged both databases clean: the lane at +5.1 ps after repair at
global route, the policy with no slew miss. The finish stage
(``flow/lib/finish.tcl``) now repairs on the extracted routes, one corner a
pass, and routes only the nets that a round touched.

What the stage had to learn
---------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - What happened
     - Change
   * - SS and FF in one session
     - lane read +7.1 ps where sign-off read -2.8 ps
     - one corner a pass; the port budgets' reference register (nearest the
       mean clock arrival) differs between the two sessions, and sign-off's
       reads 9.9 ps later, so setup is repaired up to 12 ps
   * - extraction without via resistance
     - the same +7.1 ps
     - the platform's cut resistances are set before extraction, as sign-off
       does; the figure did not move, so the reference register is the cause
   * - pin swaps in setup repair
     - ``DRT-0206`` (a net broken) after the repair route
     - setup repair swaps Vt and sizes only
   * - buffering in setup repair
     - ``RSZ-0074`` on the routes' parasitics
     - no buffering in setup repair
   * - extraction in the routing session
     - most nets broken at the repair route (``DRT-0206``)
     - extraction runs on a snapshot in a session of its own, since
       ``extract_parasitics`` drops the router's patches
   * - ``repair_design`` on the policy's slew misses
     - inserted 9 buffers, 6 misses stayed; it judges a net by its own wire
       estimate
     - a buffer beside the loads that the extraction leaves over the limit

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Finish stage (own extraction)
     - Sign-off before
     - Sign-off after (recorded)
   * - lane
     - SS +7.1, then +9.8, then +15.2 ps (two rounds, 63 and 13 nets)
     - setup -2.8 ps
     - setup +5.3 ps, hold +5.7 ps, ``SIGNOFF PASS``
   * - policy
     - slew misses 6 (SS) and 20 (FF), then none (one split, 18 nets)
     - slew 343.7 ps at 20 pins
     - setup +20.8 ps, hold +4.4 ps, ``SIGNOFF PASS``

Each round's detailed route took 4 to 10 minutes on 4 threads (lane 22,960,
policy 52,055 placed cells). The lane's finish stage ran before the slow-load
split was added; that branch is taken only on a slew miss, which the lane
does not have.
