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
   incremental global route of the touched nets on M2 to M5, detailed route
   with M6 blocked outside its present shapes, fill and extraction;
#. ``scripts/compare_layers.py``, which compares M6 to M9 of the ECO lane with
   the base shape by shape and stops the stage if any shape differs;
#. GDS and the three views, each corner in an OpenROAD run of its own, into
   ``build/lane-eco/views``.

``make signoff-lane-eco`` runs ``signoff run signoff/lane-eco.toml`` on
``ECO_THREADS`` cores (4 by default), and ``make scan-lane-eco`` shifts every
chain of the ECO netlist.

How the patch is built
----------------------

``flow/lane/eco_cones.py`` builds the patch in the structure that the Lane ECO
revision gives for the base netlist (section On the base netlist): a gated
request write, a tag predecode shared by the 32 result-table entries, a gate in
front of each entry's valid and redact bit, and the B3 exit, string and blank
terms with their new flop. The routed netlist has buffers, hold buffers and
resized cells that the synthesized base lacks, and a change of the RTL
elsewhere, such as the SRAM clock gates, makes synthesis map the same logic to
other cells. Each cut point is therefore found by its function, never by its
net name or by the type of the gate that drives it. Every net of the layout
gets a signature of 8,192 random states, with registers matched by name, and a
term is a net whose signature equals a function of named registers and ports,
or of a wire of the base RTL in its word-level netlist. Loads on the scan path
are left alone, and a buffer that feeds both scan and function is looked
through.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cut point
     - Recognized by
   * - Key pop, ``doc_overflowed``, ``tag[4:0]``, ``b3_moves`` and its
       inverse, inverted ``rst_n``
     - The net that carries the function. Where synthesis left none, the patch
       adds an inverter on a net of the inverse, such as the register's ``QN``.
   * - Request-full product of the hold term
     - Every gate whose output carries the blocked-key term or its inverse. In
       each, the AND-OR product or the OR input that equals the request-full
       term is gated with "not overflowed" by one shared ``AND2``.
   * - Request FIFO write
     - The loads of the key pop nets behind which lie request FIFO registers
       alone.
   * - Valid and redact bit of each entry
     - The input pin nearest ``D``, within four levels and in logic that feeds
       no other register, that sets the bit (``D`` equal to ``rst_n``) or
       clears it (``D`` equal to 0) when it is forced to a constant. Pins on
       the reset net are passed over, so the reset path keeps its cells. A pin
       forced to 0 takes an ``OA21``, and a pin forced to 1 takes an ``OAI21``
       on a net of its inverse, or else an ``OR2`` with the entry's select (one
       ``NOR2``). A bit without such a pin is set by an ``AO21`` of the
       select and ``rst_n`` at its ``D`` pin, or cleared by an ``OA21`` there.
   * - Overflow mask loads
     - Every load of the mask's ``QN`` outside the scan path, each tied high
       once it is shown to reach only the byte's ``m_axis_tdata`` bits.
   * - Fill select of each byte
     - The nets of ``error_fill || blank[j]`` of the base RTL or of its
       inverse, the first of them on each path, which together must reach
       exactly the byte's eight ``m_axis_tdata`` bits. Each driver moves to a
       new net, and an ``AO221`` drives the old one with the blank term added
       (an ``AOI22`` and an ``AND2`` for an inverted select).

On the lane with the SRAM clock gates, 59 of the 64 result-table bits take an
``OA21``, ``table_valid[26]`` an ``OAI21`` and ``table_valid[23]``, ``[28]``
and ``[31]`` an ``OR2``. The final ``AO32`` of ``table_valid[27]`` reads
``rst_n`` in both products, so that bit takes the ``AO21`` at ``D``. The
blocked-key term is formed twice there, by an ``AO22`` and an ``AOI22``, and
both read the gated product.

The stage stops if a cut point is not where the revision expects it: no net of
a term, a hold gate without the request-full product, a request FIFO gate or a
mask load that also feeds other registers, or fill selects that miss a bit of
their byte or reach another register. ABC then proves every compare point of
the edited netlist equal to the patched synthesis (register inputs, clock gate
enables, outputs and SRAM inputs), and a point that differs or stays undecided
stops the stage too. That proof was seen to fail twice on this database:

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

