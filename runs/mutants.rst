Mutant draws
============

The sign-off mutants check draws 30 mutants over all modules and 20 in control
logic, and plays the eleven bench runs on each. The lane and policy draws take
their mutants from that partition's modules only and play the top's bench and
vectors. A lane mutant is in the ``jre_lane`` module, so it is in all four
lanes. The figures below come from these commands, run from the repository root
at revision 3b4f00a on the committed vectors:

.. code-block:: text

   signoff run signoff/top.toml --only mutants -j 2 --out build/m/top2
   signoff run signoff/lane.toml --only mutants -j 2 --out build/m/lane2
   signoff run signoff/policy.toml --only mutants -j 2 --out build/m/policy2

.. code-block:: text

   top     PASS  mutants  2 of 2 items passed, 896 s
           all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
           control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   lane    PASS  mutants  2 of 2 items passed, 98 s
           all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
           control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   policy  PASS  mutants  2 of 2 items passed, 163 s
           all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

=======  ======================  ======================
Draw     Before (all, control)   Now (all, control)
=======  ======================  ======================
top      29 of 30, 18 of 20      28 of 30, 17 of 20
lane     30 of 30, 19 of 20      30 of 30, 19 of 20
policy   28 of 30, 18 of 20      28 of 30, 18 of 20
=======  ======================  ======================

The top's draw moved with the busy flag and the configuration copies beside
the lanes. Two of its survivors are new: the register block's ``cfg_select``
(top 10) and the ``!lkq_valid`` term of lane 3's idle flag (top 92). The other
survivors are those of the earlier draws under new numbers: the path stack was
top 13 and is again, the join's take was top 101 and is top 103, the blanker's
limit copy was top 103 and is top 104, and the lookup port's output register
was lane 103 and is lane 102.

Survivors caught earlier
------------------------

These survivors of the earlier draws were caught before the draws above, and
their numbers are those of the earlier draws. Each mutant was first applied by
hand to a scratch copy of the RTL, in the instance that the draw names, and the
bench was played on it. The draw then confirmed the catch.

==========  ============  ==============================  ==================================================
Draw        Caught by     Mutant                          How
==========  ============  ==============================  ==================================================
top 6       ``blanking``  Blanker mask, ``!keep[7]``      A redacted scalar stops for one byte and starts
                          stuck at 1, so byte 7 never     again, with that byte at every position of a beat.
                          ends a scalar run on lane 3     With the mutant the run carries over the beat
                                                          boundary and the next scalar bytes are filled.
top 12      ``depth``     Blanker depth, bit 3 of the     Two documents on lane 0 (limit 3) have CLOSEs
                          carried depth inverted on lane  below depth 0 in their second beat, then a
                          0                               redacted array that passes the limit in a later
                                                          beat. The dropped CLOSEs rebase the carried depth.
                                                          The mutant keeps its carried value instead, counts
                                                          the array one or two levels too shallow and fills
                                                          the bytes after the overflow byte.
top 106     ``resets``    Rule sequencer, staging words   After a core reset a rule write waits for the
                          sampled in every cycle          table clear, and an APB reset clears ``RULE_DATA``
                                                          meanwhile. The command must write the words it
                                                          took at its start; the mutant writes zeros.
lane 20     ``blanking``  B1 string classes,              A bracket inside a string of a redacted container
                          ``state_before[2][1]`` stuck    is placed at every byte. At byte 2 the mutant
                          at 0                            counts it as structural and ends or extends the
                                                          container.
lane 28     ``blanking``  Mask exit compare inverted for  Small redacted containers (an OPEN, 0 to 6 bytes
                          a container opened at byte 1    and a CLOSE, flat and nested) start at every byte.
                          and closed at byte 3
lane 29     ``blanking``  B3 keep mask bit 3 stuck at 1   Documents end inside a redacted string or
                                                          container with 1 to 7 kept bytes in the ``tlast``
                                                          beat. A null byte must keep its input value.
policy 9    ``rules``     Bank 4 SRAM address bit 4       Each bank gets a base row, then the eight rows one
                          stuck at 1                      address bit away from it, and the base row is read
                                                          back. A stuck address bit makes one of the later
                                                          writes land on the base row.
