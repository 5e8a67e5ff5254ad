Lane ECO on the routed lane
===========================

The ECO revision (the specification's Depth limit) goes onto the routed lane as
a patch of its database, so that the frozen RTL and the flow still build the
base. You run it with ``make lane-eco``, which brings the lane through
``route-lane``, writes the patched RTL copy (``make eco-rtl``) and then runs the
stage in ``mk/eco.mk``:

#. synthesis of the patched copy with ``flow/lib/synth.tcl``, which gives
   ``build/lane-eco/synth.v`` (``files.synth`` of the ECO sign-off);
#. ``flow/lane/eco.tcl`` on ``build/lane/final.odb``: the patch, placement of
   the new cells with every other cell locked, the sweep of dead cells,
   incremental global route of the touched nets, detailed route, fill and
   extraction;
#. GDS and the three views, each corner in an OpenROAD run of its own, into
   ``build/lane-eco/views``.

``make signoff-lane-eco`` runs ``signoff run signoff/lane-eco.toml`` on
``ECO_THREADS`` cores (4 by default), and ``make scan-lane-eco`` shifts every
chain of the ECO netlist.

How the patch is built
----------------------

``flow/lane/eco_cones.py`` builds the patch in the structure that the Lane ECO
revision gives for the base netlist (section On the base netlist): a gated
request write, a tag predecode shared by the 32 result-table entries, one
``OA21`` in front of each entry's valid and redact bit, and the B3 exit, string
and blank terms with their new flop. The routed netlist has buffers, hold
buffers and resized cells that the synthesized base lacks, so each cut point is
found by the registers around it and by its function, never by its net name.
Every net of the layout gets a signature of 8,192 random states, with registers
matched by name, and the script looks for the net that carries a function of
named registers (the key pop, ``doc_overflowed``, ``b3_moves``) or walks back
from a register's ``D`` pin through buffers to the gate that the revision cuts.
Loads on the scan path are left alone, and a buffer that feeds both scan and
function is looked through.

The stage stops if a cut point is not where the revision expects it (a final
gate of another type, a second fill select in a byte, a request FIFO gate that
also feeds other registers). ABC then proves every compare point of the edited
netlist equal to the patched synthesis (register inputs, clock gate enables,
outputs and SRAM inputs), and a point that differs or stays undecided stops
the stage too. That proof was seen to fail twice on this database:

* with the mask's old load tied to the tie cell's net, which the check takes
  as a free input, ABC found all 64 ``m_axis_tdata`` inputs different;
* with entry 5 given the low predecode of entry 6, ABC reported
  ``u_lookup.table_redact[5]``.

The automatic search of the earlier runs, which copies the patched synthesis
cone by cone, is still there as ``--method search``. It gave 401 cells,
because it copies the result table's local write one compare point at a time.

The stage places each new cell at the mean of the cells it connects to and
legalizes with every other cell locked. A new register joins the clock leaf of
the nearest register that the patched synthesis clocks the same way, and is
put in that register's scan chain just ahead of it. Its scan input is fed
through a new inverter, because every scan flop shifts through ``QN`` and one
more flop would otherwise invert the whole chain.

The sweep of dead cells used to remove every cell without a loaded output,
which took the clock tree's 229 dummy loads (``clkload*``, whose outputs have no
net) along with the logic the patch left unloaded. It now leaves cells without
an output net alone.

Result
------

