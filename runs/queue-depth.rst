First synthesis and the event-queue depth
=========================================

The first synthesis of each level with the project's flow (``make synth-lane``,
``make synth-policy``, ``make synth-top``, ASAP7 LVT first, scan flops not yet
swapped) gave these cell counts, macros included:

=======  ========  =========  ===========================================
Level    Planned   Measured   Note
=======  ========  =========  ===========================================
lane     20,000    20,437     ``EVENT_QUEUE_DEPTH`` = 16
policy   19,000    36,208     see below
top      12,000    21,140     the top's own logic, partitions as boxes
=======  ========  =========  ===========================================

The requirements let the event queue take 8 to 24 entries and ask for the depth
that brings a lane nearest 20,000 cells. A generic Yosys synthesis of the lane
gave 16,059 cells at depth 16 and 15,750 at depth 12, so one entry costs about
77 generic cells, or about 98 after ASAP7 mapping (the flow's count is 1.27
times the generic one). Depth 12 gives about 20,045 cells and depth 11 about
19,947; depth 12 is nearest. The reference model gives the same sustained
workload figure at depths 11, 12 and 16 (1.1804 cycles a beat), because the
workload's extra cycles come from beats with two events, which the classifier
holds, and not from a full queue. ``EVENT_QUEUE_DEPTH`` is now 12 in the RTL and
the model, and the vectors were regenerated.

The policy is near twice its estimate. The structures that the specification
states hold about 9,600 flops on their own: 32 probe queues of four 32-bit
entries (4,096), four input FIFOs of eight requests (1,316), 32 answer FIFOs
(1,024), eight 128-bit row registers (1,024), the compare tags (768) and the
order FIFOs (448). No logic was added or removed to move the count. The locked
planned size of the policy (38,000 cells) holds it; the outline grows with it
(see the floorplan record).

The top's own count is high for the same reason: its 20 counters of 48 bits
and twelve 2-entry stream slices of 73 bits are flops.
