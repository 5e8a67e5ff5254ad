Power by unit and ungated enables
=================================

The sign-off power check measures each level at TT on the sustained workload
(``test=workload``) at the 1.066 ns clock, with the extracted parasitics of
the final layout. This record splits that figure by unit of the design and
lists the registers that are still clocked without a gate, with what a gate
would save on each group.

The figures up to the section on release 1.1 come from a rebuild of release
1.0, commit ``3aa2673``, on a clean checkout from an empty build folder (run
power-0). Its lane, policy and top repeat the second release build's power
figures. The top counts each partition with the power of that partition's
own run that read its GDS, so each level's run is ``signoff run --only
power,lvs``. The SRAM figures rest on
the fakeram Liberty views and on the allowances of ``[power] macro_mw``, so
they are estimates, as the check's own note says.

Figures by level
----------------

Each row is the ``report.json`` of one such run on power-0 (signoff 1.6d,
verdict PARTIAL), in mW.

=======  ==========================  ======  ========  =========  =======  =====  ==========  =============  ======
Level    Run                         Power   Internal  Switching  Leakage  Clock  Sequential  Combinational  Macro
=======  ==========================  ======  ========  =========  =======  =====  ==========  =============  ======
lane     build/signoff/lane-base     18.33   11.62     2.42       0.29     2.09   1.95        2.44           11.85
policy   build/signoff/policy-base   60.16   24.56     2.49       1.11     3.34   2.18        1.39           53.25
top      build/signoff/top-base      147.17  8.78      4.89       0.03     4.82   4.85        4.03           133.47
=======  ==========================  ======  ========  =========  =======  =====  ==========  =============  ======

