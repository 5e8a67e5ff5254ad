Zeravshan-JRE specification
===========================

Zeravshan-JRE is a streaming JSON field-redaction engine for a 200 GbE offload
chip, which carries two engines, one per port. Each engine has four lanes. A
lane takes one document stream on a 64-bit AXI4-Stream, finds the path of every
key, looks the path up in a shared table of 8,192 rules and returns the stream
at the same length, with every matched value overwritten by a fill byte.

The engine is built in ASAP7 at 937.5 MHz as three levels. The planned cells
are the plan's estimates, and the locked limits hold twice each as a ceiling
on the planned size. The synthesized counts come from the sign-off runs of
the seventh pass (runs/signoff.csv, runs/signoff-record.rst). The policy's
probe queues, answer FIFOs and row registers alone hold about 9,600 flops, so
it is near twice its estimate:

========  ==============  ===================  ==============  ===========  =============================================
Level     Module          Instances            Planned cells   Synthesized  Macros
========  ==============  ===================  ==============  ===========  =============================================
lane      ``jre_lane``    ``u_lane0`` to 3     20,000 each     20,130 each  ``fakeram7_256x34`` (path stack),
                                                                            ``fakeregfile_128x64`` (delay line)
policy    ``jre_policy``  ``u_policy``         19,000          36,254       eight ``fakeram_256x128`` (rule banks)
top       ``jre_top``                          12,000 own      21,916 own   none of its own
========  ==============  ===================  ==============  ===========  =============================================

This document is the plan and the specification. It gives the function byte by
byte, the timing of every unit cycle by cycle, the clocks, resets and modes, and
the sizes and margins of the floorplan. The ports and registers are tabled in
the interface specification (doc/interface.rst); the design review table is in
doc/design_review.rst. Every rule that the reference model (``model/``) and the
testbench depend on is stated here once.

Normal operation
----------------

After reset, software enables each lane through its ``LANE_CFG`` register and
loads rules through the rule-write sequencer. Each lane then accepts one beat a
cycle while beats carry at most one event. The lane classifies the bytes, queues
one event for each key and each change of nesting, and computes the path hash of
every key. Each key's path is sent to the policy partition, which probes two
banks and returns ``hit`` and ``action``. Meanwhile the beats wait in a 128-beat
delay line. A beat leaves when the results of all keys whose colons lie in it
have returned; the blanker then overwrites every value whose key hit a rule with
the redact action.

Byte model
----------

This section defines the output bytes as a function of the input document and
the rule table. It does not depend on timing. The reference model implements it
one byte at a time; the RTL implements it eight bytes a cycle.

Documents and beats
~~~~~~~~~~~~~~~~~~~

A document is the sequence of beats up to and including the beat with
``tlast``. Byte 0 of a beat is ``tdata[7:0]`` and comes first. Streams are
continuous aligned: ``tkeep`` is ``0xFF`` on every beat without ``tlast``, and
on the ``tlast`` beat it is contiguous from byte 0 with at least one byte kept
(``0x01``, ``0x03`` and so on to ``0xFF``). A byte whose ``tkeep`` bit is 0 is a
null byte.

A beat that breaks the continuous aligned rule is a protocol error. The lane
counts it (``sts_protocol_error``), and every byte lane of ``tdata`` of that beat
and of every later beat up to and including ``tlast`` is output as the
document's fill byte. Parsing continues as usual from the kept bytes, so events
and lookups are not affected. Null bytes are skipped by every state machine
below: they change no state and add nothing to a hash.

Byte classes
~~~~~~~~~~~~

Each kept byte is classified with the string state before it:

* In a string: the byte is string content. A backslash sets the escape flag for
  the next byte, which is then content whatever its value. A double quote (0x22)
  without the escape flag closes the string and belongs to it (closing quote).
* Outside a string: ``"`` opens a string and belongs to it (opening quote).
  ``{`` is OPEN_OBJECT, ``[`` is OPEN_ARRAY, ``}`` and ``]`` are CLOSE, ``:`` is
  COLON, ``,`` is COMMA, space (0x20), tab (0x09), line feed (0x0A) and carriage
  return (0x0D) are whitespace, and any other byte is a scalar byte.

The flag ``after_string`` is set by a closing quote and cleared by every later
kept byte outside a string that is not whitespace. A COLON that finds
``after_string`` set is a key colon; the string that set the flag is its key. A
COLON without it is not a key colon and has no event.

The structural characters are OPEN_OBJECT, OPEN_ARRAY, CLOSE, COLON and COMMA
outside a string.

Events
~~~~~~

The classifier gives one event for each of these bytes, in byte order:

===========  ===============  ====================================================
Event        Byte             Data
===========  ===============  ====================================================
KEY          key colon        the key hash of its key; ``escaped`` if its key
                              contains a backslash
OPEN_OBJECT  ``{``
OPEN_ARRAY   ``[``
CLOSE        ``}`` or ``]``
END          none             only on a ``tlast`` beat that has no other event
===========  ===============  ====================================================

The last event of a document (the last event of its ``tlast`` beat, or its END
event) carries ``last``. The key hash covers the raw bytes between the quotes,
escapes as written, so ``"caf\u00e9"`` and ``"café"`` hash differently and rule
software installs one rule for each spelling it expects.

Key hash
~~~~~~~~

For a key of bytes k\ :sub:`0` to k\ :sub:`n-1` (quotes excluded, n may be 0)::

    F(b)      = XOR over each set bit m of b of C[m]
    key_hash  = XOR over i of rotl32(F(k[i]), i mod 32)

where ``rotl32`` rotates a 32-bit word left and the columns C are the SHA-256
initial hash words:

=====  ==============  =====  ==============
m      C[m]            m      C[m]
=====  ==============  =====  ==============
0      ``0x6A09E667``  4      ``0x510E527F``
1      ``0xBB67AE85``  5      ``0x9B05688C``
2      ``0x3C6EF372``  6      ``0x1F83D9AB``
3      ``0xA54FF53A``  7      ``0x5BE0CD19``
=====  ==============  =====  ==============