policy 109  ``resets``    Table clear counter, bit 7 of   The same write that waits for the clear. The rule
                          its reset value inverted        port ends its clear after 128 rows while the banks
                                                          clear all 256, so it takes the waiting write
                                                          early. The write is lost, and its data is written
                                                          as the clear pattern into the banks' later rows.
==========  ============  ==============================  ==================================================

The depth mutant shows in the first cycles of its document, for example::

   MISMATCH run depth core cycle 1217: m0_axis_tdata expected 0x202020205b5b5b2a, actual 0x202020205b2a2a2a

The table clear mutant reads the staged row as zeros and row 255 of every bank
as the staged row::

   MISMATCH run resets apb cycle 1178: apb_prdata expected 0x352a9bf, actual 0x0
   MISMATCH run resets apb cycle 1238: apb_prdata expected 0x0, actual 0x352a9bf

The ``resets`` run also reloads its rule correctly after each reset now. Its
copy of ``RULE_DATA`` had not followed the APB resets, so the reloads wrote a row
without a valid slot, and traffic after the first core reset was never redacted.
The run redacts 97 values instead of 70.

Survivors proved equivalent
---------------------------

Each of these mutants is proved to change nothing that the engine can see, by
the checks in ``tests/formal`` (its README gives the harnesses and every
assumption). A pair harness holds the original module and the mutant, each
with its own copy of the modules that read the mutated outputs, and asserts
every output that leaves the pair equal in every cycle. A pass is an unbounded
proof (ABC signal correspondence and PDR, or k-induction for the path stack),
from a reset in the first cycle, with registers that have no reset at zero on
both sides. Each patch was compared once with the drawn mutant on the
elaborated module, with the mutant on the same Yosys cell as in the draw, and
``equiv_induct`` found them equal.

.. code-block:: text

   tests/formal/prove.sh --out build/m/formal all

==========  =================================  ============================  ========================================
Draw        Check                              Result                        Mutant
==========  =================================  ============================  ========================================
policy 0    ``join_hit_a_stuck1``              ``DONE (PASS, rc=0), 3 s``    Join hit of probe a stuck at 1 on lane 3
policy 11   ``join_answer_b4_inverted``        ``DONE (PASS, rc=0), 2 s``    Bit 4 of bank 0's answer inverted in
                                                                             lane 0's probe b
policy 105  ``join_action_take_stuck1``        ``DONE (PASS, rc=0), 2 s``    Join loading ``lkr_action`` without a
                                                                             take on lane 1
top 103     ``join_take_valid_stuck0``         ``DONE (PASS, rc=0), 42 s``   Join ``!lkr_valid`` stuck at 0 in
                                                                             ``take`` on lane 3
policy 92   ``rule_port_pending_cleared``      ``DONE (PASS, rc=0), 5 s``    Rule port pending flag cleared without a
            ``rule_start_idle``                ``DONE (PASS, rc=0), 0 s``    response
lane 102    ``lookup_load_send_stuck1``        ``DONE (PASS, rc=0), 172 s``  Lookup port ``lkq_path`` loaded when it
                                                                             does not send
top 92      ``lookup_credits_idle``            ``DONE (PASS, rc=0), 1 s``    ``lkq_valid`` stuck at 0 in the
                                                                             ``!lkq_valid`` term of lane 3's idle
                                                                             flag
top 13      ``path_stack_reference``           ``DONE (PASS, rc=0), 6 s``    Path stack refill counting a read in
            ``path_stack_refill_kept_stuck1``  ``DONE (PASS, rc=0), 3 s``    flight in every cycle, on lane 0
==========  =================================  ============================  ========================================

The join checks place the join, the link registers and the lane's lookup port
on each side, behind the policy's own answer FIFOs and tag compares. The lane
reads ``lkr_hit`` and ``lkr_action`` only in the lookup port, and only as
``lkr_hit && lkr_action[0]`` with ``lkr_valid``. A miss carries action 0, and
``lkr_ready`` is low only in the first cycle after reset, when no answer can
be waiting.

The rule port check holds the rule port behind the top's rule sequencer on each
side, and assumes that a command starts only while the sequencer is idle. The
``rule_start_idle`` check proves that assumption on the register block, with
the busy flag, under the APB side's rule that ``req`` rises only while ``ack``
and ``busy`` are low and that each level of ``req`` lasts at least 4 ``clk``
cycles.

