Lane ECO revision
=================

The ECO revision makes the lane's depth limit fail-closed (specification,
Depth limit). From a document's overflow byte to ``tlast`` the lane sends no
lookup and overwrites every string and scalar byte, while whitespace, null bytes
and the structure outside strings pass. A key past the overflow byte is
answered inside the lane. It takes a tag and a result slot like any key, and
its result is written into the result table as "no redact" in the cycle in
which the tracker pops it. B2 therefore takes one result for every key colon in
key order, as in the base revision, and its take path is not touched. The base
RTL in ``rtl/lane`` stays frozen, and the revision is kept as one patch,
``lane.patch``, which you apply to a copy of the RTL.

The change
----------

The patch touches four files and adds one flop.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Place
     - Change
   * - Path tracker, push and pop select
     - A KEY popped while ``doc_overflowed`` is set writes no request
       (``request_write`` stays low) and raises ``local_write``. It waits for
       ``outstanding_full`` like any key, but not for ``request_full``. The
       tag counts every popped KEY, and ``key_path`` is updated as in the base.
   * - Lookup port, result table
     - ``local_write`` sets the entry at ``request_tag`` valid with redact 0 at
       the end of the pop cycle, and ``outstanding`` counts the key. The tag is
       free, because at most 32 keys are outstanding, so a result from ``lkr``
       never lands on the same entry in that cycle.
   * - B2
     - No change.
   * - B3 blank mask
     - CLOSEs under ``b3_overflow_mask`` end no value, so a value in progress
       runs to ``tlast``. Past the overflow byte every string byte (quotes
       included) and every scalar byte is overwritten, with B3's own string
       bit telling string content from structure.
   * - Lane
     - Carries ``local_write`` from the tracker to the lookup port.

Because the local result never redacts, no value starts past the overflow
byte, and ``sts_match`` never counts such a key.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Register
     - Reset
     - Function
   * - ``u_blanker.b3_in_string``
     - 0
     - New. B3's string state after its beat, loaded when B3 moves and cleared
       at ``tlast``.
   * - ``u_tracker.doc_overflowed``
     - 0
     - The base's overflow flag, unchanged, now also read by the pop select
       and the local write.
   * - ``u_lookup.table_valid``, ``table_redact``
     - 0
     - Unchanged registers with a second write, from the tracker's pop.

The physical ECO keeps these names. In the synthesized netlist the new flop is
``u_blanker.b3_in_string$_SDFFE_PN0P_``.

Using it
--------

Build the patched copy and play the ECO vectors on it::

    make eco-rtl                 # build/eco/rtl: rtl/ copied, rtl/lane patched
    make bench-eco               # every run of tests/cases/eco on that copy

``ECO_DIR`` moves the copy and ``ECO_BENCH_OUT`` the bench's folder. The patch
is applied with no fuzz, so ``make eco-rtl`` fails when the base lane RTL no
longer matches it. ``make vectors`` writes the ECO vectors
(``model/make_vectors.py --eco``), and CI runs ``make bench-eco`` after the base
bench.

The ECO revision's ``test=depth`` adds four cases to the base run:

* at limit 1 on lane 1, a beat of commas inside a string and a beat of commas
  between array elements, both past the overflow byte (design review E3);
* at limit 1 on lane 1, ``{"ssn":`` then 600 ``[``, 600 ``]`` and ``}``, past
  B3's 9-bit nesting count (design review E4);
* at limit 4 on lane 1 with the sink held, 39 keys that fill the result table
  ahead of the overflow byte and 20 keys past it, which wait for room like any
  key;
* at limit 1 on all four lanes, 30 keys for each lane on banks 0 and 1, each
  lane on a row of its own, so that the policy falls behind and the request
  FIFO is full when the keys past the overflow byte arrive, which must not wait
  for it.

The model fails the run if the table is never full past the overflow byte, if
no local result is written in the same cycle as a result from ``lkr``, or if
none is written while the request FIFO is full.

On the base netlist
-------------------