The empty key hashes to 0. The hash is linear over GF(2) and needs no
multiplier; the path mix below adds the non-linear step. The columns are such
that the terms of any four consecutive bytes span all 32 bits, and the terms of
any two or three bytes at different places (modulo 32) are independent. Two
keys of up to four bytes therefore hash alike only when they differ by trailing
null bytes, and two keys whose bytes differ at no more than three places, no
two of them 32 apart, never hash alike. Distinct keys of five or six lowercase
letters, of five lowercase letters or digits, and of six hex digits all hash
apart. Bytes 32 places apart share a term map, so two keys that differ only by
the same change at places i and i + 32 hash alike.

Path hash
~~~~~~~~~

The path tracker keeps, for the innermost open container, its path hash
``path`` and its type (object, array, or the document root, which behaves as an
array). At the start of a document ``path`` is ``ROOT = 0x811C9DC5``, the type is
root, the depth is 0 and ``key_path`` is ``ROOT``. For each event:

* KEY: ``key_path = mix(path, key_hash)``, and a lookup of ``key_path`` is
  issued. ``mix(p, k) = (rotl32(p, 5) ^ 0x9E3779B9) + k`` modulo 2\ :sup:`32`.
* OPEN_OBJECT or OPEN_ARRAY at depth ``d``: if ``d`` is below the document's
  depth limit ``L``, the pair (``path``, type) is pushed on the stack; the new
  ``path`` is ``key_path`` when the current type is object, and stays ``path``
  otherwise; the new type is object or array. At ``d >= L`` the container
  overflows (see below) and nothing is pushed. In both cases the depth becomes
  ``d + 1``, saturating at 511.
* CLOSE at depth 0 is dropped and counted as malformed (``sts_malformed``).
  CLOSE at depth ``d <= L`` pops (``path``, type) from the stack; at ``d > L``
  it pops nothing. The depth becomes ``d - 1``.
* END changes nothing.
* After an event with ``last``, the tracker returns to the start-of-document
  state: depth, stack, ``path``, ``key_path`` and the overflow flag are cleared.

So the path of ``{"a":{"b":1}}`` at key ``b`` is
``mix(mix(ROOT, H("a")), H("b"))``, and the elements of an array share the path
of the array's key.

Depth limit
~~~~~~~~~~~

``cfg_depth_limit`` (1 to 256) bounds nesting. Every unit takes its copy ``L``
at one point, the load of the document's first beat into the classifier, and
keeps it to ``tlast``. Software changes the limit only while the lane is
disabled and idle. A lane can be idle in the middle of a document (after a
first beat of whitespace, for example), and the new limit then applies from the
next document. The first OPEN of a document found at depth ``d >= L`` is the
overflow byte. The classifier, the tracker and the blanker each count depth
from the same bytes against the same ``L``, so they agree on it exactly.

Base revision: the overflowing OPEN is not pushed, the lane pulses
``sts_depth_error`` once for the document, and from the overflow byte to
``tlast`` no byte is blanked. Depth is still counted so that CLOSEs pair up.
Keys after the overflow are still looked up (their paths are not meaningful)
and their results are taken in order, but they blank nothing.

ECO revision (fail-closed): the overflowing OPEN sets the tracker's sticky
overflow flag, and the tracker issues no lookup for any later key of the
document. Such a key is answered inside the lane. It takes a tag and a result
slot like any key and waits while ``outstanding == 32``, but it does not wait
for the request FIFO and writes no request. In the cycle in which it is popped,
its tag's result-table entry is written valid with redact 0, and the result
counts in ``outstanding`` until the blanker takes it. The tag is free, so a
result from ``lkr`` never lands on that entry in the same cycle. The key still
counts in ``sts_key``, and it never counts in ``sts_match``.
The blanker takes a result for every key colon in key order, as in the base
revision, and from the overflow byte to ``tlast`` overwrites every byte that is
not whitespace, a null byte or a structural character outside a string.
Keys are overwritten too: telling a key from an array element needs a type bit
for each level, which a change of one flop cannot add, so the fail-closed
reading of "every later value" is every later string and scalar. To tell a
comma or bracket inside a string from one outside, B3 keeps one string-state
bit of its own, carried across beats and cleared at ``tlast``.

A value that is being blanked at the overflow byte runs to ``tlast``: past the
overflow byte no CLOSE ends it, and every byte of it is overwritten, whitespace
and structure included. Only a container value can be open there, because the
overflow byte is an OPEN outside a string. With ``L`` = 1 and ``ssn`` redacted,
``{"ssn":`` followed by 600 ``[``, 600 ``]`` and ``}`` is overwritten from the
first ``[`` to the final ``}``. The blanker's nesting count (9 bits) would wrap
at 512 levels while the depth saturates at 511, and this rule keeps that
difference from reaching the output.

Blanking
~~~~~~~~

Each key colon takes the next result in key order. The result redacts when
``hit`` is 1 and ``action[0]`` is 1; ``action[6:1]`` are stored in the table and
returned, and the lane ignores them. A redacting key colon arms the blanker. The
first later byte that is not whitespace or null starts the value:

* ``"`` starts a string value, blanked through its closing quote;
* OPEN_OBJECT or OPEN_ARRAY at depth ``D`` starts a container value, blanked
  through the first later CLOSE after which the depth is ``D`` or less;
* a scalar byte starts a scalar value, blanked through the last scalar byte of
  its run;
* COLON, COMMA or CLOSE disarms the blanker and nothing is blanked.

Every byte of a blanked value from its first byte to its last, quotes,
brackets and whitespace inside it included, is replaced by the
document's fill byte (``cfg_fill``, copied at the load of the document's first beat). Keys
inside a blanked container still take their results; blanking is the union of
all blanked values, so nested matches change nothing. The blanker is disarmed
and every value ends at ``tlast``. A key colon whose value never starts (a
document cut off after the colon) still takes its result, so a malformed
document cannot shift the results of the next one.

