Design review
=============

The plan was reviewed twice by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it and
reported the faults they could show. Each row gives the failing case, its
severity, the fix or the reason for none, and the bench run or flow run that
covers it. Bench runs are named as in the specification's Runs table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A document ends one ``}`` short; the next document's key is hashed under
       the leftover path and misses its rule.
     - high
     - Every event carries ``last``; a ``tlast`` beat without an event gives an
       END event. The tracker, classifier and blanker clear their document
       state at ``tlast``. A CLOSE at depth 0 is dropped and counted.
     - ``test=loops`` (one ``}`` short, then a matching key; an extra ``}``)
   * - L2
     - ECO, limit 6: ``[[[[[[[1`` in a beat with no key leaves the delay line
       before the tracker reaches the seventh OPEN, so ``1`` is not blanked.
     - high
     - The blanker finds the overflow byte from its own depth count against its
       own copy of the limit, with no marker from the tracker.
     - ``test=depth`` (base now; the ECO revision's vectors with the ECO)
   * - L3
     - ECO, limit 2: an array element and a key look alike without a type bit
       for every level, which a one-flop change cannot add.
     - high
     - After the overflow byte the ECO overwrites every byte that is not
       whitespace or a structural character outside a string, keys included,
       until ``tlast`` (specification, Depth limit).
     - ECO revision's ``test=depth``; specified now, built with the ECO
   * - L4
     - A core reset between ``req`` and ``ack`` of an APB write makes the core
       perform a write answered with ``PSLVERR``; a toggle handshake gives a
       phantom access after an APB reset; one-cycle status pulses are missed on
       ``apb_pclk``.
     - high
     - Four-phase handshake; each side waits for the other to be idle after its
       own reset; the core acts only on a rise seen out of reset; the APB side
       ends a pending access with ``PSLVERR`` when it sees the core in reset;
       interrupt sources are sticky core bits crossed as levels.
     - ``test=resets`` (each reset alone in each cycle of the handshake)
   * - L5
     - A mid-document beat with ``tkeep`` = 0x0F whose null byte holds ``"``
       flips the string state.
     - medium
     - Streams are continuous aligned; null bytes are skipped by every state
       machine; a beat that breaks the rule is counted and its document is
       filled from that beat to ``tlast``.
     - ``test=beats``, ``test=nulls`` (null bytes inside keys)
   * - O1
     - Two lanes hit one bank in one cycle; the loser's ready drops and the
       tracker's next key has nowhere to go.
     - high
     - Request FIFO in the lookup port with credit flow on the link; the tracker
       stalls on registered FIFO and tag counts; nothing from the policy reaches
       the loop combinationally.
     - ``test=banks``
   * - O2
     - Four lanes of key-dense records saturate banks near 0.58 keys a cycle
       with one request a lane.
     - high
     - Probe queues for each lane and bank (4 deep), answers joined in order by
       tag; rows shared between lanes (see R2).
     - ``test=banks``, ``test=workload``
   * - O3
     - 8,192 random rules in two-choice buckets of four: about 120 cannot be
       placed.
     - high
     - No hardware change. The specification states the load reached, the
       insertion procedure with moves, and the report on a failed insert.
     - ``model/rules.py --random 8192``
   * - O4
     - The platform's SRAM models OR a write into the old word, and the register
       file's model is single-port; a refilled stack entry becomes ``a|b``.
     - high
     - The project's own overwrite models with the Liberty's pins; the
       platform's models are in no file list.
     - ``test=loops`` (siblings deeper than the flop cache), ``test=blanking``
       (documents over 128 beats), ``test=rules`` (a row rewritten)
   * - O5
     - ``"caf\u00e9"`` and ``"café"`` hash differently.
     - medium
     - The hash covers the raw bytes between the quotes; rule software installs
       one rule for each spelling. Keys with an escape are counted.
     - ``test=beats``
   * - O6
     - Two matched values starting in one beat count as one.
     - low
     - ``sts_match`` is a 2-bit count a cycle.
     - ``test=normal``, ``test=apb`` (counter read)
   * - B1
     - The bank row fixes the policy's width, hence the die: about 394 x 181 um,
       not 360 x 180.
     - high
     - The outline is derived along that chain from the synthesized areas.
     - floorplan record in runs/
   * - B2
     - A core sized at 56% from the first synthesis reaches 62 to 70% after scan
       swap and growth to routing.
     - medium-high
     - Cores are sized from the scan-swapped netlist with a stated growth
       allowance; 56% is the routed figure.
     - floorplan check in CI
   * - B3
     - With shared 50 um bumps the top alone drops about 4% under the bank row.
     - high
     - Split of 2.5% for the top and 0.5% for each partition; each rail has its
       own bump array, tightened to about 35 um over the bank row.
     - IR-drop run of the first full pass
   * - B4
     - The plan quoted 50 ps SRAM access; the Liberty gives 218 ps.
     - low
     - Corrected; every SRAM read is registered before use.
     - placement timing of lane and policy

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A truncated document ``{"a":`` stores key ``a``'s result, which no value
       ever takes; the next document's ``{"ssn":"123"}`` then takes it and the
       number passes unredacted.
     - high
     - A key is a string followed by a colon, in the classifier and in the
       blanker alike, and the blanker takes each result at its key's colon,
       whether or not a value follows.
     - ``test=blanking`` (a key cut off before its value, then a matching key)
   * - R2
     - Four lanes of identical 48-byte records with two keys sharing a bank need
       eight reads of that bank in six beats, 1.33 cycles a beat.
     - high
     - One bank read serves every lane whose head probe names the same row. The
       sustained workload repeats one key set on all four lanes.
     - ``test=workload``, ``test=banks``
   * - R3
     - An asynchronously asserted reset reaching synchronous-reset flops through
       unequal delays captures part of an APB request and writes a wrong
       register or rule row.
     - high
     - Reset assertion and release both pass the two-flop synchronizer, so reset
       reaches every flop as a timed synchronous signal. The minimum reset
       lengths include the added cycles.
     - ``test=resets``; setup and hold on the reset nets in sign-off timing
   * - R4
     - ECO: a local result for a suppressed key needs a second result-table
       write port outside the three places that the ECO may change.
     - high
     - First built as planned: suppressed keys got no tag or slot, and the
       blanker's overflow state turned off its taking of results. Timed on the
       base netlist, that put the overflow mask into B2's take enable, which
       loads about 800 flops: -74.6 ps at synthesis and about -600 ps on the
       routed lane (an estimate). The ECO now keeps B2's take count as in the
       base, and a suppressed key takes its tag and slot and is answered
       "no redact" in the lookup port's result table, which is outside the
       three places named for the ECO. It costs 139 gates and one flop on the
       base netlist instead of about 60 (eco/README.rst).
     - ECO revision's ``test=depth``, with keys past the overflow while the
       request FIFO is full
   * - R5
     - The rule SRAM is never initialized, so random valid slots redact values
       that no rule names.
     - high
     - After every core reset the policy clears all 2,048 rows (256 cycles, all
       banks at once) before it serves a probe or a rule access. A core reset
       empties the table.
     - ``test=resets``, ``test=rules`` (lookups after the clear miss)

Found during the build
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - An APB reset alone while a rule command waits for the table clear: the
       APB side sees the acknowledge low and may start a new request while the
       sequencer is still busy; a new ``RULE_CMD`` replaces the pending one, and
       the old command's completion gives one extra acknowledge pulse.
     - medium
     - Fixed. The core keeps a busy flag from the cycle in which it acts to the
       cycle in which it drops ``ack``, and the flag crosses to the APB side
       through a two-flop synchronizer without reset, as ``ack`` does. The APB side starts a request only when the
       synchronized ``ack`` and ``busy`` are both low, so an access made after
       an APB reset waits for the command to finish. Normal accesses keep their
       timing because ``ack`` and ``busy`` fall in the same cycle
       (specification, APB crossing).
     - ``test=resets`` (an APB reset of minimum length in each cycle of a rule
       read command and of a rule write waiting out the table clear, each
       followed by a core access in the first cycle after the reset)
   * - D2
     - The policy synthesizes to about 36,000 cells, not 19,000. With its width
       fixed by the bank row it is 208 um tall, and the die comes to
       346 x 227 um, an aspect of 1.52 against 1.8 to 2.2.
     - medium
     - The policy is made wider than its bank row (185 um), with the banks
       spread evenly along its north edge; the die is 399 x 197 um, aspect
       2.03. No structure of the specification was cut to shrink the policy.
     - floorplan check in CI (aspect, gaps, channels); runs/flow/floorplan.rst
   * - D3
     - One synchronizer flop drove the core reset of about 2,000 top registers
       and five partitions, through a buffer chain across the die, and on
       through each lane's ``rst_n`` to ``s_axis_tready`` path; the top missed
       setup by 278.3 ps at placement.
     - high
     - A third stage of 22 distribution flops, one for each partition, link
       register set and stream slice, all sampling the synchronizer's second
       stage, so every group leaves reset in the same cycle. The reset latency
       is three ``clk`` edges; the minimum length stays 24 cycles.
     - ``test=resets``; ``scripts/reset_xcheck.sh``; runs/flow/reset-distribution.rst
   * - E1
     - The tracker copied ``cfg_depth_limit`` at a document's first event and
       the blanker at its first beat. A document started with a beat of
       spaces, then the lane was disabled, seen idle and its limit changed
       from 4 to 1. The tracker (ECO revision) then suppressed a key whose
       result the blanker waited for, and every later key took its
       predecessor's result.
     - high
     - One copy point: every unit takes its copy of the limit at the load of
       the document's first beat, as the reference model does (specification,
       Depth limit).
     - ``test=depth`` in both revisions (the limit changed from 4 to 1 and from
       1 to 4 in mid-document, each followed by a matched key, and later
       documents that must take their own results)
   * - E2
     - The depth paths started at the ``cfg_depth_limit`` pins, so the
       configuration nets that cross the top fed the tracker's depth compare
       and the blanker directly. The lane's first sign-off run missed setup
       from ``cfg_depth_limit[8]`` into the path stack's flop cache (Lane
       sign-off runs, First run), and the top's worst setup paths end at lane
       ``cfg_depth_limit`` pins (Top global routing over the partitions, Sixth
       pass).
     - medium
     - The limit and the blanker's headroom come from registers, so every depth
       path starts at a flop and the lane's configuration inputs end at flops.
       The ECO revision needs the same registers.
     - lane and top sign-off timing; ``test=depth``
   * - E3
     - After the overflow byte the ECO must overwrite string content and keep
       the structure, but B3's structural class bits (``b2_structural``,
       ``b3_structural``) drive nothing in the base, and synthesis removes
       them. A beat of ``,,,,,,,,`` inside a string and one between array
       elements then reach B3 with the same class bits, and a change to the
       base netlist cannot tell them apart.
     - high
     - The ECO adds one flop, B3's own in-string bit (``b3_in_string``), set
       by an opening quote and cleared by a closing quote, which B3 already
       holds. Past the overflow byte B3 overwrites string and scalar bytes and
       keeps whitespace, null bytes and structural characters outside strings.
       The tracker reuses its ``doc_overflowed`` flag. Every register and net
       that the ECO reads is in the synthesized base lane, and the change
       comes to 139 gates and one flop on that netlist, most of them for the
       result table's local write (Lane ECO revision, On the base netlist).
     - ECO revision's ``test=depth`` (limit 1, a beat of commas inside a
       string and a beat of commas between elements past the overflow byte);
       the patch with the string bytes taken from the quotes alone fails it
       (2,717 mismatches)
   * - E4
     - Limit 1, ``{"ssn":`` then 600 ``[``, 600 ``]`` and ``}`` with ``ssn``
       redacted: B3's 9-bit nesting count wraps at 512 while the model's depth
       saturates at 511, so the redacted array ends at different brackets and
       422 closing brackets differ.
     - medium
     - While the overflow mask is set, B3 ignores container exits, so a value
       in progress at the overflow byte runs to ``tlast`` in the RTL and the
       model alike (specification, Depth limit).
     - ECO revision's ``test=depth`` (this document on lane 1); the model
       without the rule and the patch without the exit gate differ in 432
       cycles, all on lane 1 in this document

The first review also worked these cases through the plan and found that they
hold: escapes and braces inside strings across beats, a CLOSE followed by a KEY
taking its parent from a flop, spill and refill sharing one port, results kept in
key order, values longer than the delay line, no deadlock among delay line,
event queue and result table, the worst lookup stage (about 600 ps of 1,034),
the tracker loop (about 17 levels), channel and edge track counts, port budgets,
tag and delay-line depths, SLVT share and chain lengths. The bench runs named
above exercise the functional ones; the placement and sign-off runs in runs/
measure the others.

SRAM clock gates
----------------

The power plan gates each SRAM's clock in its wrapper (specification, Clocks,
resets and modes). A review of that plan against the design as built found
the faults below before the first gated run was judged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock tree step took every SRAM clock pin off its net and hung all
       pins of one SRAM on a new ``clkbuf_macro_N`` fed from the ungated
       tree. The wrapper's gates would then drive nothing, ``rclk`` and
       ``wclk`` would share one net again, and only the power figure would
       show it.
     - high
     - The tree step now takes each gate's clock input off the net instead,
       leaves the SRAM clock pin on its gate's net, and hangs the gate where
       the SRAM's buffer was hung. A guard after the tree step, after global
       routing, in the routed ECO stage and in the ECO lane's patch fails on
       any SRAM clock pin that is not driven by its own ``ICGx4_ASAP7_75t_L``.
     - The guard in every build's log. On the gated lane's placement, the
       previous tree step failed it with 3 findings (``wclk`` and ``rclk`` of
       the delay line on ``clknet_macro_0``, the stack on
       ``clknet_macro_1``)
   * - P2
     - ``ICGx1`` drives a 25 fF SRAM clock pin with about 195 ps of slew at
       TT against the 60 ps limit, and with 149 ps of delay at SS, which
       moves every enable's required time about 150 ps earlier or, at the
       buffer's tap, costs the SRAM inputs about 42 ps of hold at FF.
     - high
     - ``jre_clock_gate`` instantiates ``ICGx4_ASAP7_75t_L`` as a fixed cell.
       Every ICG size is kept out of repair, so the flow never resizes it.
       The clock plan gives the cell, its delay and its tap.
     - Clock-pin slew and hold at sign-off of the lane and the policy
       (runs/power.rst)
   * - P3
     - Gating every enabled register at the top reopens the recorded failure
       of its gated branches running 125 to 440 ps ahead of a tree that its
       clock plan does not balance, for little gain.
     - medium
     - Register gating is judged from a measured list of the enable groups
       still clocked without a gate, with their power, and the top stays
       ungated.
     - The ungated-enable list in runs/power.rst
   * - P4
     - The four-state reset check compiles ``rtl/`` and ``rtl/models/`` only,
       so a kit gate cell in the wrappers stops Icarus with an unknown module
       and the check cannot run.
     - medium
     - ``rtl/models`` holds a model of the gate, a latch open while the clock
       is low, which the bench and the Icarus scripts compile. Sign-off's
       bench, gate-level runs and mutants take the cell from Liberty, as
       they do for every kit cell in RTL.
     - ``scripts/reset_xcheck.sh`` (85 of 85, and "Unknown module type:
       ICGx4_ASAP7_75t_L" without the model); ``make bench``; sign-off's
       bench, gatesim and mutants. The path stack's mutant proof met the
       same fault (``unknown module 'jre_clock_gate'``) and was not run
       until the release 1.1 build; it now reads the wrapper with a formal
       model of the cell, and CI runs every proof (runs/mutants.rst, Release
       1.1 build)
