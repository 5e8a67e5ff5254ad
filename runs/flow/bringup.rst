Flow bring-up runs
==================

These runs took the three levels from the first synthesis of the RTL to a
placed database with a timing report at SS. Each section gives what was seen,
the cause and the change that followed. All figures are at SS with placement
parasitics and ideal clocks, so they are estimates until the trees are built.

Scan enable timed at the core period
------------------------------------

The first policy placement ran with ``scan_en`` and ``test_mode`` left free,
so that shift paths would get hold repair::

    0* | ... | -1379.307 | -1782.0 | -3680659.0 | 7837 | u_rule_port.issue_data\[103\]$_SDFFE_PN0P_/SE

``scan_en`` fans out to 9,631 scan enables and every clock gate, and with the
port's 320 ps budget it was timed at 1,066 ps. It only switches in shift mode,
which runs at 10 ns. Placement and its report now read the func mode, which
holds ``scan_en`` at 0 by case analysis. Shift hold repair is left to the
clock tree stage, where both modes are loaded.

Parameter override on a partition
---------------------------------

The top's scan stage stopped in the Verilog reader::

    [ERROR STA-0171] build/top/synth.v line 132304, syntax error

``jre_top`` instantiates ``jre_lane`` with ``EVENT_QUEUE_DEPTH`` set, and the
blackboxed ``jre_policy`` cell carried ``bank`` and ``lane`` parameters from
its generate loops. A hardened partition is built once with its defaults, so
synthesis now drops every parameter on the partition instances and prints
each one it drops. The override in ``jre_top`` equals the default, but it
should leave the RTL, since sign-off wants the partitions instantiated
without overrides.

Top timing after placement
--------------------------

The first top placement repaired only by sizing and Vt swaps::

    report: top: wns -817.2 ps, tns -287552.2 ps, hold 40.7 ps, 20313 cells (4.0% SLVT), utilization 84.3%

Two kinds of path led. The synchronized core reset leaves one flop for every
register of the top and the reset pins of the five partitions, up to 300 um
away (``u_core_reset_sync.synced`` to ``u_lane1/rst_n``, -817 ps). The APB
request address crossed into the core's read-data decode under a one-period
bound (``u_apb_slave.req_addr[5]`` to ``u_core_regs.ack_rdata[7]``, -797 ps).

Placement now runs the full ``repair_timing`` sequence (buffering, splitting
and cloning as well), which took the top from -817 to -457 ps. The held
handshake data got a bound of two core periods with its reason in the SDC,
since it is stable from before the request rises and is read only after the
request has passed its synchronizer.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - WNS after (ps)
     - Change
   * - lane
     - -4.1
     - -6.4
     - full repair sequence, newer RTL
   * - top
     - -817.2
     - -158.2
     - full repair sequence, held-data bound

The reset fan-out at the top (-158 ps into ``u_lane0/rst_n``) is an RTL
matter. A reset register for each
partition and region of the top, placed beside its pins, would give each
branch a full cycle.

Partition port budgets
----------------------

The partitions started with 320 ps outside on every port. The placed top then
showed what its channel logic needs: its registers reach partition inputs
after 98 to 391 ps, and partition outputs feed up to 629 ps of top logic. A
first change to 420 ps in and 600 ps out broke the lane's combinational
paths from ``rst_n`` and ``cfg_enable`` to ``s_axis_tready`` and
``lkr_ready``::

    report: lane: wns -205.7 ps, tns -396.0 ps, hold 30.7 ps, 19688 cells (1.3% SLVT), utilization 52.5%

since 420 + 600 ps leaves no time inside for a path that runs straight
through. The ports of such paths, and the scan ports, now keep 320 ps on each
side, and the others have 420 ps in and 600 ps out.

.. list-table::
   :header-rows: 1

   * - Level
     - 320/320 (ps)
     - 420/600 (ps)
     - split (ps)
   * - lane
     - -6.4
     - -205.7
     - +1.6
   * - policy
     - +23.0
     - -50.4 (``scan_out[3]``)
     - +23.0
   * - top
     - -67.8
     - not run
     - -58.9

Floorplan check
---------------

The scan chain trace of ``scripts/check_floorplan.tcl`` first broke on nets
that repair had buffered (``chain 1 breaks after 35 flops``). It now follows
each chain through buffer trees. The check was shown to fail on two wrong
inputs::

    BLOCK=lane FLOORPLAN_FAULT=tests/faults/lane_max_layer_m7.tcl openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
    check: FAIL routing_layers: flow setting max_layer M7 is above M6
    5 passed, 1 failed

    BLOCK=lane FLOORPLAN_FAULT=tests/faults/lane_pin_south.tcl openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
    check: FAIL pin_sides: 1 pins: {s_axis_tvalid on south, not north}
    5 passed, 1 failed

Not checked yet
---------------

Hold in shift mode, the clock trees, routing, IR drop and every sign-off check
beyond ``--early`` have not been run. The top's figures rest on abstracts of
placed partitions, with SRAMs that have a typical view only, so they are
estimates.