The output beat has the input's ``tlast``. Its ``tkeep`` is ``0xFF`` on a beat
without ``tlast`` and on a ``tlast`` beat that broke the continuous aligned
rule, and is the input's ``tkeep`` otherwise. Null bytes keep their input value
unless the protocol-error fill covers them.

Rule table
~~~~~~~~~~

The table has 8,192 rule slots in eight banks of 256 rows of 128 bits. Slot
``s`` (0 to 3) of a row is bits ``32*s+31`` down to ``32*s``:

========  =========
Bits      Field
========  =========
31        valid
30:24     action
23:0      tag
========  =========

A path hash ``H`` gives two probes and one tag::

    bank_a = H[2:0]                  row_a = H[10:3]
    d      = H[13:11], or 1 when H[13:11] is 0
    bank_b = bank_a ^ d              row_b = {H[7:3], H[16:14]}
    tag    = H[31:8]

``bank_b`` always differs from ``bank_a``. Either probe's location and the tag
together identify ``H``, so a tag match in a probed row is an exact match of
the path hash for the probe through which the rule was placed. A rule placed
through its probe a can also be read through probe b of exactly one other hash
(when ``H[5:3]`` equals ``H[16:14]``, about one rule in eight), and the reverse;
that alias is one specific 32-bit value, as likely as any hash collision. A probe hits when a slot of its row is valid and holds the tag; its
action is that of the lowest-numbered such slot. The lookup hits when either
probe hits; its action is probe a's when probe a hits, else probe b's, and 0 on
a miss.

A core reset empties the table: for 256 cycles after the reset ends, every bank
writes zeros to one row a cycle, and the policy serves no probe and accepts no
rule access.

Rule placement
~~~~~~~~~~~~~~

Rule software (``model/rules.py``) computes each rule's path hash as above and
places the rule in a free slot of row ``row_a`` of ``bank_a`` or, if that row is
full, of row ``row_b`` of ``bank_b``. When both rows are full it moves a resident
rule to a free slot in that rule's other row, searching breadth first to a depth
of four moves. When no move frees a slot, the insert fails, the rule is not
placed, and the program reports the path and the count of failed inserts. With
two choices of four slots, random paths are placed to about 98% of the slots:
loading 8,192 random paths places about 8,030 and reports the rest.

Clocks, resets and modes
------------------------

=============  =========  ========================  ========  ==========================
Clock          Port       Functional period         Shift     Domain
=============  =========  ========================  ========  ==========================
``clk``        ``clk``    1.066 ns (937.5 MHz,      10 ns     every level
                          rounded down to 1 ps)
``apb_pclk``   top only   10 ns                     10 ns     APB slave, interrupt
=============  =========  ========================  ========  ==========================

``clk`` is the line rate with 20% headroom for event stalls. ``apb_pclk`` is
asynchronous to ``clk``. Uncertainty is 32 ps for setup and 8 ps for hold in
both modes. The modes are ``func`` and ``shift`` (scan shift, ``scan_en`` = 1,
``test_mode`` = 1). Every flop is on a scan chain; clock gates are ICG cells
inserted in synthesis, with ``SE`` on ``scan_en``.

Every SRAM clock pin has a clock gate of its own, ``ICGx4_ASAP7_75t_L``,
instantiated in the SRAM's wrapper (``jre_clock_gate``) with ``SE`` on
``scan_en``. It passes an edge only in a cycle that accesses the SRAM: ``ce``
for the path stack and each rule bank, the write enable on ``wclk`` and the
read enable on ``rclk`` of the delay line. The fakeram views charge about
1.35 pJ on every clock edge whatever ``ce_in`` says, so an idle SRAM costs as
much as a busy one unless its clock stops. An SRAM clock pin loads about
25 fF, which an ``ICGx1`` drives with about 195 ps of slew at TT, so the gate
is the x4 size (about 53 ps of slew at TT, 60 ps of delay at SS), and the flow
never resizes it. The clock tree step hangs each gate's clock input on the net
that feeds the nearest leaf buffer of the register tree, so the SRAM is
clocked one gate delay after that tap, and the gate's enable must arrive one
setup time before the tap's edge.

Setup is signed off at SS (0.63 V, 100 C), hold at FF, power at TT, with 5% OCV
on cells and nets and 10% on the SRAMs, which have a typical view only. Figures
that rest on the fakeram views are estimates. Their Liberty gives 218 ps from
clock to read data, so every SRAM read lands in a flop before any logic uses it.

Resets
~~~~~~

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Each passes
through a two-flop synchronizer in its own domain for both assertion and
release, and every flop behind it takes reset as a synchronous input, so reset
reaches every flop as a timed signal and no flop has an asynchronous clear.
Behind the core synchronizer stand 22 distribution flops, one for each lane,
the policy, the register block, each lane's link registers and each stream
slice; each is placed beside the partition pin or register group that it
drives, so that the reset of each group starts a short wire away rather than
at one flop that drives the whole die. The distribution flops all sample the
synchronizer's second stage, so every group leaves reset in the same cycle.
The core's internal reset is therefore active from the third rising edge of
``clk`` after ``rst_n`` falls to the third rising edge after it rises, and the
APB domain's from the second rising edge of ``apb_pclk`` after
``apb_presetn`` falls to the second after it rises. In ``test_mode`` the core
reset synchronizer and its distribution flops are bypassed and ``rst_n``
drives the internal reset directly.

================  ======================  ============================================
Reset             Minimum low time        Why
================  ======================  ============================================
``rst_n``         24 ``clk`` cycles       three cycles for the synchronizer and the
                                          distribution flops, one for
                                          every flop, and the core-in-reset flag must
                                          stay high over two ``apb_pclk`` edges