The internal, switching and leakage figures are the timer's alone. The group
figures also carry the allowance that the check adds to each macro (2 mW for
each ``fakeram7_256x34`` and ``fakeregfile_128x64``, 4 mW for each
``fakeram_256x128``, and at the top each partition's own run), so they add up
to the power figure and the timer's figures do not.

Running the scripts
-------------------

Both scripts take a level's power run and its final netlist, and run from the
repository root:

.. code-block:: sh

   python3 scripts/power_breakdown.py build/signoff/lane-base build/lane/final.v
   python3 scripts/ungated_enables.py build/signoff/lane-base build/lane/final.v

The same commands serve the policy (``build/signoff/policy-base``,
``build/policy/final.v``) and the top (``build/signoff/top-base``,
``build/top/final.v``). ``ungated_enables.py`` prices a clock gate from the
lane's run beside the given one, or from a third argument. Either script fails
with a message, and prints no table, when a file is missing or cannot be read,
or when its sums do not meet ``report.json``.

Breakdown by unit
-----------------

The check sorts instances into clock, sequential, combinational and macro
groups (and pads, which the design has none of), and the breakdown keeps
them. A register (a cell with a Liberty ``ff`` or ``latch``) is sequential. A cell with
an output that carries a clock is a clock cell, which takes in the clock
buffers and inverters, the clock gates and the tree's dummy loads. A macro of
the layout is a macro, and every other cell is combinational. The script
follows the clock from the SDC's clock ports through every cell that is not a
register or a macro. On the lane its groups match the check's own list in
``power/clocks.log`` for all 117,061 instances.

The units come from the hierarchical names that flattened synthesis keeps on
registers and macros. The clock buffers and inverters form the clock tree (at
the top, the clock plan's ``clkdly_`` buffers are a unit of their own), and the
``hold`` buffers of hold repair form another. A clock gate takes the unit of
the registers it clocks, or counts as an SRAM clock gate when its clock reaches
a macro. The lane has no SRAM clock gate.

Every other cell is unnamed (``_12345_``, ``load_slew``, ``rebuffer`` and the
port buffers, for example), and the following rule places it:

#. It takes the unit that most of the registers, clock gate enables and macro
   input pins of its output cone belong to. The cone runs through
   combinational cells up to the first register. A tie goes to the unit listed
   first.
#. A cell whose output cone reaches none of them takes the unit of most of the
   registers and macro outputs of its input cone.
#. A cell with neither, which lies between ports alone, takes the unit of the
   cells that drive it.

At the top, the pins of a hardened partition count only for a cell that
reaches nothing else, so that the top's own buffers stay with the top.

On the lane, 15,367 unnamed cells were placed by their output cone, 205 by
their input cone and one by its driver (the port buffer of ``lkr_ready``,
which the lookup port ties to ``rst_n``). 44 placements were ties.

Lane (build/signoff/lane-base), in mW:

=============  =====  ==========  =============  =====  =====
Unit           Clock  Sequential  Combinational  Macro  Total
=============  =====  ==========  =============  =====  =====
input FIFO     0.00   0.20        0.13           0.00   0.33
classifier     0.00   0.25        0.46           0.00   0.71
event queue    0.01   0.22        0.54           0.00   0.78
path tracker   0.00   0.16        0.11           4.65   4.93
lookup port    0.00   0.20        0.15           0.00   0.36
blanker        0.06   0.88        0.97           7.19   9.10
status         0.00   0.01        0.00           0.00   0.02
configuration  0.00   0.02        0.00           0.00   0.02
clock tree     2.02   0.00        0.00           0.00   2.02
hold buffers   0.00   0.00        0.07           0.00   0.07
fill and taps  0.00   0.00        0.00           0.00   0.00
total          2.09   1.95        2.44           11.85  18.33
=============  =====  ==========  =============  =====  =====

The path tracker's macro figure is the stack SRAM's Liberty power (2.65 mW) and
its 2 mW allowance. The blanker's is the delay line's (5.19 mW) and its own
2 mW. The two SRAMs therefore make 65% of the lane's power on views that are
estimates. Of the logic, the blanker's registers and logic lead (1.91 mW), and
the clock tree costs about as much as all the registers together.

Policy (build/signoff/policy-base), in mW:

=====================  =====  ==========  =============  =====  =====
Unit                   Clock  Sequential  Combinational  Macro  Total
=====================  =====  ==========  =============  =====  =====
probe queues           0.05   0.57        0.53           0.00   1.15
answer FIFOs           0.07   0.40        0.28           0.00   0.74
rule banks             0.01   0.44        0.15           53.25  53.84
input FIFOs            0.01   0.21        0.12           0.00   0.35
order FIFOs and joins  0.01   0.21        0.15           0.00   0.37
rule port              0.00   0.35        0.00           0.00   0.35
clock tree             3.19   0.00        0.00           0.00   3.19
hold buffers           0.00   0.00        0.15           0.00   0.15
fill and taps          0.00   0.00        0.00           0.00   0.00
total                  3.34   2.18        1.39           53.25  60.16
=====================  =====  ==========  =============  =====  =====

The banks' macro figure is their Liberty power (21.25 mW, about 2.66 mW a
bank) and the allowance of 4 mW a bank (32 mW). Every bank is clocked in
every cycle, though a bank is read only for a probe or a rule access. On the
policy, 26,765 unnamed cells were placed by their output cone and 501 by
their input cone, with 45 ties.

Top (build/signoff/top-base), in mW. Each partition counts with its own
run's figure, which the check adds as the instance's macro power:

========================  =====  ==========  =============  ======  ======
Unit                      Clock  Sequential  Combinational  Macro   Total
========================  =====  ==========  =============  ======  ======
u_lane0 to u_lane3, each  0.00   0.00        0.00           18.33   18.33
u_policy                  0.00   0.00        0.00           60.16   60.16
stream paths              0.00   2.35        3.62           0.00    5.97
link registers            0.00   0.28        0.04           0.00    0.33
counters                  0.00   1.59        0.06           0.00    1.65
register block            0.00   0.48        0.01           0.00    0.49
configuration copies      0.00   0.08        0.00           0.00    0.09
APB                       0.00   0.03        0.00           0.00    0.03
reset synchronizers       0.00   0.03        0.00           0.00    0.03
clock tree                4.29   0.00        0.00           0.00    4.29
clock plan delay buffers  0.53   0.00        0.00           0.00    0.53
hold buffers              0.00   0.00        0.30           0.00    0.30
total                     4.82   4.85        4.03           133.47  147.17
========================  =====  ==========  =============  ======  ======

The top's own logic draws 13.70 mW. Its stream slices lead (5.97 mW, the four
lanes' 64-bit streams in and out across the die), then the clock tree
(4.29 mW) and the counters (1.65 mW). The hold buffers draw 0.30 mW, so they
are an area item, not a power item. The top gates no register, and the
ungated-enable list below gives what gating its groups would save.

Ungated enable groups
---------------------

``ungated_enables.py`` synthesizes the level's RTL with Yosys as
``flow/lib/synth.tcl`` does, through its ``clockgate`` step, and names the
registers as the flow does. Every register with an enable that is left after
that step forms a group with the others on the same clock and enable. The
reason column gives why the flow left it ungated:

* ``reset over enable``: a synchronous reset that overrides the enable, which
  the clock gate step does not handle.
* ``under N flops``: fewer flops than the level's ``clock_gate_min_flops``.
* ``level gates none``: the top, whose minimum is set out of reach.

A group's flop power is the sum of its registers' rows in ``instances.tsv``.
Its clock pin power is, for each flop, the internal energy per clock edge of
its cell times its clock pin's toggle rate, plus the switching of its clock
pin capacitance. The energy per edge is the median over the flops of the same
cell in the run whose data, scan and output pins never toggle (6.27e-16 J for
``SDFHx1_ASAP7_75t_L``, from 460 flops). The pin's switching is drawn through
the clock buffer, so a group's clock pin power can exceed its flops' own rows.

The duty is the share of the workload with the enable asserted. The script
finds it on the net of the final netlist that computes the same function
(compared on 1,024 random cycles, with the reset off where it overrides the
enable) and reads that net's duty from the activity file.
Where synthesis spread an enable over the data logic and no single net
carries it, the duty is built from the nets of its parts, taken as
independent, and is marked ``~``.

The estimate is the clock pin power times the share of cycles with the enable
low, less the cost of one ``ICGx1_ASAP7_75t_L`` at full clock activity. That
cost, 2.56 uW, is the internal and leakage power of the lane's 159 gates,
fitted against their gated clock's toggle rate and taken at the full rate,
plus the switching of the gate's own clock pin. A group with a negative
estimate is not worth a gate.

Lane (build/signoff/lane-base), the ten groups with the largest estimate,
power in mW:

==================================  =================  =====  ========  ======  ========  =========
Enable                              Reason             Flops  Flops mW  Duty    Clock mW  Saving mW
==================================  =================  =====  ========  ======  ========  =========
logic of ``u_input.entry[0:72]``    reset over enable  73     0.0951    0.308~  0.1024    0.0683
logic of ``u_input.entry[73:145]``  reset over enable  73     0.0980    0.359~  0.1024    0.0630
``u_blanker.b3_moves``              reset over enable  83     0.1158    0.599   0.1164    0.0441
``u_lookup.send``                   reset over enable  40     0.0504    0.200   0.0561    0.0423
``key_popped``                      reset over enable  40     0.0518    0.200   0.0561    0.0423
logic of ``u_tracker.path[0:31]``   reset over enable  32     0.0414    0.161   0.0449    0.0351
``u_classifier.done``               reset over enable  38     0.0684    0.599   0.0533    0.0188
``take``                            reset over enable  36     0.0432    0.599   0.0505    0.0177
logic of ``u_classifier.depth``     reset over enable  9      0.0112    0.178   0.0126    0.0078
logic of ``u_tracker.depth``        reset over enable  9      0.0113    0.178   0.0126    0.0078
==================================  =================  =====  ========  ======  ========  =========

Every one of the lane's 88 ungated groups (545 flops, 0.73 mW in their flops)
is there for ``reset over enable``. No group was left for being under four
flops. Gating the 13 groups whose estimate is positive would save about
0.36 mW, 2.0% of the lane's 18.33 mW. 39 groups took their duty from parts.
The two input FIFO entries lead because each is written on about a third of
the cycles. The 64 single-flop groups of the lookup port's table cost more to
gate than they would save.

The policy's 256 ungated groups (953 flops, 1.16 mW in their flops) are all
there for ``reset over enable``. Gating the 231 groups with a positive
estimate would save about 0.45 mW, 0.75% of its 60.16 mW. The rule port's
128-flop response register leads (0.18 mW, loaded on 0.1% of the cycles),
and the four joins' take registers and the banks' clear counters follow at
0.01 mW each. The top's synthesis through the clock gate step gives its
groups:

=======  ======  =====  ===================================================
Level    Groups  Flops  Reason
=======  ======  =====  ===================================================
policy   256     953    all ``reset over enable``, none under four flops
top      73      2,643  ``level gates none``. 2,418 flops also have a
                        reset over their enable. The other 225 are the
                        read word and the counters' holding registers,
                        which the top leaves ungated on purpose
=======  ======  =====  ===================================================

On the top's run, gating the 47 of its 73 groups with a positive estimate
would save about 2.61 mW, 1.78% of the engine's 147.17 mW (13 groups took
their duty from parts). The rule sequencer's 140-flop start register and its
128-bit read word lead (0.19 and 0.18 mW, loaded almost never on the
workload); the stream slices' 73-flop entries follow at about 0.07 mW each,
written on 26 to 27% of the cycles. Gating them would need the top's clock
plan to balance the gated branches first, since its gated branches ran 125
to 440 ps ahead of the tree in an earlier pass (runs/flow/top-routing.rst)
and the boundary skew had 14 ps of margin at FF, so the top stays ungated in
release 1.1.

