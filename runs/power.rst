Power by unit and ungated enables
=================================

The sign-off power check measures each level at TT on the sustained workload
(``test=workload``) at the 1.066 ns clock, with the extracted parasitics of
the final layout. This record splits that figure by unit of the design and
lists the registers that are still clocked without a gate, with what a gate
would save on each group.

Every figure below comes from a build of release 1.0, commit ``3aa2673`` (Top
clock plan: lane port-register latency 1.11 times the view's insertion delay).
The commits after it change records and documents only, so the RTL and the
flow that the scripts read are those of the build. The SRAM figures rest on
the fakeram Liberty views and on the allowances of ``[power] macro_mw``, so
they are estimates, as the check's own note says.

Figures by level
----------------

Each row is the ``report.json`` of one run of the power check alone on that
build (signoff 1.6d, verdict PARTIAL), in mW.

=======  ==========================  =====  ========  =========  =======  =====  ==========  =============  =====
Level    Run                         Power  Internal  Switching  Leakage  Clock  Sequential  Combinational  Macro
=======  ==========================  =====  ========  =========  =======  =====  ==========  =============  =====
lane     build/signoff/lane-base     18.33  11.62     2.42       0.29     2.09   1.95        2.44           11.85
=======  ==========================  =====  ========  =========  =======  =====  ==========  =============  =====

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

The policy and the top have no power run in the build yet, so they have no
figures here. Their synthesis through the clock gate step already gives the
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

When ``build/signoff/policy-base/report.json`` and
``build/signoff/top-base/report.json`` exist, run both scripts on them as shown
above.

What failed or went unchecked
-----------------------------

``power_breakdown.py`` was run on a copy of the lane's run with the delay
line's row taken out of ``instances.tsv``, and on one with that row's total
set to zero. Both failed, and printed no table::

   power_breakdown: FAIL instances.tsv and the netlist differ, 1 netlist instances without a row: u_blanker.u_delay.u_ram
   power_breakdown: FAIL the breakdown does not add up to report.json: total 13.1350 mW against power_mw 18.3288; macro 6.6545 mW against 11.8483

The policy and the top were not measured. Their power runs had not appeared
in the build after 30 minutes of waiting (the policy was still in routed
repair), and both scripts then stop at the missing report::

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