``apb_presetn``   4 ``apb_pclk`` cycles   two cycles for the synchronizer, one for
                                          every flop, one for the access state
================  ======================  ============================================

A core reset alone clears the lanes, the policy (which then empties the rule
table), the top's stream slices, link registers, configuration registers,
counters, sticky error bits and the rule-write sequencer. Beats in flight are
lost; the upstream source sees ``tready`` low while the core is in reset and
must offer its beats again. An APB access that the core has not performed when
it enters reset, or that starts while it is in reset, completes with
``PSLVERR`` and has no effect. An access that the core performed just before
the reset completes normally, with its read data, if the APB side sees the
acknowledge before the core-in-reset flag, and with ``PSLVERR`` otherwise. The
core's answer registers are not reset, so the read data survive, and the reset
clears whatever the access changed. After the reset the core acts only on a rising edge of the request
that it sees out of reset, so a request raised before the reset is never
performed.

An APB reset alone clears the APB-side registers (``IRQ_ENABLE``, the rule
staging registers, the access state machine) and drops ``irq``. The core keeps
running and keeps its configuration, counters and rule table. An access that
the core is performing finishes in the core, with the words it took when it
acted, and its acknowledge is dropped when the core sees the request low.
After the reset the APB side starts no request until it sees both the core's
acknowledge and its busy flag low. An access made right after the reset
therefore waits until a rule command still running in the core has finished,
and then runs normally.

No port accepts a transfer while the logic behind it is in reset:
``sN_axis_tready`` and the lanes' ``s_axis_tready`` are low, ``mN_axis_tvalid``
is low from the second cycle of the internal reset (the slices' counts clear at
the end of the first), and ``apb_pready`` is low while the APB domain is in reset.

Lane cycle model
----------------

All state changes at a rising edge of ``clk``. "In cycle t" means the values
between two edges; a register loaded "at the end of cycle t" shows its new value
in cycle t+1. Conditions use register values at the start of the cycle unless a
signal of the same cycle is named. All counts below reset to 0 and all FIFOs to
empty. This timing is part of the function: the reference model follows it and
every lane output is compared with the model in every cycle.

Input FIFO
~~~~~~~~~~

A 2-entry FIFO of beats (``tdata``, ``tkeep``, ``tlast``).
``s_axis_tready = !reset && cfg_enable && count != 2``. A beat is written at the
end of a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high.

Classifier
~~~~~~~~~~

The classifier holds one beat in its beat register (CB), with the list of the
beat's events and the number ``r`` of events not yet queued. In cycle t:

* ``emit = CB.valid && r > 0 && eq_count < EVENT_QUEUE_DEPTH``. On ``emit`` the
  lowest-positioned remaining event is written into the event queue.
* ``done = CB.valid && (r == 0 || (r == 1 && emit))``.
* ``load = in_count > 0 && (!CB.valid || done) && dl_count < 128``. On ``load``
  the input FIFO's head is popped, classified with the classifier's carried
  state, and loaded into CB with its event list; the same beat is written into
  the delay line and its side entry (``tlast``, byte count, protocol error) into
  the side FIFO; ``sts_beat`` pulses.

So a beat with n > 1 events holds CB for n cycles, and beats with at most one
event pass at one a cycle.

Event queue
~~~~~~~~~~~

``EVENT_QUEUE_DEPTH`` entries (default 12, range 8 to 24), one write and one
read a cycle. An entry written at the end of cycle t can be read in cycle t+1.

Path tracker
~~~~~~~~~~~~

In cycle t the tracker pops the head event when ``eq_count > 0`` and the head is
not a KEY that must wait. A KEY waits while ``rq_count == 8`` or
``outstanding == 32``. It processes the popped event as in the byte model in the
same cycle: event decode, path-hash mix and stack-top select form one loop that
drives the path register, the stack write and the lookup request. The compare
with the depth limit is made in the classifier as the event is emitted, and the
event carries its result (an OPEN at or past the limit, a CLOSE past it).
A KEY is written with ``key_path`` and its tag into the request FIFO at the end
of the cycle; the tag is the key's number in the lane modulo 32.
``outstanding`` counts keys popped and not yet taken by the blanker.

The stack keeps four entries in flops and the rest in the single-port
``fakeram7_256x34`` (32-bit path hash and 2-bit type). Let ``k`` be the entries
in flops and ``f`` the refill reads in flight (issued, not yet in the flops),
with a read taking three cycles from issue to use:

* A push with ``k + f < 4`` takes a flop. With ``f > 0`` it cancels the youngest
  refill (its data is dropped and the entry stays in the SRAM, since a read does
  not destroy it). With ``k = 4`` and ``f = 0`` the bottom flop entry is spilled
  to the SRAM in that cycle.
* A pop takes the top flop entry.
* In a cycle with no spill, a refill read of the SRAM's top entry is issued when
  the SRAM holds entries and ``k + f < 4`` after the cycle's push or pop.

The port is written only by a spill and read only when no spill happens, so a
spill and a refill never need it in the same cycle. A pop always finds its
entry in a flop: after a spill the flops hold four entries, refills keep
``k + f = 4`` while the SRAM holds entries, and with a three-cycle refill a run
of pops one a cycle leaves ``k`` at two or more at the start of each cycle. The
stack is an internal structure; only the paths it returns are visible.

Lookup port
~~~~~~~~~~~

* Request FIFO: 8 entries of path and tag. In cycle t, when it is not empty and
  ``credits > 0``, the head is popped and loaded into the output register
  (``lkq_valid``, ``lkq_path``, ``lkq_tag``) at the end of the cycle; otherwise
  ``lkq_valid`` is 0 in cycle t+1.
* Credits start at 8 after reset, fall by one for each request sent and rise by
  one in each cycle in which ``lkq_ready`` is high.
* Result table: 32 entries indexed by tag. In a cycle with ``lkr_valid`` the
  entry ``lkr_tag`` is written (valid, redact = ``lkr_hit & lkr_action[0]``) at
  the end of the cycle. ``lkr_ready`` is 1 except in reset.