What failed or went unchecked
-----------------------------

``power_breakdown.py`` was run on a copy of the lane's run with the delay
line's row taken out of ``instances.tsv``, and on one with that row's total
set to zero. Both failed, and printed no table::

   power_breakdown: FAIL instances.tsv and the netlist differ, 1 netlist instances without a row: u_blanker.u_delay.u_ram
   power_breakdown: FAIL the breakdown does not add up to report.json: total 13.1350 mW against power_mw 18.3288; macro 6.6545 mW against 11.8483

With a level's run missing, both scripts stop at the missing report::

   power_breakdown: FAIL missing file build/signoff/policy-base/report.json

The attribution rule has these weaknesses:

* A cell that feeds several units goes wholly to the one with most endpoints,
  so the reset and ``scan_en`` buffer trees land in the unit with the most
  flops, whatever each branch serves.
* Endpoints are counted, not weighted by power, and a wide SRAM bus counts one
  vote a pin. Ties (44 on the lane) go to the unit listed first.
* An output buffer is placed by its input cone, so a port's buffer goes with
  the registers that drive it, never with the consumer outside.

The duty of a group marked ``~`` assumes its parts are independent, which
they are not exactly (a FIFO's write and its write pointer, for example). The
estimate also leaves out two things. A gate on a ``reset over enable`` group
needs the reset in its enable as well, and gating removes each flop's feedback
multiplexer. The activity comes from a simulation without cell delays, so
glitch power is not in any figure.

Release 1.1: SRAM clock gates
-----------------------------

The breakdown above shows where the power goes: the SRAMs' Liberty power is
7.85 mW of the lane's 18.33 mW and 21.25 mW of the policy's 60.16 mW, and
their views charge it on every clock edge, whether ``ce_in`` is set or not.
The register gating that is still missing would save at most 0.36 mW a lane
and 0.45 mW in the policy, and the top's own logic (13.7 mW) holds no SRAM.
So the change is made at the SRAMs' clocks: every SRAM clock pin is driven by
its own ``ICGx4_ASAP7_75t_L`` in its wrapper, enabled in the cycles that
access it (specification, Clocks, resets and modes).

The enable's share of the workload's cycles, counted in an RTL simulation of
``test=workload`` with a counter bound to each gate (not committed):

=====================  ===================  ===============================
SRAM                   Enable               Edges passed
=====================  ===================  ===============================
path stack             ``ce``               5.3 to 6.8% of the cycles
delay line, ``wclk``   write enable         52.8 to 59.9%
delay line, ``rclk``   read enable          52.8 to 59.9%
rule bank              ``ce``               22.4 to 23.9%
=====================  ===================  ===============================

The stack's enable lies at the end of the tracker loop, so its gate's enable
path is the tightest of the three kinds. A superset of it from registered
state alone (SRAM not empty, cache full or a refill in flight) would have
passed an edge in 32 to 39% of the cycles, and was kept in reserve. On the
gated lane after the tree step the stack gate's enable met setup by 9.8 ps
at SS with placement parasitics, and on the final routes the stack's
``ce_in`` meets hold at FF by 2.9 ps behind the gate's 38.8 ps (SS:
62.5 ps) of delay.

