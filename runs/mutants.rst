Mutant draws
============

The sign-off mutants check draws 30 mutants over all modules and 20 in control
logic, and plays the eleven bench runs on each. The lane and policy draws take
their mutants from that partition's modules only and play the top's bench and
vectors. A lane mutant is in the ``jre_lane`` module, so it is in all four
lanes. The figures below come from these commands, run from the repository root
on the committed vectors:

.. code-block:: text

   signoff run signoff/top.toml --only mutants --out build/mutants-work/top
   signoff run signoff/lane.toml --only mutants --out build/mutants-work/lane
   signoff run signoff/policy.toml --only mutants --out build/mutants-work/policy

.. code-block:: text

   top     PASS  mutants  2 of 2 items passed, 425 s
           all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
           control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   lane    PASS  mutants  2 of 2 items passed, 60 s
           all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
           control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   policy  PASS  mutants  2 of 2 items passed, 112 s
           all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

=======  ======================  ======================
Draw     Before (all, control)   After (all, control)
=======  ======================  ======================
top      27 of 30, 17 of 20      29 of 30, 18 of 20
lane     27 of 30, 19 of 20      30 of 30, 19 of 20
policy   27 of 30, 17 of 20      28 of 30, 18 of 20
=======  ======================  ======================

The bench still passes all eleven runs on the unchanged RTL, and the runs take
3.9 s together.

Survivors now caught
--------------------

Each of these mutants was first applied by hand to a scratch copy of the RTL,
in the instance that the draw names, and the bench was played on it. The draws
above then confirmed the catch.

=========================================  ============  ==================================================
Mutant (draw and number)                   Caught by     How
=========================================  ============  ==================================================
Blanker mask, ``!keep[7]`` stuck at 1, so  ``blanking``  A redacted scalar stops for one byte and starts
byte 7 never ends a scalar run on lane 3                 again, with that byte at every position of a beat.
(top 6)                                                  With the mutant the run carries over the beat
                                                         boundary and the next scalar bytes are filled.
Blanker depth, bit 3 of the carried depth  ``depth``     Two documents on lane 0 (limit 3) have CLOSEs
inverted on lane 0 (top 12)                              below depth 0 in their second beat, then a
                                                         redacted array that passes the limit in a later
                                                         beat. The dropped CLOSEs rebase the carried depth.
                                                         The mutant keeps its carried value instead, counts
                                                         the array one or two levels too shallow and fills
                                                         the bytes after the overflow byte.
Rule sequencer, staging words sampled in   ``resets``    After a core reset a rule write waits for the
every cycle (top 106)                                    table clear, and an APB reset clears ``RULE_DATA``
                                                         meanwhile. The command must write the words it
                                                         took at its start; the mutant writes zeros.
B1 string classes, ``state_before[2][1]``  ``blanking``  A bracket inside a string of a redacted container
stuck at 0 (lane 20)                                     is placed at every byte. At byte 2 the mutant
                                                         counts it as structural and ends or extends the
                                                         container.
Mask exit compare inverted for a           ``blanking``  Small redacted containers (an OPEN, 0 to 6 bytes
container opened at byte 1 and closed at                 and a CLOSE, flat and nested) start at every byte.
byte 3 (lane 28)
B3 keep mask bit 3 stuck at 1 (lane 29)    ``blanking``  Documents end inside a redacted string or
                                                         container with 1 to 7 kept bytes in the ``tlast``
                                                         beat. A null byte must keep its input value.
Bank 4 SRAM address bit 4 stuck at 1       ``rules``     Each bank gets a base row, then the eight rows one
(policy 9)                                               address bit away from it, and the base row is read
                                                         back. A stuck address bit makes one of the later
                                                         writes land on the base row.
Table clear counter, bit 7 of its reset    ``resets``    The same write that waits for the clear. The rule
value inverted (policy 109)                              port ends its clear after 128 rows while the banks
                                                         clear all 256, so it takes the waiting write
                                                         early. The write is lost, and its data is written
                                                         as the clear pattern into the banks' later rows.
=========================================  ============  ==================================================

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

Survivors that remain
---------------------

No legal stimulus was found for these seven. The reasons are reasoning from the
RTL and the specification, backed by the checks named, and they are not proofs
unless they say so.

=========================================  ==================================================================
Mutant (draw and number)                   Why no run can fail
=========================================  ==================================================================
Path stack, refill count with              The stack then refills its flops to three entries plus reads in
``issued_kept`` stuck at 1 (top 13)        flight instead of four when no read is in flight. A refill read
                                           takes three cycles, so three are still enough for a run of pops.
                                           Both versions move entries with the same shift, merge and spill
                                           logic and read from the top SRAM entry that is not in flight.
                                           Only the start of a refill moves. A k-induction proof
                                           (SymbiYosys, smtbmc with Yices) of both versions side by side,
                                           under the tracker's rules (one push or pop a cycle, no pop of an
                                           empty stack), shows that the flops hold at least one entry in
                                           every cycle in which the stack is not empty. A bounded check
                                           (abc bmc3, 17 cycles from reset, stack SRAM cut to 32 rows) found
                                           no pop that returns a different entry. Equal popped data beyond
                                           17 cycles is reasoned, not proved.
Policy join, ``!lkr_valid`` stuck at 0 in  ``lkr_ready`` at the policy is the link register of the lane's
``take`` on lane 3 (top 101)               ready, which is 1 out of reset. It is 0 only in the first cycle
                                           after a reset, and the table clear then holds every probe for
                                           256 cycles, so no answer can be waiting.
Blanker limit copy in every cycle that B2  The register block refuses a change of the limit unless the lane
does not move, on lane 3 (top 103)         is disabled and idle. B2 is then empty with its first-beat flag
                                           set for many cycles before the next document reaches it, and the
                                           mutant copies the new limit in each of them.
Lookup port output register loading when   Only ``lkq_path`` and ``lkq_tag`` change, while ``lkq_valid`` is
it does not send (lane 103)                low. The policy's input FIFO writes on ``lkq_valid`` alone. The
                                           lane's own port would show it, but the bench drives only the top.
Join hit of probe a forced to 1 on lane 3  The lane stores ``lkr_hit && lkr_action[0]``, and a probe that
(policy 0)                                 misses answers action 0. A Yosys ``sat -prove`` over two
                                           ``jre_tag_compare`` instances and the join's hit and action
                                           expressions proves the stored bit equal for every pair of rows and
                                           every tag.
Bit 4 of bank 0's answer inverted in lane  The bit is ``action[4]``, which the lanes ignore (specification,
0's probe b (policy 11)                    Blanking).
Rule port pending flag cleared without a   The rule port is ready again one cycle after it accepts, but the
response (policy 92)                       sequencer offers the next access only after the previous response
                                           is taken. The one exception is an access in the 300 cycles after
                                           an APB reset, which software never makes (specification, APB
                                           crossing).
Join loading ``lkr_action`` without a      The action then changes only in the cycle in which ``lkr_valid``
take on lane 1 (policy 105)                falls, because ``lkr_ready`` is 1 after reset, and the lanes read
                                           the action only with ``lkr_valid``.
=========================================  ==================================================================

The proof harnesses and the scratch copies of the RTL were kept in the build
folder only. To repeat a survivor's last run, use the ``.log.cmd`` file that
the draw leaves beside its log under ``mutants/runs/``.