Blanker
~~~~~~~

The delay line is the ``fakeregfile_128x64``; a narrow flop FIFO of 128 entries
beside it holds each beat's ``tlast``, byte count and protocol-error bit.
``dl_count`` counts beats written and not yet read. The blanker is a pipeline of
a prefetch buffer (PF, up to 3 beats including reads in flight) and the stages
B1, B2, B3 and OUT, each holding one beat:

* Read: in cycle t, when ``dl_count > 0`` and PF's beats plus reads in flight are
  fewer than 3, the next beat is read. Its data is registered into PF at the end
  of cycle t+1.
* B1 (string stage) loads PF's head when B1 is empty or moves on. It classifies
  the bytes with B1's own string and ``after_string`` state.
* B2 (depth and release stage) loads B1 when B2 is empty or moves on. It counts
  depth with its own copy of the depth logic and finds the overflow byte. Let
  ``n`` be the beat's key colons. B2 moves
  on when the result-table entries for the next ``n`` tags are all valid and B3
  is empty or moves on. When it moves on, it takes those ``n`` results (their
  entries are freed, ``outstanding`` falls by ``n``), and B3 gets the beat with
  the redact bit of each key colon. ``sts_match`` gives the number of redacting
  results taken in that cycle.
* B3 (blank stage) moves on when OUT is empty or ``m_axis_tready`` is high, and
  loads OUT with the blanked beat.
* OUT drives ``m_axis_tvalid``, ``tdata``, ``tkeep`` and ``tlast``. Its data
  registers reset to 0 and hold the last beat when it empties.

A beat written into the delay line at the end of cycle w is first valid on
``m_axis`` in cycle w+7 when it holds no key colon. A beat with a key colon
waits in B2 until its result arrives (see the lookup budget).

Status
~~~~~~

``sts_*`` are registered and appear one cycle after their cause.

========================  =====  ==================================================
Signal                    Width  Counts in a cycle
========================  =====  ==================================================
``sts_beat``              1      a beat loaded into CB
``sts_key``               1      a KEY popped by the tracker
``sts_escaped_key``       1      a KEY whose key contains a backslash, when popped
``sts_doc``               1      an event with ``last`` popped by the tracker
``sts_depth_error``       1      the first overflow of a document, at the tracker
``sts_malformed``         1      a CLOSE at depth 0 dropped by the tracker
``sts_protocol_error``    1      a beat loaded into CB that breaks the rule
``sts_match``             2      redacting results taken by B2 (0 to 3)
``sts_idle``              1      level: every FIFO, stage and queue of the lane is
                                 empty, credits are 8 and ``outstanding`` is 0
========================  =====  ==================================================

Policy cycle model
------------------

Lookups
~~~~~~~

Cycle numbers are those of the lookup budget below; each step happens in the
named cycle for the request that reached it, and all run side by side.

* Cycle 4: ``lkqN_valid`` writes the request into lane N's input FIFO (8
  entries) at the end of the cycle. The lane's credits keep it from overflowing.
* Cycle 5: lane N's head request moves on when the probe queues (N, ``bank_a``)
  and (N, ``bank_b``) each hold fewer than 4 entries and lane N's order FIFO
  holds fewer than 8. It writes probe a (``row_a``, tag) and probe b (``row_b``,
  tag) into those queues and (``lkq_tag``, ``bank_a``, ``bank_b``) into the order
  FIFO. ``lkqN_ready`` is high in the next cycle, returning the credit.
* Cycle 6, for each bank b: while the table is being cleared, the bank writes
  zeros. Otherwise a pending rule access for bank b takes the bank. Otherwise
  the candidates are the lanes N whose probe queue (N, b) is not empty and whose
  answer FIFO (N, b) plus answers in flight hold fewer than 4. The winner is the
  first candidate from the bank's round-robin pointer upwards (modulo 4); every
  candidate whose head probe names the winner's row is served by the same read.
  The served heads are popped, the row is read, and the pointer moves to the
  winner plus one.
* Cycle 7: the row is registered.
* Cycle 8: each served probe compares its tag with the row's four slots; the
  answer (hit, action) is written into answer FIFO (N, b) at the end of the
  cycle.
* Cycle 9: lane N's join takes the head of its order FIFO when answer FIFOs
  (N, ``bank_a``) and (N, ``bank_b``) are both not empty and the output register
  is empty or ``lkrN_ready`` is high. It pops both answers and loads ``lkrN_*``
  with the tag and the joined result.

Each probe queue and answer FIFO is served in order, so answers reach the join
in the order of requests and every lane's results leave in key order.

Rule access
~~~~~~~~~~~

``rule_req_ready`` is high when no rule access is pending and the table is not
being cleared. An access accepted at the end of cycle r takes its bank in cycle
r+1, ahead of lookups; the row is registered at the end of cycle r+2, and
``rule_rsp_valid`` rises in cycle r+3 with the row read (a read) or zeros (a
write), and stays high until ``rule_rsp_ready``. A probe sees the row as it is
in the cycle its bank read is issued: a probe served in the write's cycle or
before sees the old row, and a probe served later sees the new one.

Top cycle model
---------------

Stream slices
~~~~~~~~~~~~~

Every slice is a 2-entry FIFO whose two data registers reset to 0:
``ready = !reset && count != 2``, ``valid = count != 0`` and ``data`` is the
entry at the read pointer, valid or not. An input path is an edge slice at the
west edge (and for lanes 2 and 3 a second slice in the channel) in front of the
lane. An output path is, for lanes 2 and 3, an edge slice at the east edge, and
for lanes 0 and 1 a channel slice and then an edge slice.

Link registers
~~~~~~~~~~~~~~

``lkq*`` from each lane to the policy, ``lkr*`` from the policy to each lane,
and each ready in the other direction pass through one register in the
channel, reset to 0.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