Power by SRAM, from ``instances.tsv`` of each run (Liberty power, without the
allowance), in mW:

=====================  ===========  ======================  =======
SRAM                   Release 1.0  Gated (power-2)         Saved
=====================  ===========  ======================  =======
path stack             2.65         0.30                    2.35
delay line             5.19         3.17                    2.02
rule bank, each        2.66         0.70 to 0.74            1.94
clock gates            none         0.02 a lane, 0.04 the   -0.02,
                                    policy                  -0.04
=====================  ===========  ======================  =======

Runs and figures by level (mW):

========  ==========================  ===========  ==========  ==========
Level     Run                         Release 1.0  power-1     power-2
========  ==========================  ===========  ==========  ==========
lane      build/signoff/lane-base     18.33        14.10       14.09
ECO lane  build/signoff/lane-eco      18.34        not run     14.11
policy    build/signoff/policy-base   60.16        44.69       44.70
top       build/signoff/top-base      147.17       not run     114.85
ECO top   build/signoff/top-eco       147.23       not run     114.91
========  ==========================  ===========  ==========  ==========

Release 1.0 is power-0. power-1 is
the gated RTL (commits 88d8db5 and 83ead58) with the partitions sized from
their netlists as before. Its lane came out at 7,370.8 um2, over the lane's
die-area goal of 7,314, and its top at 399.1 x 198.2 um, so power-1 was
stopped after the partitions. The gated netlist maps to 2.1% more lane cell
area (2,978.9 against 2,916.8 um2) from the same 18,737-gate network that
ABC receives, which is ABC's response to another netlist order, not to the
gates. power-2 (commit d40f729) holds the partitions' outlines at release
1.0's, and the lane is placed at 59.1% routed utilization, the policy at
60.3%.

