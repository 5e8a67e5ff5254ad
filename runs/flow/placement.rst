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

Top timing on the wider die
---------------------------

The top was placed again on the 399 x 197 um die, with the abstracts of the
re-placed partitions, using ``FLOW_THREADS=2 tclsh flow/lib/stage.tcl top
scan floorplan place report``. The target is a WNS within 5% of the period
(no worse than -53 ps) after global placement.

**Edge slices.** The worst path of the earlier run ran from
``s3_axis_tvalid`` (480 ps budget) into the load enables of the west slice of
stream 3, with 86 ps of wire before the first gate, because the placer had
pulled the slice towards its lane. Placement regions of 8 um width around the
slices made the global placer diverge::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The floorplan now pins the flops of every edge slice on a grid in the channel
between its pins and the lanes (west slices between the west die edge and
lanes 0 and 1, east slices between lanes 2 and 3 and the east die edge, each
in its stream's quarter of the edge), fixed through global placement, and the
place stage frees them for legalization. The pinned flops take the orientation
of their row and stay out of the macros' 2 um halos, since ``check_power_grid``
found their supply pins off the rails at the first two attempts::

    [WARNING PSM-0039] Unconnected instance g_lane_paths\[3\].u_stream_path.u_west_slice.entry\[6\]$_SDFFE_PN0P_/VDD at location (2.241um, 2.160um).

.. list-table::
   :header-rows: 1

   * - Path (SS, func, placement parasitics)
     - Earlier die (ps)
     - Pinned edge slices (ps)
   * - ``s3_axis_tvalid`` to its west slice
     - -58.9
     - +21.0
   * - ``s0_axis_tvalid`` to its west slice
     - not listed
     - +9.3
   * - ``s1_axis_tvalid`` to its west slice
     - not listed
     - -10.5
   * - ``s2_axis_tvalid`` to its west slice
     - not listed
     - +110.4
   * - ``m0_axis_tready``, ``m3_axis_tready``
     - not listed
     - +408.8, +404.0
   * - WNS of the level
     - -58.9
     - -278.3
   * - TNS of the level
     - -1,283
     - -2,831

The failing endpoints of the last run, grouped by startpoint:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoints
     - Worst (ps)
   * - ``u_core_reset_sync.synced``
     - 30
     - -278.3
   * - ``u_west_slice.write_pointer`` of stream 2
     - 1
     - -58.3
   * - ``u_core_regs.u_req_sync.q``
     - 5
     - -48.7
   * - ``u_output_channel_slice.count[0]`` of stream 1
     - 1
     - -37.9
   * - ``s1_axis_tvalid``
     - 6
     - -10.5
   * - ``u_east_slice.read_pointer`` of stream 1
     - 1
     - -3.2

**Core reset.** The level's worst paths now start at
``u_core_reset_sync.synced``, run to a lane's ``rst_n``, through the lane to
its ``s_axis_tready`` (393 ps in the lane's SS view) and on to the count of
that lane's input channel slice::

    u_core_reset_sync.synced$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      58.62
    u_lane2/rst_n (jre_lane)                                     521.34
    u_lane2/s_axis_tready (jre_lane)                             914.36
    ...input_channel_slice.count[0]$_SDFF_PN0_/D                1286.54
    slack (VIOLATED)                                            -280.72

That run had -280.7 ps, the last one -278.3 ps on the same path. The synchronizer had been placed at the west edge (x = 1.7 um), 300 um from
lanes 2 and 3, and ``repair_design`` drives the 2,000 loads of the reset
through a chain of ``BUFx16f`` and ``BUFx24`` buffers rather than a tree. A
second run pinned both synchronizer flops mid-way along the south channel. The
chain then grew to some twenty buffers and the worst path to -404.9 ps (TNS
-12,327 ps), so that change was taken out again.

The flow cannot close this path, and the level stays at -278.3 ps. It needs
an RTL change in ``jre_reset_sync`` and ``jre_top``: keep the first stage
(``meta``) once, and give the second stage (``synced``) one copy for each
partition and for each group of top registers (lanes 0 to 3, policy, west
edge slices, east edge slices, channel and register logic), each marked
``(* keep *)`` so that synthesis does not merge them, with its own test-mode
bypass. Every copy samples ``meta`` on the same edge, so the reset's cycle
timing stays as the specification states. The flow then pins each copy beside
its partition's ``rst_n`` pin or in its group's channel, which leaves the
reset a short wire to each partition and the whole cycle to the 393 ps path
through the lane and its ``s_axis_tready`` wire.

Not checked: hold and clock skew at the top (ideal clocks), and the top on the
routed partitions' views.