Each lane's ``cfg_enable``, ``cfg_fill`` and ``cfg_depth_limit`` pins are driven
by a copy of its ``LANE_CFG`` fields placed in the channel beside the lane. The
copy takes the same write in the same cycle as the register block's own
registers, which serve read-back, and makes the same check against its own
values and its lane's ``sts_idle``, so both hold the same values in every cycle.
The register block sits by the APB pins on the south edge, and without the
copies its nets to lanes 2 and 3 would cross the policy, where no repeater can
be placed. Inside the lane, ``cfg_fill`` and ``cfg_depth_limit`` end at
registers, and the classifier takes the document's copies from them at the
load of its first beat.

APB crossing
~~~~~~~~~~~~

APB-side registers answer with no wait state. Every access to a core register
(address 0x100 and above) goes through a four-phase request/acknowledge
handshake:

* APB side, in the access phase of a core access: if the synchronized
  core-in-reset flag is high, the access completes in the next cycle with
  ``PSLVERR``. Otherwise, once the synchronized acknowledge and the
  synchronized busy flag are both low, it latches address, data and direction
  and raises ``req``. While either is high, the access waits with
  ``apb_pready`` low. When the synchronized acknowledge is high it captures the
  core's read data and error bit, drops ``req`` and completes in the next cycle
  (``apb_pready`` high for one cycle). If the core-in-reset flag rises while it
  waits, it drops ``req`` and completes with ``PSLVERR``.
* Core side: ``req`` passes a two-flop synchronizer. The core acts in the cycle
  in which the synchronized ``req`` is high and was low in the cycle before; the
  previous-value flop resets to 1, so a request that is already high when the
  core leaves reset is never performed. A register access raises ``ack`` at the
  end of that cycle; a rule command raises it when the policy's response has
  been taken. A rule command is offered to the policy from the cycle after the
  core acts, so with the policy ready it takes its bank two cycles after the
  core acts, and its response is taken in the cycle in which it is offered. ``ack`` falls at the end of the first cycle in which the
  synchronized ``req`` is low.
* The busy flag is a core register, cleared by the core reset. It is set
  at the end of the cycle in which the core acts and cleared at the end of the
  cycle in which ``ack`` falls. In every normal access ``ack`` and ``busy`` fall
  in the same cycle, so the flag adds no wait. It is high while ``ack`` is low
  only during a rule command.
* Address, write data and the rule staging words are held by the APB side while
  ``req`` is high; read data and the error bit are held by the core while ``ack``
  is high. The core-in-reset flag is a core register loaded with 1 at the end of
  every cycle in which the core's internal reset is active and with 0 otherwise;
  it and the sticky error bits reach the APB side through two-flop
  synchronizers.
* The data synchronizers (``req``, ``ack``, ``busy``, the core-in-reset flag
  and the sticky bits) have no reset, so that two cycles after any reset they
  show the other domain's true value. A request synchronizer cleared by the
  core's reset would show a request that is still high as a new rise.
* A rule command that is still running when the APB domain alone is reset
  finishes in the core, and its acknowledge falls once the core sees ``req``
  low. The APB side has no access in flight after its reset and never takes
  that acknowledge. An access that arrives after the reset waits until the
  core has dropped both ``ack`` and ``busy``, and then runs normally, so
  software may access a core register in the first cycle after an APB reset.

The interrupt runs on ``apb_pclk``: ``irq`` is a register loaded with the OR of
the synchronized sticky error bits masked by ``IRQ_ENABLE``.

Counters
~~~~~~~~

Each lane has 48-bit counters of documents, beats, keys, redacting results
and depth errors, which add the lane's ``sts_*`` at the end of each cycle and wrap.
A read of a counter's low word returns the counter's value in the cycle the core
acts (increments of earlier cycles included, of that cycle not) and stores its
bits 47:32 in a holding register, which a read of any counter's high word
returns.

Every lane's counter block, in the channel beside its lane, copies the selected
counter in every cycle, registers the take, and in the cycle after the core acts
loads its holding register from that copy. The register block, by the APB pins,
loads the read word and ``CNT_HIGH`` from the addressed lane's holding register
two cycles later, and raises its acknowledge in the cycle after it acts, as for
every access. The APB side reads the word only after the acknowledge has passed
its two-flop synchronizer on ``apb_pclk``, at least two ``apb_pclk`` periods
later, so software sees the same value as before. The path across the die from
the counters to the read word thus starts at a register that changes only at a
read and has two cycles, and the take crosses the die to one register a lane.
With the counters' own select ahead of the path in one cycle, it missed setup by
224.3 ps at SS in run 7a, and the take fanned out to the 192 holding registers
missed by 97.9 ps at global route in the eighth pass.

Lookup budget
-------------

Counting the cycle in which the tracker pops the KEY as 1, with no bank
conflict:

=====  ======  ===========================================================
Cycle  Level   Stage
=====  ======  ===========================================================
1      lane    tracker loop; path and tag written into the request FIFO
2      lane    lookup port output register (``lkq_*``)
3      top     request register in the channel
4      policy  input FIFO
5      policy  probe banks, rows and tag; written into the probe queues
6      policy  arbitration; bank address latched by the SRAM
7      policy  bank read, row registered
8      policy  four-way tag compare; answer FIFO
9      policy  join and response crossbar; output register (``lkr_*``)
10     top     response register in the channel
11     lane    result table written
12     lane    result visible to B2's release test
=====  ======  ===========================================================

This is 12 of the 13 cycles that the requirements allow; one cycle is left for
a stage that placement may call for. A conflict adds one cycle for each earlier
request served alone on the same bank. A key popped in cycle 1 whose beat was
written into the delay line two cycles earlier reaches B2 in cycle 4 and leaves
it in cycle 12.

Throughput
----------