The run is ``make lane-eco-stages`` on a copy of the lane database that sign-off
passed as ``lane-base`` (``setup_slack_ns`` 0.012817 in runs/signoff.csv), with
the patch of ``eco/lane.patch``. Sign-off is ``make signoff-lane-eco``
(``signoff run signoff/lane-eco.toml -j 4``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - Cells added (new flop and scan inverter included)
     - 141
     - sign-off ``frozen``, ``cells_added``
   * - Cells resized
     - 0
     - sign-off ``frozen``, ``cells_resized``
   * - ``eco_cells`` (added and resized)
     - 141 (at most 200)
     - sign-off ``goals``
   * - Cells moved
     - 0 (at most 400)
     - sign-off ``frozen``, ``cells_moved``
   * - Cells removed (swept)
     - 1
     - sign-off ``frozen``, ``cells_removed``
   * - Nets rerouted
     - 315 (287 whose pins changed, by the stage's count)
     - sign-off ``frozen``, stage log
   * - Pins moved to new nets
     - 119 (118 base pins and the new flop's ``D``)
     - stage log
   * - Largest distance of a new cell from its target
     - 3.27 um
     - stage log
   * - Detailed route markers
     - 0
     - stage log
   * - Compare points proved by the stage
     - 4,168
     - ABC

The 139 gates of the patch are the revision's by type: 62 ``OA21x2``,
22 ``NAND2x1``, 16 ``INVx1``, 9 ``NOR2x1``, 8 ``OR4x1``, 8 ``OR2x2``,
8 ``AO221x1``, 3 ``AND2x2``, 2 ``OAI21x1`` and 1 ``AO22x1``. The removed
cell is the inverter ``_34224_`` in front of one entry's valid gate, which the
``OAI21x1`` replaces.
Eleven request FIFO pins moved to the gated write. The one cell beyond the
patch is the ``INVx1`` on the new flop's scan input. No cell was sized, swapped
or buffered after the patch, because timing closed without it.

The new flop, ``u_blanker.b3_in_string$_SDFFE_PN0P_``, is an ``SDFHx1``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Clock net
     - ``clknet_leaf_34_clk_regs``, driven by the tree's leaf buffer
       ``clkbuf_leaf_34_clk_regs``
   * - Placed at
     - (48.95, 31.18) um, 0.5 um from ``u_blanker.m_axis_tdata[31]`` before
       legalization
   * - Scan chain
     - chain 1 (``scan_in[1]``), position 247, just ahead of
       ``u_blanker.m_axis_tdata[31]``, with an ``INVx1`` on its scan input.
       The chain is now 925 flops long and still does not invert.
   * - Slack at ``D``
     - +244.2 ps setup at SS, +58.2 ps hold at FF (stage, after the ECO)

Sign-off's equivalence proves the routed ECO netlist equal to the patched
synthesis: 124 of 124 outputs, 3,697 of 3,697 registers' next states, clocks
and resets, and 191 of 191 SRAM inputs, with ``scan_en`` at 0. The ``rtl``
check against the patched RTL passes too, with the base's one compare point on
random cycles (``u_classifier.beat_rank[11]``). The bench (14 of 14), gate
simulation (22 of 22), coverage and mutants run the ECO vectors
(``tests/cases/eco``) and pass. ``make scan-lane-eco`` passes 12 of 12: chains
of 924, 925, 924 and 924 flops, none inverting, and all 3,697 registers on a
chain. Without the scan inverter, an earlier run of this patch passed as well,
but chain 1 inverted from ``scan_in[1]`` to ``scan_out[1]``.

Timing
~~~~~~

Slack in ps, func mode. Paths that touch the SRAMs rest on their fakeram views,
so those are estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Setup SS
     - Hold FF
     - Setup TT
     - Hold SS
   * - Sign-off of the base (``lane-base``)
     - +12.8
     - +5.3
     - -
     - -
   * - Sign-off of the ECO (``lane-eco``)
     - +9.2
     - +5.3
     - +122.2
     - +24.3
   * - Stage, base on its own SPEF
     - +16.8
     - +2.9
     - -
     - +18.2
   * - Stage, after the ECO
     - +15.6
     - +2.9
     - -
     - +18.3
   * - Sign-off of the earlier 401-cell ECO
     - -114.5
     - +2.7
     - +96.8
     - +17.6

Sign-off's worst setup path at SS runs from ``rst_n`` into
``u_input.entry[18]`` and carries no new cell. The worst setup slack is 3.6 ps
below the base's, and the cause was not traced. The patch adds one load to an
inverted ``rst_n`` net and reroutes 315 nets, and either can account for it.
In the stage's timing after the ECO, the worst path through a new cell at SS
starts at ``u_lookup.request_count[3]``, passes the ``AND2x2`` that gates the
request-full product of the pop's hold term, and ends at
``u_tracker.u_stack.spilled[4]`` with +50.2 ps. The worst hold path through a
new cell at FF ends at ``u_lookup.table_valid[16]`` with +26.9 ps. The shift
mode passes with +1,606.7 ps setup at SS and +5.3 ps hold at FF.

Sign-off
--------

The run ends::

    PASS  slack        36 of 36 items passed, 185 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lane-eco: run once with --record, and commit it
    SIGNOFF FAIL lane-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check other than ``record`` passes, ``frozen`` included (ports, clock
tree, pins, pin order and outline, with the new flop as the tree's one new
sink), and so do DRC, LVS, routing, grid and IR drop.

On 4 threads, synthesis took 50 s (in the run before, with the same RTL), the
ECO step 460 s, GDS 7 s and the views 108 s. The patch and its proof take
about 45 s of the ECO step when run alone. Sign-off took about 890 s, and the
scan shift 44 s.

The recorded run, ``signoff run signoff/lane-eco.toml -j 6 --record``, ends
``SIGNOFF PASS lane-eco: 29 passed`` with setup +9.2 ps at SS, hold +5.3 ps
at FF and ``eco_cells`` 141 (runs/signoff.csv)::

   PASS  frozen       6 of 6 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Misses and what was not done
----------------------------

* No top has been built on the ECO lane's views, so the top's ``eco``
  variant and its hand-off views are not made.
* ``make bench-eco`` was not run again. The patched RTL and the ECO vectors did
  not change, and sign-off's bench and gate simulation ran the ECO vectors on
  this netlist.
* Sign-off's DRC ran on 36 of the die's 81 windows.
* The 3.6 ps that the worst setup slack lost against the base, on a path with
  no new cell, was not traced to its cause.
