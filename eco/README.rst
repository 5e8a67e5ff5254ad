Lane ECO revision
=================

The ECO revision makes the lane's depth limit fail-closed (specification,
Depth limit). From a document's overflow byte to ``tlast`` the lane looks up no
key and overwrites every string and scalar byte, while whitespace, null bytes and
the structure outside strings pass. The base RTL in ``rtl/lane`` stays frozen,
and the revision is kept as one patch, ``lane.patch``, which you apply to a copy
of the RTL.

The change
----------

The patch touches two files and three places of the lane. It adds one flop.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Place
     - Change
   * - Path tracker, push and pop select
     - A KEY popped while ``doc_overflowed`` is set is no lookup
       (``is_lookup``). It writes no request, takes no tag, does not wait for
       the request FIFO or the result table and leaves ``key_path`` alone. It
       still counts in ``sts_key``.
   * - B2 take count
     - Key colons under ``b2_overflow_mask`` take no result, and B2 does not
       wait for one.
   * - B3 blank mask
     - CLOSEs under ``b3_overflow_mask`` end no value, so a value in progress
       runs to ``tlast``. Past the overflow byte every string byte (quotes
       included) and every scalar byte is overwritten.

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
     - The base's overflow flag, unchanged, now also read by the KEY decode.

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

The ECO revision's ``test=depth`` adds three cases to the base run, all on
lane 1 and in the ECO vectors only:

* at limit 1, a beat of commas inside a string and a beat of commas between
  array elements, both past the overflow byte (design review E3);
* at limit 1, ``{"ssn":`` then 600 ``[``, 600 ``]`` and ``}``, past B3's 9-bit
  nesting count (design review E4);
* at limit 4 with the sink held, 39 keys that fill the result table ahead of
  the overflow byte and 20 keys past it, which must not wait for room. The run
  fails in the model if the table is never full past the overflow byte.

On the base netlist
-------------------

Every signal that the ECO reads exists in the synthesized base lane
(``flow/lib/synth.tcl`` at commit 26d9f55) and in the routed ``final.v`` of that
commit's flow. The cut points are register outputs, one named net and three
nets that are found by structure:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Read
     - Used for
   * - ``u_events.entry[37:35]`` (head type)
     - The KEY decode, an AND3 of their outputs.
   * - ``u_tracker.doc_overflowed``
     - Gates the KEY decode. The one load that reaches only ``sts_key`` and
       ``sts_escaped_key`` keeps the plain decode.
   * - ``u_blanker.b2_key_colon[7:0]`` and the net
       ``u_blanker.b2_overflow_mask[7:0]``
     - Counted colons, in front of every load of the key-colon registers.
   * - ``u_blanker.b3_overflow_mask[7:0]``
     - Exit gate and blank term. Its one load in the base, the ``~mask`` term
       of the blank mask, is tied to "no overflow".
   * - ``u_blanker.b3_close[7:0]``
     - Gated CLOSEs into the value logic.
   * - ``u_blanker.b3_open_quote[7:0]``, ``b3_close_quote[7:0]``
     - String bytes.
   * - ``u_blanker.b3_scalar[7:0]``, ``b3_keep[7:0]``
     - Blank term past the overflow byte.
   * - ``u_blanker.b3_valid``, ``out_valid``, ``m_axis_tready``
     - ``b3_moves``, which the base already forms in one NOR, loads the new
       flop.
   * - ``u_blanker.b3_last``
     - Clears the new flop.
   * - Each byte's fill select
     - The last net through which all eight ``m_axis_tdata`` bits of the byte
       see the mask. The blank term is OR-ed in there.

On the synthesized base lane this comes to 69 gates and one flop: 24 OR2,
15 NAND2, 18 inverters, 8 AOI211, 3 AND2 and 1 AO32. No base cell is removed.
That edited netlist was checked two ways against the patched RTL. Its next
state of every register matches the resynthesized patched lane in 2,000 random
states (3,697 registers), and a gate-level playback of the edited lane passes
all 11 ECO runs. The same comparison finds 415 registers that differ between
the edited netlist and the unpatched base lane, so it does see a change.

Timing
------

Setup at SS was taken with OpenSTA and ``constraints/lane.sdc`` on three
netlists, with ideal clocks and no wire parasitics: the base lane as the flow
synthesizes it, the patched lane synthesized the same way (``RTL_FILES`` on the
patched copy), and the base netlist with the 69 gates above. Slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Worst path
     - Base
     - Patch, resynthesized
     - Base with the ECO gates
   * - Tracker loop (tracker registers into ``key_path``, ``path``, type,
       depth and stack top)
     - +403.3
     - +386.7
     - +403.3
   * - Tracker loop through the new KEY decode gate
     - n/a
     - n/a
     - +468.3
   * - B2 take, from any B2 register
     - +302.0
     - +116.8
     - -74.6
   * - B2 take, from ``b2_key_colon``
     - +302.0
     - +331.1
     - +278.2
   * - Blanker mask, B3 into ``m_axis_tdata``
     - +408.2
     - +337.5
     - +402.1
   * - B3 into its state, nesting and string bit
     - +354.9
     - +333.3
     - +354.3

The tracker loop stays one cycle and keeps its margin; the resynthesized figure
moves by ABC's mapping, since the adder path is unchanged. The blanker mask
keeps its margin in both netlists.

B2's take path misses. The overflow mask is the end of the depth compare
(``b2_first`` selects the headroom, an 11-bit add, the compare and a prefix OR),
and it now feeds the colon count, ``results_ready`` and ``b2_moves``. In the
routed base lane of the same commit, B2's take path has +72.5 ps at SS and the
mask reaches ``b3_overflow_mask[7]`` 764 ps after its clock, where the
synthesized netlist has it at about 490 ps. Shifting the routed key-colon path
by that arrival gives an estimate of about -600 ps. A form that ranks every
colon and lets the mask enter only at the last AND before ``results_ready``
gave +200.9 ps on the resynthesized lane, and the same shift on the routed
base still leaves it about 200 ps short (estimate). The ECO as specified therefore does not close timing
on the routed lane without a faster mask or a pipeline register in B2, and
both go beyond one flop.

Not checked here: the physical ECO on the routed database, hold, and the
routed timing of the patched lane.