A lane takes one beat a cycle when a beat carries at most one event, plus one
cycle for each further event. This is the lane's own rate. When lanes look up
different keys, conflicts on the rule banks add cycles, and the sustained
workload's figure includes them. Each key needs two bank reads, and a lane offers
at most one key a cycle, so four lanes offer at most eight reads a cycle to eight
banks. Round-robin arbitration with probe queues of four entries absorbs short
conflicts. When lanes carry the same keys, one bank read serves every lane whose
head probe names the same row, so identical record streams on all four lanes do
not overload a bank. The sustained workload (compact JSON records, 1 to 6 levels
deep, keys of 4 to 24 bytes, 0.5 to 0.63 events a beat, the same key set on all
four lanes) must average no more than 1.2 cycles a beat, which is 200 Gb/s over
four lanes.

Sizes and margins
-----------------

Depths
~~~~~~

* Delay line, 128 beats: a beat waits in the delay line and B2 for at most the
  lookup budget plus conflicts and queued events. At one beat a cycle a key's
  beat is held about 12 cycles, and the event queue can hold up to 24 events
  ahead of it, so 128 beats leave more than three times the margin for bank
  conflicts and downstream stalls. Documents longer than 128 beats stream
  through it.
* Event queue, 12 entries: the plan gave 16 and allowed 8 to 24. At the first
  synthesis a lane came to 20,437 cells with 16 entries, and each entry costs
  about 98 cells, so 12 entries bring the lane nearest its 20,000-cell
  estimate (runs/queue-depth.rst). Twelve entries still hold a whole beat of
  eight events while the tracker waits for the request FIFO, and the sustained
  workload gives the same cycles per beat at 11, 12 and 16 entries.
* Result table, 32 tags: at one key a cycle and 12 cycles of lookup, 12 keys are
  in flight; 32 covers them with conflicts and keys queued in B2's beat.
* Credits, 8 for each lane: the credit loop is six cycles (send in cycle 2,
  credit back in the lane in cycle 7, usable in cycle 8), so eight credits
  sustain one request a cycle.

Floorplan
~~~~~~~~~

The die is a rectangle of about 2:1. The policy sits in the middle; lanes 0 and
1 are on the west (lane 0 north in R0, lane 1 south in MX), lanes 2 and 3 on the
east (lane 2 north in MY, lane 3 south in R180), mirrored so that every lane's
lookup pins face the policy. Stream inputs enter on the west edge, outputs leave
on the east edge, and APB and ``irq`` are on the south edge. The streams that
cross the die run in the north and south channels with one register slice half
way. Every gap between partitions and between a partition and the die edge is
at most 10 um, and the top's own logic is placed in these channels.

The outline follows one chain. The plan let the bank row (8 x 16.72 um + 8 gaps
of 3 um, about 158 um) fix the policy's width. The policy came out at about
36,000 cells, near twice its estimate, and a policy as wide as its bank row
would then be 208 um tall and the die 346 x 227 um, an aspect of 1.52. So the
policy is made wider than its bank row: its core is 185.0 x 175.5 um, and the
eight banks are spread evenly along its north edge with 6.4 um gaps, which also
gives their M4 pins more room to escape. Two lanes and a channel fill the
policy's height, each lane's core is 84.9 x 81.8 um from its area at the
utilization rule, and the die comes to 399.4 x 196.8 um (78,610 um2), an aspect
of 2.03, with channels of 9.5 to 9.7 um. The derivation is in the floorplan
record in runs/flow/. The lane's width follows its synthesized cells up to
release 1.0's core width of 84.132 um, so the RTL of release 1.3 (22,583
cells) gives a lane die of 86.292 x 83.970 um and a die of 397.8 x 196.8 um
(78,292 um2, aspect 2.02), within the die-area goals that the outlines at RTL
freeze set.

Utilization is the routed figure (cells, taps and macros over the core, fill and
decap left out) and must be at least 56% in both partitions. Cores are sized
from the scan-swapped netlist with a growth allowance for repair and the clock
tree, and the placed figure is held to that plan in CI.

Power and IR drop
~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and keep their supply at or below M6. The
top routes on M1 to M7 and carries power on M8 and M9, dropping to the
partitions' M6 straps through M7. Over a partition the top routes on M7, and on
M6 between the partition's own M6 shapes, which the partition's view lists and
the top blocks exactly. M1 to M5 of a partition are closed to the top. The static IR-drop limit of 3% for each rail
is shared out, since the drops of the levels add: 2.5% for the top and 0.5%
inside each partition, fed from its pins. Each rail has its own bump array at a
50 um pitch, tightened to about 35 um over the bank row, which dissipates
32 mW in about 13,000 um2 (2.5 W/mm2). The VSS array sits half a pitch east of
the VDD array, and over the bank row half a pitch north as well. Each bump
stands on an M9 strap of its rail (12.5 um pitch for each rail) and is fed at
three points 6 um apart under its 16 um square pad. No two pads may come
closer than 16 um in both x and y, so no two pads overlap. A bump takes the
nearest strap of its rail that keeps this rule, VDD first, which moves it by
less than one strap pitch from its array site. Macro power for the drop is 4 mW for each ``fakeram_256x128`` and
2 mW for each other macro.

The engine's power on the sustained workload at TT and 1.066 ns must be at
most 125.0 mW, against 147.2 mW in release 1.0. The sign-off check adds the
macro allowances above (48 mW for the engine) to the SRAMs' Liberty power,
so no design change moves that part. The budget is shared out as 15.0 mW a
lane, 47.0 mW for the policy and the rest, about 18 mW, for the top's own
logic, which drew 13.7 mW in release 1.0. Each share is a goal of its
level's sign-off.

Verification
------------

Reference model and vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model (``model/``) is cycle-level for the whole engine. For each
bench run it writes the stimulus and the expected value of every output of the
top in every cycle, into ``tests/cases/<run>.core.hex`` (one line a ``clk``
cycle) and ``tests/cases/<run>.apb.hex`` (one line an ``apb_pclk`` cycle). These
files are generated; ``make vectors`` rebuilds them. The same bench and the same
vectors serve the lane and policy levels, whose instances are tested where they
stand in the top.