The lookup port check holds the port, the link registers and the policy's input
FIFO on each side. The idle flag needs ``credits_full``, and the credits check
shows that ``credits_full`` is low whenever ``lkq_valid`` is high, so the
``!lkq_valid`` term adds nothing.

The path stack checks replace the earlier bounded check. Both the original and
the mutant are held against a reference stack at one tracked depth, with the
SRAM row of that depth modelled and every other row returning a free value.
They assume what the tracker guarantees: one push or pop a cycle, no pop of an
empty stack and no more than 256 entries. The mutant keeps three entries plus
reads in flight where the original keeps four, and every pop still finds its
entry in the cache.

Every harness fails on a control mutant, from the same command:

.. code-block:: text

   join_hit_a_stuck0: DONE (FAIL, rc=2), failed assertion ... at join_pair.sv:200.7-200.53 step 7, 2 s
   rule_port_pending_kept: DONE (FAIL, rc=2), failed assertion ... at rule_port_pair.sv:126.7-126.49 step 263, 13 s
   rule_start_busy_unset: DONE (FAIL, rc=2), failed assertion ... at rule_start.sv:132.7-132.51 step 10, 0 s
   lookup_load_send_stuck0: DONE (FAIL, rc=2), failed assertion ... at lookup_pair.sv:177.7-177.35 step 5, 1 s
   lookup_credits_send_stuck0: DONE (FAIL, rc=2), failed assertion ... at lookup_credits.sv:119.7-119.30 step 3, 0 s
   path_stack_refill_kept_stuck0: DONE (FAIL, rc=2), failed assertion ... at path_stack_check.sv:99.7-99.43 step 9, 1 s
   prove: 16 of 16 met

Survivors caught by new bench cases
-----------------------------------

Two survivors are caught by bench cases that landed with commit 41c37b6, after
the draws above. Each mutant was applied
by hand to a scratch copy of the RTL and the bench was played on vectors that
the reference model made with the case added. The unchanged RTL passes those
runs, and the mutants pass the committed runs.

========  ==========  ==============================  ==================================================
Draw      Run         Mutant                          Case
========  ==========  ==============================  ==================================================
top 10    ``apb``     ``cfg_write`` stuck at 1 in     With every lane disabled and idle after reset, a
                      the register block's lane 0     read command for bank 0, row 5 is written to
                      ``cfg_select``                  ``RULE_CMD``, then ``LANE_CFG0`` is read. The
                                                      command word would pass lane 0's write check, and
                                                      the mutant loads it as lane 0's configuration.
top 104   ``depth``   Blanker limit copy in every     Lane 3's limit changes from 8 to 3 and from 3 to 8
                      cycle that B2 does not move,    after a first beat of spaces, with the lane
                      on lane 3                       disabled and idle. The next document waits in the
                                                      delay line behind the first one's last key, so B2
                                                      moves its first beat right after the last beat of
                                                      the first document, and its extra CLOSEs rebase
                                                      the depth against the limit. The mutant keeps the
                                                      old limit for that document's later beats.
========  ==========  ==============================  ==================================================

.. code-block:: text

   MISMATCH run apb apb cycle 197: apb_prdata expected 0x402a00, actual 0x50000
   MISMATCH run depth core cycle 23119: m3_axis_tdata expected 0x202020205b5b5b2a, actual 0x2a2a2a2a2a2a2a2a

The apb run then ends with 1 mismatch and the depth run with 26. The earlier
record held the blanker mutant unreachable, since the limit changes only while
the lane is idle. That missed a limit changed while the lane idles in the middle
of a document (specification, Depth limit), after which the next document can
follow the first with no gap in B2.

The top's whole sign-off run of the seventh pass (run 7a, on the vectors of
commit 41c37b6, runs/signoff-record.rst) drew the same mutants and left only
top 13, 92 and 103, each proved above; top 10 and 104 were caught::

   PASS  mutants      2 of 2 items passed, 1417 s
         note: survivor 13 (all): ... u_stack.issued_kept stuck at 1 ...
         note: survivor 92 (control): ... u_lane3.u_lookup.lkq_valid stuck at 0 in '!lkq_valid' ...
         note: survivor 103 (control): ... '!lkr_valid' stuck at 0, in the logic of u_policy.g_lane[3].u_join.take