Every signal that the ECO reads exists in the synthesized base lane. The cut
points are register outputs, the named nets ``request_tag[4:0]``, the tie-high
net and nets found by structure. The net names below are those of the
synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Read or cut
     - Used for
   * - ``u_events.entry[37:35]`` (head type) and the pop, through ``_17077_``,
       the AND of the KEY decode and the pop (the base ``request_write``)
     - The key pop. It still loads the tag, ``outstanding`` and ``key_path``,
       and now also the two gated request writes and the local write.
   * - ``u_tracker.doc_overflowed`` and its true net ``_14626_``
     - Gates the request write and the request-full hold, and forms the local
       write.
   * - The request-full product of the hold term (``_19706_`` pin ``A1``, the
       ``request_count[3]`` input)
     - AND-ed with "not overflowed", so a KEY past the overflow waits only
       for ``outstanding_full``.
   * - 11 pins of the request FIFO (write pointer, count and the entry clock
       gates) on the base ``request_write`` nets
     - Moved to the gated write, 6 in true and 5 in inverted form.
   * - ``u_tracker.tag[4:0]`` and the named nets ``request_tag[4:0]``
     - Tag predecode for the local write.
   * - For each of the 32 entries, one early input of the final gate of
       ``table_valid`` and the ``B`` input of the ``OA211`` in front of
       ``table_redact``
     - Set valid and clear redact at the local tag, ahead of the reset gate,
       so the reset path keeps its cells.
   * - ``u_blanker.b3_close[7:0]``
     - Gated CLOSEs into the value logic, on all 26 loads.
   * - ``u_blanker.b3_overflow_mask[7:0]``
     - Exit gate and blank term. Its one load in the base, the ``~mask`` term
       of the blank mask, is tied to "no overflow".
   * - ``u_blanker.b3_open_quote[7:0]``, ``b3_close_quote[7:0]``
     - String bytes.
   * - ``u_blanker.b3_scalar[7:0]``, ``b3_keep[7:0]``
     - Blank term past the overflow byte.
   * - ``u_blanker.b3_valid``, ``out_valid``, ``m_axis_tready``
     - ``b3_moves`` and its inverse, which the base already forms, load the
       new flop.
   * - ``u_blanker.b3_last`` and an inverted ``rst_n`` net (``_04320_``)
     - Clear the new flop.
   * - Each byte's fill select (``_09666_``, ``_09642_``, ``_09616_``,
       ``_09590_``, ``_09562_``, ``_09534_``, ``_09502_``, ``_09441_``)
     - The last net through which all eight ``m_axis_tdata`` bits of the byte
       see the mask. Its driver moves to a new net, and an ``AO221`` that adds
       the blank term drives the old one.

On the synthesized base lane this comes to 139 gates and one flop, and 118
pins move to new nets. No base cell is removed.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Place
     - Gates
     - Cells
   * - Pop select, request write and local write
     - 4
     - 2 AND2, 2 NAND2
   * - Tag predecode
     - 12
     - 4 NAND2, 8 OR4
   * - Result table
     - 64
     - 62 OA21, 2 OAI21
   * - B3 exit, string state, blank term and flop input
     - 59
     - 16 INV, 16 NAND2, 9 NOR2, 8 OR2, 8 AO221, 1 AND2, 1 AO22
   * - New flop
     - 1
     - DFFHQNx1

By type the gates are 62 OA21x2, 22 NAND2x1, 16 INVx1, 9 NOR2x1, 8 OR4x1,
8 OR2x2, 8 AO221x1, 3 AND2x2, 2 OAI21x1 and 1 AO22x1. The result table takes
most of them, because the local write needs a decode of its own for the 32
entries.

That edited netlist was checked against the patched RTL synthesized the same
way (``flow/lib/synth.tcl`` with ``RTL_FILES`` on the patched copy). The next
state of all 3,697 registers, every output and every SRAM input agree in 8,192
random states. Half of them have the request FIFO full, the outstanding count
at 32 and a KEY at the head, and a quarter are sparse, with most registers at
0, so that empty and idle conditions occur. The same comparison finds 1,007
registers that differ between the unpatched base and the patched lane, and 627
when the cut of the request-full term is left out of the edited netlist, so it
does see a change. A gate-level playback of the edited lane, with its cells modelled from
their Liberty functions and the other levels in RTL, passes all 11 ECO runs.
The tracker checker is left out of that playback, because it reads RTL
names inside the lane.