In the bench, ``clk`` starts low at time 0 and toggles every half period, so its
rising edges fall at 533 ps + 1066 ps x k (cycle k begins at the k-th rising
edge, k = 0, 1, ...). ``apb_pclk`` starts low and toggles every 5 ns, so its
rising edges fall at 5 ns + 10 ns x j. No two rising edges coincide. At each
rising edge the bench applies the next line's inputs (as a flop would, after
the edge); at the following falling edge it compares the outputs with the
line's expected values where the line's check bit is set. Before the first line
all inputs are 0. Each file ends with a line of all ``F`` digits; the run ends
at the core file's end, and the APB inputs then hold their last values.

Core line, 608 bits (152 hex digits), with ``N`` = 0 to 3:

========================  =======================================================
Bits                      Field
========================  =======================================================
75N+63 : 75N              ``sN_axis_tdata``
75N+71 : 75N+64           ``sN_axis_tkeep``
75N+72                    ``sN_axis_tlast``
75N+73                    ``sN_axis_tvalid``
75N+74                    ``mN_axis_tready``
300+75N+63 : 300+75N      expected ``mN_axis_tdata``
300+75N+71 : +64          expected ``mN_axis_tkeep``
300+75N+72                expected ``mN_axis_tlast``
300+75N+73                expected ``mN_axis_tvalid``
300+75N+74                expected ``sN_axis_tready``
600                       ``rst_n``
601                       check: compare the expected outputs in this cycle
607 : 602                 0
========================  =======================================================

APB line, 128 bits (32 hex digits):

=========  ==========================================
Bits       Field
=========  ==========================================
11:0       ``apb_paddr``
43:12      ``apb_pwdata``
44         ``apb_pwrite``
45         ``apb_penable``
46         ``apb_psel``
47         ``apb_presetn``
79:48      expected ``apb_prdata``
80         expected ``apb_pready``
81         expected ``apb_pslverr``
82         expected ``irq``
83         check: compare the expected outputs in this cycle
127:84     0
=========  ==========================================

``apb_prdata`` is 0 except in the cycle in which a read completes
(``apb_psel``, ``apb_penable`` and ``apb_pready`` high). ``scan_en``,
``test_mode`` and ``scan_in`` are held at 0.

The bench checks, besides the trace, what the specification makes true of any
run: AXI4-Stream stability on the outputs while ``tvalid`` is high and
``tready`` low, the continuous aligned rule on the outputs, that each output
document has the length of its input document, that every output byte equals its
input byte or the lane's fill byte, and the APB3 rules (``apb_pready`` only in
an access phase, ``apb_pslverr`` only with ``apb_pready``). In the bench that
``scripts/run_bench.sh`` builds, each lane's lookup requests (``lkq_path`` and
``lkq_tag``, with their cycle) are also compared with the model's list for the
run (``tests/cases/<run>.lookups.hex``).

Runs
~~~~

=========================  =====================================================================
Run                        What it drives
=========================  =====================================================================
``test=normal``            mixed documents and rules on all lanes
``test=beats``             keys split across beats, escapes and braces inside strings, a beat
                           that breaks the continuous aligned rule, keys with escapes
``test=loops``             CLOSE then KEY, sibling subtrees deeper than the stack's flop
                           cache, a document one ``}`` short and one with an extra ``}``
``test=blanking``          subtree blanking, values longer than the delay line, documents
                           longer than 128 beats, a key cut off before its value, redacted
                           scalars and small containers at every byte position, brackets in
                           a redacted string, documents cut off inside a redacted value
``test=depth``             nesting at, one above and far above the depth limit, nesting past
                           the limit in a beat that holds no key with the lane idle, CLOSEs
                           below depth 0 ahead of a redacted array past the limit, the limit
                           changed from 4 to 1 and from 1 to 4 in mid-document after a first
                           beat of spaces
``test=banks``             all four lanes on one bank, key-dense traffic on all four lanes
``test=stalls``            random downstream stalls and upstream gaps
``test=rules``             rule writes during traffic, a row rewritten to delete a rule,
                           read-back, a lookup meeting a write on its row, rows one address
                           bit from a base row in every bank
``test=apb``               every register, access errors, counters, the interrupt
``test=resets``            each reset alone in mid-traffic and the first access after each
                           ends, both together, at the minimum length, from a random start,
                           in each cycle of the APB-to-core handshake, an access pending
                           when the core enters reset, a rule write waiting out the table
                           clear while an APB reset clears its staging words, an APB reset
                           of minimum length in each cycle of a rule read command and of a
                           rule write waiting out the table clear, each followed by a core
                           access in the first cycle after the reset
``test=siblings``          sibling keys at the root and one level down of which a rule names
                           one (``token`` and ``label``, ``id`` and ``ke``, ``ssn`` and
                           ``qrn``, ``ab`` and ``cc``, ``b1`` beside the empty key), fill
                           ``#``; the model holds each output document to its expected text
``test=nulls``             null bytes inside key strings of beats that break the continuous
                           aligned rule, right after the opening quote, between content bytes,
                           at byte 0 of a continuing string and several in a row, with a rule
                           on each key, fill ``#``; the model holds every lookup path and
                           counter 3 of each lane to their expected values
``test=siblings+nulls``    ``test=siblings`` and then ``test=nulls`` in one simulation, from
                           both resets again at 5,330 ns, where both clocks stand in the phase
                           of time 0 (the sign-off bench allows twelve runs)
``test=workload``          the sustained workload; prints ``FIGURE cycles_per_beat``
=========================  =====================================================================

In ``test=workload`` the sources always offer a beat and the sinks are always
ready once the lanes are enabled. For each lane, cycles per beat is the number
of cycles from the first input beat accepted to the last output beat taken, plus
one, divided by the lane's beats; the figure is the mean over the four lanes and
must be at most 1.2. The same run gives the activity for power.