The lane and policy draws run again on commit 61a9423, with the two new
cases in the vectors (``signoff run signoff/lane.toml --only mutants -j 2 --out
build/m/lane3``, and likewise the policy), leave only survivors proved above:
lane 102 (100% and 95%), policy 0, 11, 92 and 105 (93.3% and 90%).

Survivor caught by a unit bench
-------------------------------

The counter holding registers of commit 0953f8e moved the top's draw, which
``signoff run signoff/top.toml --only lock,design,bench,coverage,mutants -j 4
--out build/fn-top`` on that commit ran::

   PASS  mutants      2 of 2 items passed, 483 s
         note: survivor 13 (all): ... u_stack.issued_kept stuck at 1 ...
         note: survivor 14 (all): rtl/top/jre_lane_counters.sv:58: u_core_regs.g_counters[1].u_counters.held[29] stuck at 0 in 'held <= value;' ...
         note: survivor 92 (control): ... u_lane3.u_lookup.lkq_valid stuck at 0 in '!lkq_valid' ...
         note: survivor 103 (control): ... '!lkr_valid' stuck at 0, in the logic of u_policy.g_lane[3].u_join.take

Top 13, 92 and 103 are proved above. Top 14 is not equivalent: bit 29 of a
counter is set only after 2^29 events, which no bench vector reaches. The unit
bench tests/unit/lane_counters_tb.sv deposits walking-one and walking-zero
values into each counter after reset, counts on from them and takes each
counter into the holding register, so that every bit is seen at 0 and at 1.
``tests/unit/run.sh`` (a CI step) runs it on the RTL, where all 481 checks
pass, and on a copy with the holding register's bit 29 held at 0, where 240
fail::

   PASS lane_counters (UNIT PASS lane_counters: 481 checks)
   PASS lane_counters.held29 (UNIT FAIL lane_counters: 240 of 481 checks failed)

The mutant is applied to the module, so to every lane's counters, where the
draw named lane 1's; the module is the same in each lane.

What was not checked
--------------------

The equivalence proofs hold under the assumptions that the
harnesses write out, and the link from each harness to the engine (which
modules read the mutated outputs, and that all core reset copies leave reset in
one cycle) is read from the RTL, not checked. The ``rule_start`` check models
the APB side by its rules on ``req`` rather than with its own clock.

Ninth pass
----------

