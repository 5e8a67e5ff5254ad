Placement results
=================

The three levels were taken through global placement on the RTL with
``make -j2 place-lane place-policy FLOW_THREADS=4`` and then
``make place-top FLOW_THREADS=4``. Each figure comes from the stage's own
summary (``build/<level>/reports/place_summary.txt``) at SS in func mode, with
placement parasitics and ideal clocks. The top is timed against abstracts of
the placed partitions, so its figures are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at first synthesis
     - Placed cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT
     - Utilization
     - Place stage
   * - lane
     - 19,062
     - 19,651
     - +1.6
     - 0
     - +30.7
     - 0.9%
     - 52.4%
     - 36 s
   * - policy
     - 36,794
     - 36,826
     - +23.0
     - 0
     - +30.4
     - 0.1%
     - 55.3%
     - 186 s
   * - top
     - 21,135 of its own
     - 20,399
     - -58.9
     - -1,283
     - +40.9
     - 2.3%
     - (macros over core)
     - 98 s

Synthesis takes 45 to 50 s a level, scan and floorplan under 10 s each, the
report and picture about 10 s and the abstracts about 30 s for their three
corners. A whole ``make place-top`` from an empty build takes about 12 minutes.

The top's worst paths run from ``s3_axis_tvalid`` (480 ps budget) into the load
enables of the 120-bit west slice of stream 3 (-59 ps). Widening that enable
needs a register in the slice ahead of the fan-out, which is an RTL change.

``signoff run --early`` passed on all three placed databases (lock, placement
taps, sdc, constrained, exceptions). ``scripts/check_floorplan.tcl`` passed on
the lane and the policy, and failed at the top on the die aspect (1.52 against
1.8 to 2.2), as ``floorplan.rst`` explains.