Timing
------

Setup at SS was taken with OpenSTA and ``constraints/lane.sdc`` on three
netlists, with ideal clocks and no wire parasitics: the base lane as the flow
synthesizes it, the patched lane synthesized the same way, and the base
netlist with the 139 gates above. The routed column is the routed base lane
(``final.odb`` with ``final.spef``, propagated clocks, port budgets against
the propagated clock's mean arrival). Slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 11 13 13 11 18

   * - Worst path
     - Base
     - Patch, resynthesized
     - Base with the ECO cells
     - Routed base
     - Routed with the ECO (estimate)
   * - Tracker loop (tracker registers into ``key_path``, ``path``, type,
       depth and stack top)
     - +403.3
     - +312.3
     - +403.3
     - +233.8
     - +233.8
   * - Request-full term of the pop (``_19706_`` pin ``A1``)
     - +312.3
     - n/a
     - +289.5
     - +104.4
     - +79.3
   * - B2 take, from any B2 register
     - +302.0
     - +250.6
     - +302.0
     - +72.5
     - +72.5
   * - Result table write, every path
     - +348.8
     - +290.3
     - +342.2
     - +56.8
     - +56.8
   * - Result table, at the 64 pins the ECO drives
     - +362.3
     - n/a
     - +342.2
     - +186.0
     - +165.2
   * - Request FIFO
     - +438.1
     - +329.6
     - +438.1
     - +312.3
     - +312.3
   * - Blanker mask, B3 into ``m_axis_tdata``
     - +408.2
     - +369.1
     - +380.0
     - +282.2
     - +209.6
   * - B3 into its state, nesting and string bit
     - +354.9
     - +323.0
     - +353.2
     - +179.8
     - +179.8

The tracker loop and B2's take path carry no ECO cell, so their routed slack
stands. The resynthesized patch loses 91 ps on the tracker loop because ABC
ripples more of the adder's carry there (six MAJ cells in series, against four
in the base netlist). The adder's RTL is unchanged, and the edited netlist
keeps +403.3 ps. The table write's worst routed path (+56.8 ps) runs from
``rst_n`` into ``table_valid``. The ECO leaves it alone, because the local
write enters each entry ahead of its reset gate. The new flop's input has
+491.2 ps at synthesis. No path in the table starts or ends at an SRAM.

For each pin where an ECO cell drives a base pin, the routed estimate is the
lower of two figures. One is the routed slack at that pin less the delay that
the ECO adds there at synthesis. The other moves the ECO cell's arrival at
synthesis by the latest routed lateness of the base pins that feed it and
takes it against the routed required time at the pin. Neither counts the
wires of the new cells or the extra load on the nets that they tap, so the
figures are estimates. The lowest is +79.3 ps, on the request-full term of
the pop.

A cheaper form was considered and dropped. Sharing the ``lkr`` write port
needs about a dozen gates instead of the 76 of the predecode and the table, but
the local pop must then wait while ``lkr_valid`` is high, which puts an input
port into the pop. In the routed base lane the pop (``_19708_``) must settle by
637.5 ps and ``lkr_valid`` reaches its input buffer at 686.8 ps, so that form
misses before any gate is added.

Not checked here: the physical ECO on the routed database, the new flop's
place in a scan chain (the routed lane's flops are scan flops), hold, and the
routed timing of the patched lane.

On the routed lane
------------------

The patch goes onto the routed base lane as an ECO of its database
(``make lane-eco``). Its new and changed nets are routed on M2 to M5 only, and
every shape on M6 and above stays the base lane's. The patch's constant inputs
take tie cells of their own, since the base lane's tie nets (the tie-high net
feeds the delay RAM's write mask) can run on M6, and a net that gains a load is
routed again. The top blocks M6 only at
the base lane's own M6 shapes and routes its own M6 wires across the lane
between them, so a new M6 wire in the ECO lane would short to a top net. The
ECO stage stops before the lane's GDS and views when a shape on M6 to M9
differs from the base, and the lane's sign-off holds M6 to the base's shapes
as well. The run record Lane ECO on the routed lane, section Routing below M6,
gives the method and its results.