On power-2 the lane passes every sign-off check but ``record`` (setup +17.5 ps
at SS, hold +4.1 ps at FF, clock-pin slew 38.9 ps at TT, port skew 23.8 ps),
and so do the ECO lane (+5.9 and +4.0 ps, 146 cells added) and the policy
(+30.1 and +11.7 ps, clock-pin slew 35.7 ps, port skew 50.4 ps against
53 ps, up from 25.6 ps in release 1.0). ``record`` fails on the figures that
the change moves (power, cell area, wire length, synthesized cells), since
runs/signoff.csv still holds release 1.0's rows.

The top on power-2 (build/signoff/top-base), in mW, against release 1.0:

========================  ===========  =======
Unit                      Release 1.0  power-2
========================  ===========  =======
u_lane0 to u_lane3, each  18.33        14.09
u_policy                  60.16        44.70
stream paths              5.97         5.99
link registers            0.33         0.32
counters                  1.65         1.65
register block            0.49         0.49
configuration copies      0.09         0.09
APB and reset             0.06         0.06
clock tree                4.29         4.22
clock plan delay buffers  0.53         0.70
hold buffers              0.30         0.26
total                     147.17       114.85
========================  ===========  =======

The engine's 32.32 mW of gain (22.0%) is the partitions': 4 x 4.24 mW in the
lanes and 15.46 mW in the policy. The top's own logic draws 13.79 mW against
13.70, since its clock plan now needs 0.17 mW more in delay buffers. The ECO
top reads 114.91 mW (147.23 in release 1.0), and its sign-off passes 29
checks and fails the same two. Sign-off of the top on power-2
passes 28 checks and fails ``record`` and ``levels``, the latter because the
partitions' own runs had failed ``record``: setup +22.8 ps at SS and hold
+3.0 ps at FF.

After the rows of runs/signoff.csv were renewed from power-2 with
``--record``, sign-off on power-2 again reads::

   SIGNOFF PASS lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS policy-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       2 of 2 items passed, 0 s      (top and ECO top, with
                                                    placement, routing, power,
                                                    slack, clocks, ir, record)

The top and the ECO top were run with ``--only`` there, so their verdict is
PARTIAL; their other checks passed on the earlier full run.

The partitions' shares of the 125.0 mW are goals of their own sign-off: 15.0
mW a lane and 47.0 mW for the policy, which leaves about 18 mW for the top's
own logic.

