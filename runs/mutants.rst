Mutants at the top
==================

``signoff run`` with ``--only coverage,mutants`` on the top's configuration
(the engine's RTL with the project's bench and vectors), after the scenarios
were strengthened:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 17 s
   PASS  mutants      2 of 2 items passed, 321 s

Over all modules 27 of 30 drawn mutants were caught (2 more were proved
equivalent and replaced); in control logic 17 of 20. The first draw, before the
scenarios were strengthened, caught 23 of 30 and failed the bar. Its survivors
named an interrupt bit never enabled alone, a redacted scalar never ending
mid-document on lane 3, depth compares never reached above 15, stack refills
and SRAM address bits never stressed, and rule rows never read back with every
bit set; the runs ``apb``, ``blanking``, ``depth``, ``loops`` and ``rules`` now
cover them, and those five mutants are caught.

Six survivors remain. None was proved equivalent by the tool; the reasons below
come from reading the mutated lines and are not proofs:

==========================================  ==============================================
Mutant                                      Why no run fails
==========================================  ==============================================
blanker mask: a null byte counted as part   Null bytes occur only after the last kept
of a scalar on lane 3                       byte of a ``tlast`` beat, where the output
                                            mask leaves them unchanged anyway.
blanker depth: bit 3 of the carried depth   Not yet known. The depth sweep crosses
inverted on lane 0                          depths 8 to 15 on lane 0; a run that makes
                                            the overflow decision depend on that bit
                                            alone is still to be written.
stack: refill count with an extra entry     Not yet known; the deep-stack documents of
                                            ``loops`` pass with it.
policy join: hold of the output register    ``lkr_ready`` is 1 at the top in every
ignored on lane 3                           cycle after reset, so the hold cannot be
                                            reached from the top's ports.
blanker: limit copy on every cycle that     The depth limit changes only while the lane
B2 does not move (lane 3)                   is disabled and idle, so the copy point is
                                            not visible.
rule sequencer: staging words sampled in    The APB side holds the staging words while a
every cycle                                 command is pending, so later samples equal
                                            the first.
==========================================  ==============================================

The two whose reason is not yet known are listed as misses in the README.

Lane and policy levels
----------------------

The same check on each partition's configuration, whose draw is taken from
that partition's modules only, with the top's bench and vectors:

.. code-block:: text

   lane     PASS  coverage  3 of 3 items passed, 29 s
            PASS  mutants   2 of 2 items passed, 103 s
   policy   PASS  coverage  3 of 3 items passed, 21 s
            PASS  mutants   2 of 2 items passed, 135 s

Survivors of the lane: a string-state bit of B1, the inverted exit compare of a
container value in B3, bit 3 of B3's keep mask, and the lookup port's output
register loading when it does not send. Survivors of the policy: probe a's hit
forced on lane 3's join (invisible at the top because a miss carries action 0,
which does not redact), SRAM address bit 4 of bank 4 forced to 1, a bit of the
join's probe b answer on lane 0, the rule port's pending flag, the join's
output register loading without a take on lane 1, and bit 7 of the clear
counter's reset value. Those that hold a register's value when it is not valid
(the lookup port's output register, the join's action) are visible only while
``valid`` is low, inside the partitions, where no bench compares them. The
others are listed as misses until a run catches them or a proof shows them
equivalent.
