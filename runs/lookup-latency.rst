Lookup latency
==============

Every key's path is looked up in the policy while its beat waits in the delay
line, and the beat leaves B2 only when the key's result is in the lane's result
table. The requirements bound that lookup at 13 cycles when it meets no bank
conflict. The specification counts 12 (Zeravshan-JRE specification, Lookup
budget), from the cycle in which the path tracker pops the KEY (cycle 1) to the
cycle in which the result is visible to B2's release test (cycle 12), which
leaves one cycle for a stage that placement may call for. Until now no run
measured it.

The checker
-----------

``jre_lookup_checker`` is bound into the top in the bench that
scripts/run_bench.sh builds from tb/\*.sv, like the tracker and counter read
checks, and it is left out of sign-off's bench because it reaches inside the
lanes and the policy. It follows each key by lane and tag, sampling at the
falling edge of ``clk``. A key starts when the tracker pops it and ends in the
first cycle in which the result-table entry of its tag is valid. Its latency
counts both of those cycles. On the way, the checker follows the key through
the request FIFO, the policy's input FIFO, both probe queues and answer FIFOs,
and the join. A key without a conflict whose latency is over 13 cycles fails
the run with ``$error`` and names the lane, the tag, both cycles and the
latency. In the last cycle of the vectors the checker prints one line per lane,
a total line and ``FIGURE lookup_cycles_max``, the worst latency over keys
without a conflict. A run in which keys were popped or sent but no lookup
without a conflict was measured fails. Keys dropped by a core reset are counted
but not measured.

A key met a bank conflict when one of its two probes was not served in the
cycle after the key moved into the probe queues, or when the key stayed more
than one cycle in the lane's request FIFO, the policy's input FIFO or the join
after its second answer arrived. A probe is not served on time when its bank
goes to another lane's row, a rule access or the table clear, or when its answer
FIFO has no room. The three waits are the back-pressure that conflicts cause.
A key waits in the request FIFO only behind credits at 0, in the input FIFO
only behind a full probe queue or order FIFO, and at the join only behind an
earlier key whose answer is late. Every other stage is a fixed delay and counts
in full, so an added register is never taken for a conflict.

Results
-------

``make bench`` was run on commit 9b09e4256e32a67d3e5b87b2f9ef8e6fb754305f with
the checker added to the working tree. All eleven runs passed, and every lookup
without a conflict took exactly 12 cycles:

.. code-block:: text

   PASS normal (0.17 s) FIGURE lookup_cycles_max 12
   PASS banks (0.16 s) FIGURE lookup_cycles_max 12
   PASS workload (0.20 s) FIGURE lookup_cycles_max 12 FIGURE cycles_per_beat 1.1804
   11 passed, 0 failed

==========  ========  ==============  ===========  ====================  =================
Run         Lookups   No conflict     Conflict     Worst, no conflict    Worst, all keys
==========  ========  ==============  ===========  ====================  =================
normal      1,129     862             267          12                    15
beats       142       109             33           12                    15
loops       6,062     4,128           1,934        12                    19
blanking    3,672     3,172           500          12                    15
depth       5,122     4,863           259          12                    15
banks       2,520     219             2,301        12                    67
stalls      1,179     1,030           149          12                    15
rules       4,237     3,295           942          12                    16
apb         139       121             18           12                    13
resets      836       608             228          12                    17
workload    4,995     3,904           1,091        12                    15
==========  ========  ==============  ===========  ====================  =================

The ``banks`` run is the only one in which keys waited for credits or in the
input FIFO. In the other runs the conflicts are probes served late and keys
held at the join behind them. ``make bench-eco`` also passes all eleven runs
with a figure of 12. Its keys past an overflow are answered in the lane, and
they are counted apart (1,202 of them in its ``depth`` run).

A lookup path with extra stages
-------------------------------

scripts/bench_lookup_delay.py copies rtl/ under build/lookup-delay/, adds one
register stage on the lane's lookup request (``lkq_*`` out of the lookup port)
and, for the second copy, another on the result (``lkr_*`` into it), and plays
the bench on each copy. Both stages are pure delays. You can repeat it with
``scripts/bench_lookup_delay.py``. It exits 0 when the check fails the copy
with two stages.

One stage gives exactly 13 cycles, so the checker does not fail it. Every run
fails on the trace all the same, because the vectors hold the timing of the
12-cycle budget:

.. code-block:: text

   FAIL workload (0.29 s, exit 0): 19376 mismatches, 0 check failures, 0 unknown outputs, see build/lookup-delay/stages-1/bench/logs/workload.log
     workload: FIGURE lookup_cycles_max 13
   lookup delay: 1 extra stage(s), the lookup checker failed 0 run(s)
   lookup delay: workload replayed to the end, 0 lookup(s) over the limit
     lookup check: 4995 lookups measured, 3904 without a conflict, 1091 with one, worst 16 cycles over all, limit 13 cycles without a conflict

Two stages give 14 cycles, and the checker fails all eleven runs. In
``workload`` its error comes at cycle 754, two cycles before the first trace
mismatch:

.. code-block:: text

   FAIL workload (0.15 s, exit 1): 6681 core lines, 712 APB lines, see build/lookup-delay/stages-2/bench/logs/workload.log
     workload: [805000] %Error: jre_lookup_checker.sv:186: Assertion failed in jre_top_tb.dut.u_lookup_checker.unnamedblk7.unnamedblk9.a_limit: lookup of lane 0 tag 0 took 14 cycles without a bank conflict, over the limit of 13 (popped at core cycle 741, result valid at core cycle 754)
   lookup delay: 2 extra stage(s), the lookup checker failed 11 run(s)

Verilator stops a run at the first ``$error``, so the script replays
``workload`` with ``+verilator+error+limit+1000000`` to show the checker's own
report:

.. code-block:: text

   lookup delay: workload replayed to the end, 3904 lookup(s) over the limit
   lookup check: 4995 lookups measured, 3904 without a conflict, 1091 with one, worst 17 cycles over all, limit 13 cycles without a conflict
   FIGURE lookup_cycles_max 14

==================  ===================  ========================
Lookup path         Figure (workload)    Lookup check
==================  ===================  ========================
as committed        12                   passes, all 11 runs
one more stage      13                   passes, all 11 runs
two more stages     14                   fails, all 11 runs
==================  ===================  ========================

Limits of the check
-------------------

The checker names internal signals of the lane, the lookup port, the policy
input, the banks and the joins, so a rename there breaks the bench's build
until the bind is updated. A delay added inside one of the waiting points (a
probe queue that shows its head a cycle late, for example) is taken for a
conflict. If it delays every key, the run still fails because no lookup without
a conflict is measured, but a delay that hits only some keys would go unseen.
Keys still in flight in the last cycle of the vectors are counted, not
measured. Because a checker's ``$error`` stops the run before the bench's
verdict line, scripts/run_bench.sh shows the run's first summary line as the
reason for the failure, not the error, which is found in the run's log.