On power-1's lane, sign-off's ``rtl`` check failed: 170 of 3,712 registers'
next states were not proved, after 25 points stayed undecided (the blanker's
side FIFO read and the event queue's entries) and the registers behind them
lost their partners. The same check passed on that lane's synthesized
netlist and on its databases after scan, placement and the clock tree, and
failed on every database from global routing on, also with the global-route
repair's gate cloning turned off. The netlist after that repair is one that
sign-off's ``equiv`` proves equal to the synthesized one. On power-2, whose
lane has the same synthesized netlist and another placement, ``rtl`` passes
at global routing and on the final netlist (7 of 7). The cause was not
found; it is listed as a weakness, since a later placement can meet it
again.

Margins that fell on the gated build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three margins are smaller on power-2, and so in release 1.1, than in
release 1.0, and each still passes. The first two were traced in openroad at
one thread on power-2's sign-off databases and extracted parasitics
(``build/signoff/policy-v`` and ``build/signoff/top-v``), with the sign-off
run's Liberty list, the committed constraints and ``report_checks -format
full_clock_expanded``; the third was read from the release 1.1 build's
sign-off report. The scripts were scratch files and are not committed.

The policy's port-register skew, 50.4 ps at SS against 53 ps (25.6 ps in
release 1.0). The earliest port register is
``g_lane[2].u_input.bank_b_select[4]`` at 289.9 ps against a mean of
340.3 ps. Of the policy's 9,631 clock sinks, 56 arrive before 300 ps, and
all 56 are lane 2's input registers behind one register clock gate,
``clock_gate_75``, on ``clkbuf_leaf_73_clk``. Its branch runs
``clkbuf_0_clk``, ``clkbuf_1_1_0_clk``, ``clkbuf_3_4_0_clk`` and the leaf
buffer with no delay buffer, where its neighbours carry one
(``delaybuf_2_clk`` beside it under ``clkbuf_1_1_0_clk``), and so the
whole branch arrives early. In release 1.0 the same register sat under
``delaybuf_28_clk`` at level one and arrived at 329.1 ps (flow SPEF at SS).
The tree builder placed its delay buffers otherwise on the gated netlist's
placement. None of the SRAM clock gates hangs on this branch (they hang on
``clknet_leaf_22_clk``, ``clknet_leaf_23_clk`` and four of the
``clknet_3_*_0_clk_regs`` nets). The policy
has no step that balances its port registers after the tree, as the top's
clock plan does; adding one was not tried.

The top's hold at FF, +3.0 ps at sign-off against +6.5 ps at the end of the
flow's eco stage (release 1.0: +8.7 ps at both). The worst path is
``s2_axis_tdata[1]`` into ``g_lane_paths[2].u_stream_path.u_west_slice.entry[74]``.
Its input's minimum delay of 0 counts from the register that
``at_mean_arrival`` picks when the constraints are read. Read before the
parasitics, as each flow stage reads them, the pick is
``g_lane_paths[1].u_stream_path.g_output_channel.u_output_channel_slice.entry[0]``
and the worst hold on the same database and SPEF is +6.53 ps (a counter's
scan input). Read after the parasitics, as sign-off reads them, the pick is
``u_core_regs.g_counters[0].u_counters.value_last[26]``, whose clock
arrives at 395.8 ps, 51.3 ps before the capture register's 447.1 ps behind
its port delay buffer ``clkdly_port_1156146``, and the worst hold is
+2.99 ps, sign-off's figure. This is the same cause as the setup gap between
global route and the extracted routes (runs/flow/top-routing.rst, Global
route against extracted routes): the flow reads the constraints before the
parasitics. That flow change was not made.

The ECO lane's setup, +5.9 ps at SS against +13.6 ps in release 1.0
(``build/signoff/lane-eco/timing/func/SS/setup.rpt`` of the release 1.1
build). The worst path runs from ``u_lookup.request_count[1]`` through the
patch's ``eco_cell_2`` (an ``AND2x2``, 38 ps) and two more gates into a
chain of six slew buffers (``load_slew410`` to ``load_slew402``, 207 ps,
about 70 loads) and on to ``u_tracker.u_stack.spilled[2]``. The margin
passes; no change was tried.

Release 1.1 build (release-1.1)
-------------------------------