Routing below M6
----------------

The ECO lane must drop into the top in place of the base lane. The top blocks
M6 only at the base lane's own M6 shapes (``jre_lane_m6.txt`` of the base
views) and routes its own M6 wires across the lane between them, so every
shape of the ECO lane on M6 and above must be the base's. The lane has no
shape above M6. The stage therefore routes the changed nets on M2 to M5 and
leaves every other wire where it is:

* The incremental global route runs with the signal layers set to M2 to M5
  and the clock layers to M4 to M5, so the new guides of the touched nets end
  at M5. The new flop's clock leaf is one of these nets.
* The detailed router keeps the level's top layer, M6. The untouched nets keep
  their guides on M6, and a lower top layer stops the router at them
  (DRT-0155).
* For the detailed route, M6 is covered by routing blockages everywhere except
  within a margin of its present shapes: the wires, vias and patches of the
  routed nets, and the supply straps with their vias. The margin is 0.1 um
  along the track and 0.076 um across it. It keeps the wide-shape spacing of
  M6 (0.072 um) to every shape and leaves no room for a new wire beside or
  beyond one. The stage placed 412 blockages on this lane and removes them
  before the database is written.

The blockages are needed because the detailed router leaves its guides where a
path is short of room. With the M2 to M5 guides alone, the stage's detailed
route still added 61 M6 shapes on 18 nets, where the ECO before this change
had added 30 on 10.