The whole sign-off runs of the ninth pass (``build/signoff/lane-base``,
``policy-base`` and ``top-base``, the top on run 9a with the kept take
register of commit 74d1e51) drew these mutants. The top leaves survivors 13,
92 and 103, each proved above (96.7% and 90%); top 14 is caught. The lane
leaves 100% and 95% (survivor 102), the policy 93.3% and 90% (survivors 0,
earlier draws of the same commits' RTL, proved above::

   PASS  mutants      2 of 2 items passed, 1075 s
         note: survivor 13 (all): ... u_stack.issued_kept stuck at 1 ...
         note: survivor 92 (control): ... u_lane3.u_lookup.lkq_valid stuck at 0 in '!lkq_valid' ...
         note: survivor 103 (control): ... '!lkr_valid' stuck at 0, in the logic of u_policy.g_lane[3].u_join.take

Tenth pass
----------

The whole sign-off runs of the tenth pass, every level built from an empty
build folder, drew these mutants. The top (``build/signoff/top-base``, run
10b) leaves survivors 13, 92 and 103, each proved above, as in the ninth
pass. The lane-eco run leaves survivor 103, ``u_lookup.send`` stuck at 1 in
the ECO copy of ``jre_lookup_port.sv``, the mutant that the base lane's draw
numbers 102; its proof above ran on the base module, and the ECO copy of
that file differs from the base, so the proof was not run on the ECO copy.

The ECO top (``build/signoff/top-eco``) passes the check (2 of 2 items) and
leaves survivors 12, 13, 92, 103 and 105::

   note: survivor 12 (all): .../eco/rtl/lane/jre_blanker_depth.sv:58: u_lane0.u_blanker.u_depth.depth_in[3] inverted in 'depth_in + {{4{level_before[8][4]}}, level_before[8]}', in the logic of u_lane0.u_blanker.u_depth.depth_out
   note: survivor 105 (control): .../eco/rtl/lane/jre_blanker.sv:312: u_lane3.u_blanker.b2_moves inverted as the condition of 'end else if (b2_moves) begin', in the logic of u_lane3.u_blanker.b2_limit

Survivors 12 and 105 lie in the ECO's blanker. Neither has a test that kills
it or a proof that it is equivalent: both are open. By reading the ECO's
blanker (not run): survivor 105 loads lane 3's ``b2_limit`` in the cycles
where B2 does not move instead of those where it does, which differs only
when a document's first beat moves through B2 right after the last beat of
the document before it, with a changed limit; that is the case that caught
top 104 in the base draw (lane 3's limit changed after a first beat of
spaces, the next document waiting behind the first one's last key), so the
ECO vectors appear to lack a document of that shape on lane 3.

ECO survivors after the tenth pass
----------------------------------

Both of the ECO top's blanker survivors come from one gap in the ECO vectors.
The ECO blanks no structure past the overflow byte, only strings and scalars,
and the documents that rebase the depth (lane 0 at a limit of 3, and lane 3's
two limit changes with the next document right behind) put their overflow
byte inside the value of ``ssn``, which is redacted in either case. The
base draw caught the same mutants there because the base blanks everything
past the overflow byte. Reading ``jre_blanker_depth.sv`` showed a second
reason for survivor 12: with a limit of at most 8, a beat that rises by the
limit from its own lowest point overflows whatever depth is carried, so the
new documents rise by at most 2 in each beat.

Commit 1168ef6 adds, to the ECO revision's ``depth`` run only, two documents
on lane 0 and two more lane 3 limit changes (8 to 3, 3 to 8) whose rebased
document is ``[1,2,3,4]]],"n":[[1,2,3,[[7,"x",8]]]]`` (tests/cases/README.rst).
The base vectors are unchanged.

Each mutant was written by hand into a copy of the patched RTL
(``make eco-rtl``) as the sign-off note states it, on the module, so in all
four lanes, and the ECO ``depth`` run was played on it with
``scripts/run_bench.sh --cases tests/cases/eco depth``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Committed vectors (b2ec837)
     - New vectors (1168ef6)
   * - 12, ``depth_in ^ 8`` in the adder of ``depth_out``
     - not run
     - 0 passed: first mismatch on ``m0_axis_tdata`` at core cycle 1,253
   * - 105, ``b2_limit`` loaded only when B2 does not move
     - 1 passed (survives, as in the draw)
     - 0 passed: first mismatch on ``m3_axis_tdata`` at core cycle 23,814
   * - none (the patched RTL)
     - 1 passed
     - 1 passed; ``make bench-eco`` 11 of 11

A first version of the documents, with four opens in one beat, left mutant
12 alive for the second reason above; it was not committed.

On the release build (runs/flow/top-routing.rst, Release build), the ECO
top's draw (``build/signoff/top-eco``) catches both: it leaves survivors 13,
92 and 103, the three that the base top's draw leaves and that are proved
above, and the mutants check passes 2 of 2 items. The lane-eco draw leaves
survivor 103 alone.

The lane-eco survivor 103 (``u_lookup.send`` stuck at 1 as the condition that
loads ``lkq_path`` in the ECO copy of ``jre_lookup_port.sv``) now has its own
proof, ``lookup_eco_load_send_stuck1``: the lookup pair harness with
``ECO_LOOKUP`` defined, which adds the ECO's ``local_write`` as a free input
of both sides (tests/formal/README.rst). ``tests/formal/prove.sh
lookup_eco_load_send_stuck1 lookup_eco_load_send_stuck0`` on 1168ef6: the
proof passes in 219 s (ABC PDR), and its control fails with a counterexample
at step 5 in 2 s. The base proof ``lookup_load_send_stuck1`` was run again on
the same harness file without the define.

