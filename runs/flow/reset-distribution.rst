Core reset distribution
=======================

The top's first placement on the 399 x 197 um die missed setup by 278.3 ps
(limit -53 ps). Its 30 failing endpoints all started at the core reset
synchronizer's second stage, which drove about 2,000 top registers and the
``rst_n`` pins of the five partitions. ``repair_design`` buffered that net as
a chain of ``BUFx16f`` and ``BUFx24`` cells from the synchronizer at the west
edge, so a lane's ``rst_n`` saw the reset 521 ps after the clock, and the
lane's own 393 ps from ``rst_n`` to ``s_axis_tready`` (the input FIFO's ready
is held low in reset) ended in the count of the top's channel slice::

    u_core_reset_sync.synced$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      58.62
    u_lane2/rst_n (jre_lane)                                     521.34
    u_lane2/s_axis_tready (jre_lane)                             914.36
    ...input_channel_slice.count[0]$_SDFF_PN0_/D                1286.54
    slack (VIOLATED)                                            -280.72

Fix
---

``jre_reset_sync`` now takes a ``COPIES`` parameter. With it, 22 distribution
flops follow the two synchronizer stages, one for each lane, the policy, the
register block, each lane's link registers and each stream slice, and each is
kept by an attribute so that synthesis does not merge them. The placer puts
each copy beside the pin or register group that it drives. Every copy samples
the second stage, so all groups leave reset in the same cycle, one cycle later
than before. The specification (Resets) states the new latency of three
``clk`` edges; the minimum reset length of 24 cycles stands. The reference
model and the bench's stream checker take the third stage, the vectors were
regenerated, and the eleven runs and the four-state reset check pass
(``make bench``, ``scripts/reset_xcheck.sh``: 85 of 85).

Copies of the second stage alone would keep the old latency, but then each
copy would sample the first stage, and a first stage still unresolved at the
next edge could release two groups a cycle apart. A third stage keeps every
group on one synchronizer output.

The policy has no path from ``rst_n`` to an output, so its ``rst_n`` budget
fell from the 320 ps of a through port to 200 ps (a clock-to-output and a
short wire from its copy), which it needed: its first routed run missed setup
by 31.9 ps from ``rst_n`` into the bank arbiters.

Result
------

``FLOW_THREADS=3 tclsh flow/lib/stage.tcl top place report`` (SS, func,
placement parasitics, ideal clocks), on the partitions' routed views of the
earlier runs:

=========================================  ==============  =============
Path                                       Before (ps)     After (ps)
=========================================  ==============  =============
reset into ``u_lane2/rst_n``, arrival      521.3           80.5
reset into a lane, worst slack             -278.3          +354.8
reset into ``u_policy/rst_n``, slack       not listed      +250.5
from any distribution flop, worst slack    n/a             +2.3 (counters)
WNS of the level                           -278.3          +1.6
TNS of the level                           -2,831          0
=========================================  ==============  =============

The run in between, with the distribution flops but the old chain order, was
at -49.3 ps on one endpoint: the last flop of core chain 22 stood at the west
edge, and its ``scan_out`` pin, timed in func mode with a 426 ps budget, lies
on the south edge. The stitcher now ends each chain at the end of its band
nearer its ``scan_out`` pin.

Not checked here: hold and skew with the built tree, which the top's clock
tree run measures.