After the patch, ``mk/eco.mk`` runs ``scripts/compare_layers.py`` (with
``openroad -python``) on ``ECO_BASE``'s ``final.odb`` and
``build/lane-eco/final.odb``. It lists every wire, via, patch, strap, fill
and blockage shape on M6 to M9 with its net, and fails when a shape is in one
database only. A failure stops the stage before the GDS and views, so no view
is written that the top would block at the wrong shapes. The log is
``build/lane-eco/logs/layers.log``. The script failed on the ECO lane from
before this change (30 M6 shapes on 10 nets, none of the base's removed) and
on the run with guides alone (61 on 18), and passes on the base lane against
itself. Sign-off holds M6 as well (``layers = ["M6"]`` in the ``[frozen]``
table), which passes with ``layer/M6`` at 0 changes.

Result
------

The run is ``make lane-eco-stages ECO_THREADS=4`` on ``build/lane/final.odb``,
the lane database that sign-off passed as ``lane-base`` (``setup_slack_ns``
0.012817 in runs/signoff.csv), with the patch of ``eco/lane.patch``. It did
not go through ``make lane-eco``, because the content hashes of the lane's
``cts``, ``groute`` and ``finish`` stages no longer match the flow scripts, so
``route-lane`` would have run the base lane again from the clock tree.
Sign-off is ``signoff run signoff/lane-eco.toml -j 4 --out
build/lane-eco-signoff``.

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
     - 320 (287 whose pins changed, by the stage's count)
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
   * - M6 blockages during the detailed route
     - 412
     - stage log
   * - Shapes on M6 to M9 that differ from the base
     - 0 (2,406 on M6 in both, none above)
     - ``scripts/compare_layers.py``, sign-off ``frozen``, ``layer/M6``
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

The patch's wires now lie on M2 to M5 alone. Signal wire length by layer from
sign-off, in um:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Run
     - M2
     - M3
     - M4
     - M5
     - M6
   * - Base (``lane-base``)
     - 28,648
     - 50,539
     - 13,295
     - 4,870
     - 1,747
   * - ECO with new M6 routes (``build/signoff/lane-eco``)
     - 28,798
     - 51,219
     - 14,442
     - 5,237
     - 1,782
   * - ECO below M6 (``build/lane-eco-signoff``)
     - 28,803
     - 51,301
     - 14,479
     - 5,164
     - 1,747

The ECO adds 2,395 um of signal wire (101,495 um in all) and 2,897 vias. The
views' M6 list, ``build/lane-eco/views/jre_lane_m6.txt``, equals the base
lane's line for line (198 shapes).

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
     - +246.3 ps setup at SS, +58.7 ps hold at FF (stage's ``final.odb`` and
       ``final.spef`` in OpenSTA, func mode)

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

Slack in ps, func mode, the worse of the register and output checks. Paths
that touch the SRAMs rest on their fakeram views, so those are estimates:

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
   * - Sign-off of the ECO below M6 (``build/lane-eco-signoff``)
     - +13.7
     - +5.3
     - +124.8
     - +24.9
   * - Sign-off of the ECO with new M6 routes (``lane-eco``, recorded)
     - +9.2
     - +5.3
     - +122.2
     - +24.3
   * - Stage, base on its own SPEF
     - +16.8
     - +2.9
     - -
     - +18.2
   * - Stage, after the ECO below M6
     - +17.8
     - +2.9
     - -
     - +18.2
   * - Stage, after the ECO with new M6 routes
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
``u_input.entry[18]`` and carries no new cell. It has +13.7 ps, 0.9 ps above
the base, where the ECO with new M6 routes had lost 3.6 ps on the same path.
Both ECO runs have the same netlist and the same place for every cell, so that
loss came from the routes and not from the load that the
patch adds to an inverted ``rst_n`` net. Which wire caused it was not traced.

In the stage's timing after the ECO (OpenSTA on its ``final.odb`` and
``final.spef``), the worst path through a new cell at SS starts at
``u_lookup.request_count[3]``, passes the ``AND2x2`` that gates the
request-full product of the pop's hold term, and ends at
``u_tracker.u_stack.spilled[4]`` with +45.3 ps (+50.2 ps with new M6 routes).
The worst hold path through a patch gate at FF ends at
``u_lookup.table_valid[3]`` with +28.6 ps, and the scan path through the new
inverter into the new flop's ``SI`` has +22.5 ps. Sign-off's shift mode passes
with +1,609.2 ps setup at SS and +5.3 ps hold at FF.

Sign-off
--------

The run, ``signoff run signoff/lane-eco.toml -j 4 --out build/lane-eco-signoff``,
ends::

    PASS  frozen       7 of 7 items passed, 54 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  drc          3 of 3 items passed, 525 s
            note: the deck ran on 36 of the die's 81 windows; --seed draws others
            note: 19320 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passes. ``frozen`` holds the ports, clock tree, pins, pin order,
outline and ``layer/M6``, each with 0 changes, and the new flop is the tree's
one new sink. LVS finds 0 shorts and 0 of 22,321 nets open, routing 0
violations and no net above M6, and the drop is 0.29% on VSS. ``record``
compares with the ``lane-eco`` row of runs/signoff.csv, which still holds the
figures of the ECO with new M6 routes (``setup_slack_ns`` 0.009222,
``wire_length_um`` 101477). This run was not recorded.

On 4 threads, the patch step took 443 s, the M6 comparison about 30 s, GDS 5 s
and the views 59 s. Synthesis was up to date. Sign-off took about 570 s, and
the scan shift 26 s. A second run of the stage, after comment and
variable-name changes in ``flow/lane/eco.tcl``, wrote the same ``final.def``
and ``final.v`` and a ``final.spef`` that differs only in its date line.

The ECO with new M6 routes had passed sign-off as well, recorded with
``signoff run signoff/lane-eco.toml -j 6 --record`` (``SIGNOFF PASS lane-eco:
29 passed``, setup +9.2 ps at SS, hold +5.3 ps at FF, ``eco_cells`` 141),
because its ``[frozen]`` table held no layer.

Misses and what was not done
----------------------------

* The top was not merged or signed off again on the ECO lane below M6. The
  section below still describes the ECO lane with new M6 routes.
* ``make lane-eco`` was not run, so that ``route-lane`` would not rebuild the
  base lane (see Result).
* This run's figures were not written to runs/signoff.csv.
* ``make bench-eco`` was not run again. The netlist is the same as that of the
  ECO with new M6 routes, the patched RTL and the ECO vectors did not change,
  and sign-off's bench and gate simulation ran the ECO vectors on this
  netlist.
* Sign-off's DRC ran on 36 of the die's 81 windows.
* The wire behind the 3.6 ps that the ECO with new M6 routes lost on the worst
  setup path was not traced.

Engine top on the ECO lane
--------------------------

This section was run on the ECO lane with new M6 routes, before the change
described in Routing below M6. The ECO lane now leaves M6 as the base's, and
its views' M6 list equals the base lane's, but ``make top-lane-eco`` and the
top's sign-off were not run again.

The ECO top is the base top of run 7a with the ECO lane in place of the base
lane. The lane keeps its pins, outline and clock tree, so the top's own cells
and routes are reused as they are. ``make top-lane-eco`` copies
``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` from
``build/top`` into ``build/top-lane-eco`` and streams the GDS with
``flow/lib/gds.tcl``, run from a scratch root whose ``build/lane`` is the ECO
lane. ``flow/lib/top_eco_gds_check.py`` then reads the merged GDS. It passes
when the ``jre_lane`` cell holds exactly the instances of
``build/lane-eco/final.gds``, master by master, when that cell is placed four
times, and when the ECO lane has no M6 shape that the base lane lacks
(``jre_lane_m6.txt`` of each revision's views). The settings are:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Variable
     - Default
     - Use
   * - ``TOP_ECO_BASE``
     - ``build/top``
     - Routed top that is copied
   * - ``TOP_ECO_LANE``
     - ``build/lane-eco``
     - Lane whose GDS and M6 shapes are merged and checked
   * - ``TOP_ECO_DIR``
     - ``build/top-lane-eco``
     - Output, the folder that ``make handoff-eco`` reads
   * - ``TOP_ECO_THREADS``
     - 6
     - Jobs of ``make signoff-top-eco``

The sign-off configuration is ``signoff/top-eco.toml``. It includes the
locked top limits and the supply points, and times the lane with the ECO
lane's views. Its design, ``designs/top-eco.json``, is the top's with the
patched lane RTL of ``build/eco/rtl`` (``make eco-rtl``) and the ECO vectors,
so the bench, gate simulation, coverage and mutants exercise the revision
that the layout holds. The ``[frozen]`` table compares the ECO top with the
base top's ``final.def``. The copied database is identical to the base's
``final.odb``, and ``frozen`` refuses a start that is the final file itself.

GDS merge
~~~~~~~~~

The merge took 39 s. In the merged GDS, ``jre_lane`` holds 366,486
instances (363,913 in the base lane, vias and fill included) and is placed
four times. The cells that the ECO adds show up by master, for example
``SDFHx1`` 3,696 to 3,697, ``OA21x2`` 1,054 to 1,116 and ``INVx1`` 2,011 to
2,027. Run on the base top's GDS, the check failed with 21 differences.

The M6 part of the check fails on the ECO lane, so ``make top-lane-eco``
writes every file of ``build/top-lane-eco`` and then stops with an error. Its views list 208 M6 shapes
against 198 in the base lane, and all 10 new ones lie in one patch of the
lane, between (59.8, 10.3) and (69.8, 16.8) um. The base top blocks M6 only
at the base lane's shapes and routes its own M6 wires across the lanes
between them, so two of those wires now meet ECO wires:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Top net
     - Lane
     - Where
   * - ``_01439_``
     - ``u_lane2``
     - M6 at y = 113.552 um from x = 299.05 to 388.76 um, against the ECO
       shape from (318.42, 113.50) to (322.36, 113.54) um
   * - ``net7483``
     - ``u_lane3``
     - M6 at y = 80.336 um from x = 301.50 to 329.49 um, across the ECO
       shape from (322.84, 80.33) to (322.98, 80.36) um

The lane's own sign-off cannot see this, because the lane's abstract leaves
M6 open and the top's blockages are made from the shape list when the top is
floorplanned. The ECO top therefore needs a new route of these two nets on
the ECO lane's M6 shapes, or a lane ECO whose routes stay below M6. The
``[frozen]`` table of ``signoff/lane-eco.toml`` kept no layer then, and
``layers = ["M6"]`` there would have stopped the lane ECO.

Sign-off
~~~~~~~~

The run is ``signoff run signoff/top-eco.toml -j 6 --out build/te/run`` with
``--only`` listing every check but ``drc``. DRC on the top takes about an hour
and was not run. The run took 18 minutes and ends::

    FAIL  lvs          6 of 7 items passed, 1072 s
            fail shorts: 2 shorts: _01439_ to the inside of u_lane2, net7483 to the inside of u_lane3
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for top-eco: run once with --record, and commit it
    SIGNOFF FAIL top-eco (not signed off): 25 passed; failed: lvs, slack, clocks, electrical, record; not applicable: antenna, rebuilt, faults; not run: drc

The rows of the open items list are keyed ``top``, and a row applies to a
configuration whose name or file name it matches, so none of them covers
``top-eco``. The slack, clocks and electrical misses are the base top's,
with the same figures and paths. The LVS shorts are new.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base top, run 7a
     - ECO top
   * - Setup, func SS
     - -224.3 ps, 6 endpoints
     - -224.3 ps, 6 endpoints
   * - Setup, func TT
     - -5.0 ps, 1 endpoint
     - -5.0 ps, 1 endpoint
   * - Setup, shift SS
     - -67.3 ps, 1 endpoint
     - -67.3 ps, 1 endpoint
   * - Hold, func FF
     - +5.1 ps
     - +5.1 ps
   * - Port skew, func SS
     - 56.5 ps (at most 53.3)
     - 56.5 ps (at most 53.3)
   * - Clock slew, TT
     - 126.6 ps (at most 60)
     - 126.6 ps (at most 60)
   * - Signal slew over 320 ps, SS
     - 3 pins
     - 3 pins
   * - LVS shorts
     - 0
     - 2
   * - Power
     - 146.11 mW
     - 146.17 mW
   * - ``all_levels_cells``
     - 125,172
     - 126,060

Power rests on the fakeram views of the SRAMs, so it is an estimate. Each
lane counts with the 18.35 mW of the ECO lane's own run (18.33 mW in the
base). ``levels`` passes on ``build/signoff/lane-eco`` and
``build/signoff/policy-base``. ``frozen`` passes 21 of 21 (ports, netlist,
clock tree, placement, base layers, pins, pin order, outline and the wires
of M1 to M7) with no cell added, removed, resized or moved and no net
rerouted. ``equiv`` proves 3,727 of 3,727 registers, 335 of 335 outputs and
775 of 775 macro inputs equal to the base top's synthesis, and ``rtl``
passes 6 of 6. The bench passes 15 of 15 on the ECO vectors, gate simulation
22 of 22, and mutants 28 of 30 and 17 of 20 in control logic. Timing uses the
ECO lane's Liberty, whose changes lie inside the lane, so the top's paths
and slack are the base's to the picosecond.

Hand-off
~~~~~~~~

``make handoff-eco`` wrote ``build/handoff/eco`` in 6 min 40 s on 2 threads,
and every output read back. Its flat check on the hand-off files reads
setup -224.3 ps and hold +20.3 ps at SS in func mode, and its GDS check finds
the four lanes with the ECO lane's 366,486 instances. These views carry the
two shorts above.

Not done
~~~~~~~~

* DRC of the ECO top was not run.
* The two shorts were not repaired, and the top was not routed again.
* Nothing was recorded in runs/signoff.csv.
* The M6 part of the check was added after the sign-off run. It was seen to
  fail on the ECO lane's shapes and to pass with the base lane's list on both
  sides.

Engine top on the ECO lane below M6
-----------------------------------

``make top-lane-eco`` merged the ECO lane of commit e7cb697 into the base top
of run 8c (runs/flow/top-routing.rst, Eighth pass); its M6 check found 198 M6
shapes in both lanes' lists and none added. ``signoff run signoff/top-eco.toml
-j 6`` on it, DRC included, passes LVS with no short and DRC; its misses are
the base top's (setup -80.2 ps at SS, hold -1.9 ps at FF, two clock pins at
83.9 ps at TT, one pin's slew, and ``levels``).

On the lane of the ninth pass
-----------------------------

The ninth pass rebuilt the base lane with the current flow (runs/flow/
top-routing.rst, Ninth pass), and ``make lane-eco`` ran the stage on it,
followed by ``make signoff-lane-eco ECO_THREADS=4`` (``signoff run
signoff/lane-eco.toml -j 4 --out build/signoff/lane-eco``). The patch found
every cut point where it had on the earlier base:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - Cells added, resized, moved, removed
     - 141, 0, 0, 1
     - sign-off ``frozen``
   * - ``eco_cells``
     - 141 (at most 200)
     - sign-off ``goals``
   * - Nets rerouted
     - 314 (287 by the stage's count)
     - sign-off ``frozen``, stage log
   * - Shapes on M6 to M9 that differ from the base
     - 0 (2,400 on M6 in both)
     - ``scripts/compare_layers.py``, sign-off ``layer/M6``
   * - New flop
     - ``u_blanker.b3_in_string`` on ``clknet_leaf_34_clk_regs``
       (``clkbuf_leaf_34_clk_regs``), at (48.95, 31.18) um, scan position
       247 from ``scan_in[1]``
     - stage log
   * - Stage timing after the patch
     - SS setup +21.0 ps, hold +6.7 ps; FF hold +2.3 ps
     - stage log
   * - Sign-off setup SS, hold FF
     - +13.6 ps, +5.2 ps (base on the same lane: +14.7 ps, +5.2 ps)
     - sign-off ``slack``
   * - Equivalence
     - 124 of 124 outputs, 3,697 of 3,697 registers, 191 of 191 SRAM
       inputs proved equal to the patched synthesis (``scan_en`` at 0)
     - sign-off ``equiv``

``signoff run`` ends ``SIGNOFF PASS lane-eco: 30 passed; not applicable:
antenna, rebuilt, levels, faults``. LVS finds 0 shorts and 0 of 22,321 nets
open, and the drop is 0.286%. This run was not recorded; runs/signoff.csv
keeps the ``lane-eco`` row of the earlier base.

The top of run 9a with this ECO lane merged in (``make top-lane-eco``, then
``make signoff-top-eco``, DRC included) adds no M6 shape
(``top_eco_gds_check.py``: 196 shapes in both lanes' lists), passes DRC and
LVS, setup at SS (+9.8 ps) and hold at FF (+8.7 ps), and fails the base top's
one miss, the port-register skew (107.5 ps at SS); its other listed failures
were run 8c's pending rows, since removed.

On the tenth pass's clean build
-------------------------------

The tenth pass built the base lane again from an empty build folder
(runs/flow/top-routing.rst, Tenth pass), and ``make lane-eco`` (4 threads)
then ``signoff run signoff/lane-eco.toml -j 4 --out build/signoff/lane-eco
--record`` ran on it. The stage gave the ninth pass's figures: 141 cells
added, 0 resized, 1 swept, 287 nets rerouted, 0 markers, stage timing SS
+21.0 ps and hold +6.7 ps, FF hold +2.3 ps. Sign-off ends ``SIGNOFF PASS
lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record`` with setup +13.6 ps at SS, hold +5.2 ps at FF and ``eco_cells`` 141;
its figures are recorded in runs/signoff.csv and equal the recorded row
before it. Scan shift through every chain of the ECO netlist
(``make scan-lane-eco``) passes 12 of 12.

The top of run 10b with this ECO lane merged in (``make top-lane-eco``,
whose check of the merged GDS against the lanes' M6 lists passed) and
``signoff run signoff/top-eco.toml -j 6 --out build/signoff/top-eco
--record`` ends ``SIGNOFF PASS top-eco: 30 passed; not applicable: antenna,
rebuilt, faults, record``: DRC and LVS pass, ``frozen`` 21 of 21, setup at SS
+30.1 ps and hold at FF +1.9 ps as in the base top, and the port-register
skew passes. Its mutant draw passes (2 of 2 items) and leaves survivors 12,
13, 92, 103 and 105; 13, 92 and 103 are the base top's, proved equivalent,
and 12 and 105, in the ECO's blanker, have neither a test nor a proof yet
(runs/mutants.rst, Tenth pass).

On the release build and run 11b
--------------------------------

The release build (``make -k -j3 signoff`` from an empty build folder on
commit 1168ef6; runs/flow/top-routing.rst, Release build) ran the ECO stage
on its own lane: 141 cells added, none resized or moved, and ``signoff run
signoff/lane-eco.toml --release`` ends ``SIGNOFF PASS lane-eco: 30 passed``
with setup +13.6 ps and hold +5.2 ps; the ECO lane's ``final.odb`` is equal
byte for byte to the tenth pass's. Its ECO top failed with the base top
(port skew 58.6 ps at SS and the recorded cell area); its mutant draw left
survivors 13, 92 and 103, each proved (runs/mutants.rst).

Run 11b's top with that ECO lane merged (``make top-lane-eco``, whose GDS
check passed) is judged by ``signoff run signoff/top-eco.toml -j 6 --release
--out build/signoff/top-eco``: ``SIGNOFF PASS top-eco: 31 passed; not applicable:
antenna, rebuilt, faults`` (08:31 to 09:07 UTC), with setup +24.1 ps and hold
+7.5 ps as in the base top, ``frozen``, ``levels``, DRC and LVS passing, and
survivors 13, 92 and 103, each proved. Its rows in runs/signoff.csv were
written afterwards by ``signoff run signoff/top-eco.toml --only
placement,routing,power,slack --record``; the release run's record check had
passed against the tenth pass's rows. The project's own checks
on that revision (``make own-checks-eco`` targets for the top: flat timing
and boundary skew) read +23.1 ps setup at SS, +4.4 ps hold at FF and at most
50.4 ps of boundary offset (lane 3, FF).

On the second release build
---------------------------

The second release build (``make -k -j3 signoff`` from an empty build folder
on commit 3aa2673; runs/flow/top-routing.rst, Second release build) ran the
ECO stage on its own lane again: its ``final.odb`` is equal byte for byte to
the first release build's (141 cells added, none resized or moved), and
``signoff run signoff/lane-eco.toml --release`` ends ``SIGNOFF PASS lane-eco:
30 passed`` with setup +13.6 ps and hold +5.2 ps. The ECO top, the top of
that build with the ECO lane merged, ends ``SIGNOFF PASS top-eco: 31
passed; not applicable: antenna, rebuilt, faults`` with setup +20.3 ps and
hold +9.1 ps; its mutant draw leaves survivors 13, 92 and 103, each proved.
The project's own checks on the ECO revision read +21.8 ps setup at SS,
+4.4 ps hold at FF and at most 38.6 ps of boundary offset (lane 3, FF), and
scan shift passes 12 of 12 chains of the ECO lane.

On the keyhash-1 lane
---------------------

The lane of the new key hash (runs/keyhash.rst) is a new routed base, and the
ECO stage ran on it from the same patch. In the trial build keyhash-0 it
stopped before the views, because the patch tied eight gate inputs to the
lane's one tie-high net, which feeds the delay RAM's write mask over M6, and
the net was routed again below M6 (12 M6 shapes only in the base). With a tie
cell of the patch's own, the stage adds 151 cells (150 of the patch and one
``TIEHIx1``), resizes and moves none, and M6 to M9 equal the base's shape for
shape. The flow reads +12.3 ps setup at SS and +0.3 ps hold at FF after the
patch; sign-off (``signoff/lane-eco.toml``) reads +10.7 ps setup at SS and
+4.0 ps hold at FF, with ``frozen`` at 0 changes on every kept item and on
``layer/M6``. keyhash-0's and keyhash-1's ECO lanes are equal byte for byte.

On the nulls-2 lane
-------------------

The lane of the null-byte mend (runs/nulls.rst) is a new routed base. Its
synthesis merged the key pop into the request FIFO's write-slot decode, so
that no net of the pop reached four FIFO clock gates and
``write_pointer[1]``, and the patch stopped with 6 compare points still
different. The patch generator now also cuts every net that implies the pop,
or whose inverse does, and whose driver has no such input, where its loads
reach only FIFO registers, behind an AND2 with not-overflowed (an OR2 with
overflowed for the inverse). ABC then proves all 4,171 compare points equal
to the patched netlist. The stage adds 147 cells (146 of the patch, one of them a
flop, and a ``TIEHIx1``), moves 128 pins, resizes and moves none, and M6 to M9
equal the base's shape for shape. The flow reads +19.1 ps setup at SS and
+4.2 ps hold at FF after the patch; sign-off's record run
(``signoff/lane-eco.toml --record``) reads +19.1 ps setup at SS and +5.3 ps
hold, with ``frozen`` passing.