Of the ECO top's three survivors, 13 lies in ``jre_path_stack.sv`` and 103
in the policy's join, both equal to the base files, so their proofs above
hold for the ECO top as written. Survivor 92 (``lkq_valid`` stuck at 0 in
lane 3's idle flag) reads the ECO copy of ``jre_lane.sv``, whose idle flag is
the base's, and the ECO copy of the lookup port, which differs. Its proof was
run on that copy as ``lookup_eco_credits_idle`` (``lookup_credits.sv`` with
``ECO_LOOKUP`` defined): ``tests/formal/prove.sh lookup_eco_credits_idle
lookup_eco_credits_send_stuck0 lookup_credits_idle`` passes the proof in 1 s,
refutes the control at step 3, and passes the base proof again on the same
harness file.

On the second release build (runs/flow/top-routing.rst, Second release
build), the top's and the ECO top's draws are the same as on the first: each
catches 29 of 30 (all) and 18 of 20 (control) and leaves survivors 13, 92 and
103, each proved above; mutants 1, 8 and 90 are proved equivalent by the
command itself.

Release 1.1 build
-----------------

The release 1.1 build (runs/power.rst, Release 1.1 build; commit b5e8c43)
drew these mutants in its whole sign-off runs:

==========  ======================  ============================
Draw        Caught (all, control)   Survivors
==========  ======================  ============================
lane        30/30, 19/20            102
ECO lane    30/30, 19/20            103
policy      28/30, 18/20            0, 12, 92, 105; 6 set aside
top         29/30, 18/20            13, 92, 103
ECO top     29/30, 18/20            13, 92, 103
==========  ======================  ============================

The lane's, the ECO lane's, the top's and the ECO top's survivors are the
mutants of the second release build under the same numbers. The policy's
draw now also reads ``rtl/common/jre_clock_gate.sv``, and its numbers from 6
on moved by one: survivor 12 (bit 4 of bank 0's answer inverted in lane 0's
probe b) is the mutant that the earlier draws number 11. Mutant 6 sticks the
enable of bank 5's SRAM clock gate at 1; ``signoff`` sets it aside, since it
changes only the clock edges that an idle SRAM sees, and no port shows it.
Only the power figure would: the bank would be clocked in every cycle again,
about 1.9 mW (runs/power.rst, Release 1.1: SRAM clock gates). No check of the
project catches it.

The modules that the proofs read for these survivors (the join, the rule
port, the lookup port, the lane's idle flag and the path stack) are unchanged
since release 1.0 except for the path stack's scan enable and its SRAM's
clock gate. ``tests/formal/prove.sh all`` on a clean clone of b5e8c43 met 17
of 20: the three path stack checks stopped at elaboration (``unknown module
'jre_clock_gate'``), since the check's file list did not have the gated
wrapper's files, so survivor 13 stood unproved on the gated RTL from commit
88d8db5 on. Commit 2d0c678 gives the path stack check the clock gate's
wrapper, a formal model of its cell that passes every edge (the SRAM model
acts only in a cycle with ``ce_in`` set, which is the gate's enable), and
scan enable tied low (tests/formal/README.rst). On 2d0c678 the same command
met 20 of 20: every proof passes and every control is refuted
(``path_stack_reference`` and ``path_stack_refill_kept_stuck1`` pass in 4 s
each, ``path_stack_refill_kept_stuck0`` fails at step 9). CI runs the command
from that commit on.

Release 1.2 build
-----------------

The key hash of release 1.2 changes only the lane's hasher and classifier,
which hold none of the survivors. The keyhash-1 build's sign-off runs and CI
on commit 8e04a4c (22 passed, 0 failed) drew the same mutants with the same
outcome as the release 1.1 build: lane 30/30 and 19/20 (survivor 102), ECO
lane 30/30 and 19/20 (103), policy 28/30 and 18/20 (0, 12, 92, 105; 6 set
aside), top and ECO top 29/30 and 18/20 (13, 92, 103). The modules that the
proofs read are unchanged, and ``tests/formal/prove.sh all`` met 20 of 20 in
that CI run.

Release 1.3 build
-----------------

The null-byte mend changes only the lane's hasher and classifier, which hold
none of the survivors. The nulls-2 build's last sign-off runs drew: lane
30/30 and 19/20 (survivor 102; 3 and 9 proved equivalent), ECO lane 30/30 and
19/20 (103; 8 and 18 proved equivalent), policy 28/30 and 18/20 (0, 12, 92,
105; 6 set aside), top and ECO top 29/30 and 18/20 (13, 92, 103).
``tests/formal/prove.sh all`` passed in CI on commit 243342c.