``make -k -j3 signoff`` on a clean clone of commit b5e8c43 with an empty
build folder, 05:49 to 09:38 (3 h 49 min) UTC. Every stage of every level ran from
nothing. The ``final.odb`` of the lane, the ECO lane, the policy and the top,
the policy's ``cts.odb`` and ``groute.odb``, the top's ``floorplan.odb``,
``place.odb`` and ``cts.odb`` and the lane's ``synth.v`` are equal byte for
byte to power-2's (commit d40f729; the commits between change records,
documents and analysis scripts, none of which the flow reads). The GDS files
differ from power-2's byte for byte, the first difference lying in the
header's dates (byte 18); KLayout's ``LayoutDiff`` finds the layouts of the
lane, the policy and the top equal.

Verdicts, each with the release bars (``signoff run --release``):

* lane: ``SIGNOFF PASS lane-base: 29 passed``, setup +17.5 ps at SS, hold
  +4.1 ps at FF, 14.09 mW;
* policy: ``SIGNOFF PASS policy-base: 29 passed``, +30.1 / +11.7 ps,
  44.70 mW;
* ECO lane: ``SIGNOFF PASS lane-eco: 30 passed``, +5.9 / +4.0 ps, 14.11 mW;
* top: ``SIGNOFF PASS top-base: 30 passed``, setup +22.8 ps, hold +3.0 ps,
  port-register skew 37.0 / 27.0 / 21.5 ps at SS / TT / FF in func mode
  (0 of 1,197 over), clock-pin slew 35.7 ps at TT, IR drop 1.302%, cell
  area 3,925.2 um2, record 17 of 17, goals 3 of 3, 114.85 mW;
* ECO top: ``SIGNOFF PASS top-eco: 31 passed``, setup +22.8 ps, hold
  +3.0 ps, port-register skew 37.0 ps at SS, IR drop 1.303%, 114.91 mW.

The project's own checks in the same make run: flat timing +21.4 ps setup at
SS and +3.7 ps hold at FF (views +22.8 and +3.7 ps), on the ECO revision
+5.9 and +3.7 ps (the ECO lane's own setup); boundary skew at most 31.9,
19.1 and 32.3 ps at SS, TT and FF (the policy at SS, lane 3 at TT and FF;
ECO revision 31.9, 18.6 and 31.8 ps); SLVT 0.9% of the lane's and the
policy's cells and 0.4% of the top's; no partition pin on a long net over
320 ps; check-floorplan 6, 6 and 7 items passed at lane, policy and top;
scan shift 12 of 12 (lane), 12 of 12 (policy), 54 of 54 (top) and 12 of 12
(ECO lane); four-state reset 85 of 85. ``make`` ended with status 0.

Power by level against release 1.0 (mW; estimates on the fakeram views):

========  ===========  ===========  ======  ========
Level     power-0      release-1.1  Saved   Goal
========  ===========  ===========  ======  ========
lane      18.33        14.09        23.1%   15.0
ECO lane  18.34        14.11        23.1%   15.0
policy    60.16        44.70        25.7%   47.0
top       147.17       114.85       22.0%   125.0
ECO top   147.23       114.91        22.0%   125.0
========  ===========  ===========  ======  ========

Report excerpts
~~~~~~~~~~~~~~~

The verdict lines of the make run::

   SIGNOFF PASS lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS policy-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's slack, port-skew and power items (``build/signoff/top-base/report.json``)::

   setup/func/SS pass 0.022789 ns, u_policy/rule_rsp_valid to u_core_regs.u_rule_sequencer.read_data[84]$_SDFFE_PN0P_/D
   hold/func/FF pass 0.002986 ns, s2_axis_tdata[1] to g_lane_paths[2].u_stream_path.u_west_slice.entry[74]$_SDFFE_PN0P_/D
   port_skew/func/SS/clk pass 0.037018 ns (at most 0.0533); 0 of 1197 port registers over
   power_mw 114.8467

The policy's port-skew item (``build/signoff/policy-base/report.json``)::

   port_skew/func/SS/clk pass 0.050396 ns (at most 0.0533), g_lane[2].u_input.bank_b_select[4]$_SDFF_PN0_/CLK at 0.2899, mean 0.3403; 0 of 2323 port registers over
