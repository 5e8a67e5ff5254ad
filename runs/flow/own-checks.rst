Own checks: flat timing, clock skew and Vt share
=================================================

Three scripts measure what the sign-off tool does not report. They time the
whole engine in one STA session with the partitions' routed netlists and
parasitics, they measure clock latency and skew at the registers on each
partition's ports, and they count the share of each threshold-voltage flavour.
Each run takes one corner, writes a summary under ``build/own-checks/`` and
prints it. A run exits non-zero on a missing or empty input, an empty
environment variable, a database of the wrong level, a failed link, a SPEF that
annotates nothing or carries names that match nothing, a partition-edge net
whose two halves cannot be joined, and a figure that it cannot read. A flat
timing run also exits non-zero when a setup or hold WNS that it reports is
negative, and a Vt share run when SLVT cells are over 32% of the standard
cells. Both write their summary before they fail, and a flat timing target
runs its flat session after a miss in the views session as well.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Script and tool
     - Default inputs
     - Summary in ``build/own-checks/``
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl`` in sta, SS and FF, the views run first
     - ``build/top/final.{v,spef}``, ``build/{lane,policy}/final.{v,spef}``,
       ``build/{lane,policy}/views``
     - ``flat_timing_<mode>_<corner>.txt`` and ``.rpt``
   * - ``clock-skew``
     - ``scripts/clock_skew.tcl``, in openroad for the partitions and in sta
       for the top, at SS, TT and FF
     - ``build/{lane,policy}/final.{odb,spef}`` and the flat inputs
     - ``clock_skew_<level>_<corner>.txt``
   * - ``slvt-share``
     - ``scripts/slvt_share.tcl`` in openroad
     - ``build/<level>/final.odb``
     - ``slvt_share_<level>_<database>.txt``

The targets are in ``mk/own_checks.mk``. Each corner is a target of its own
(``flat-timing-SS``, ``clock-skew-policy-TT``, ``slvt-share-top``), so ``make
-j2 flat-timing`` runs SS and FF side by side. Pass ``FLOW_THREADS=4`` to stay
within four threads for one run at a time.

You can point any input elsewhere with ``TOP_NETLIST``, ``TOP_SPEF``,
``LANE_NETLIST``, ``LANE_SPEF``, ``POLICY_NETLIST``, ``POLICY_SPEF``,
``LANE_VIEWS``, ``POLICY_VIEWS`` (folders), ``LANE_DB``, ``POLICY_DB`` and
``TOP_DB``, and the output folder with ``OWN_CHECKS_DIR``. ``FLAT_MODE=views``
replaces the partitions' netlists and SPEF by their hand-off Liberty, which is
what the top's flow times against. A flat run needs the views too, because it
takes the SDC's reference registers from a views session of its own.

Inputs of this record
---------------------

The routed top did not exist yet, so the top was taken from its database after
the clock tree (``build/top/cts.odb`` of 23 December, 01:01), with a netlist
and a SPEF of placement estimates written from it. The partitions were being
routed again during these runs, so their files were copied into
``build/own-checks/inputs/`` first.

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Written
   * - lane
     - ``final.odb``, ``final.v``, ``final.spef``, views
     - 22 December, 23:38 (views to 23:39)
   * - policy
     - ``final.odb``, ``final.v``, ``final.spef``, views
     - 22 December, 23:26 to 23:28
   * - top
     - ``cts.odb``, and ``place.odb`` for the Vt share
     - 23 December, 01:01 and 00:55

The stand-in was written in a scratch openroad session, with the clock wires
on M5 as in the top's clock plan::

    read_db build/own-checks/inputs/top/cts.odb
    foreach lib [cell_libs SS] { read_liberty $lib }
    read_liberty build/own-checks/inputs/lane/views/jre_lane_SS.lib
    read_liberty build/own-checks/inputs/policy/views/jre_policy_SS.lib
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    write_verilog build/own-checks/standin/top_cts.v
    estimate_parasitics -placement -spef_file build/own-checks/standin/top_cts.spef

The checks were then run with the copies and the stand-in named on the command
line::

    I=build/own-checks/inputs
    make -f Makefile -f mk/own_checks.mk flat-timing clock-skew slvt-share FLOW_THREADS=4 \
      TOP_NETLIST=build/own-checks/standin/top_cts.v TOP_SPEF=build/own-checks/standin/top_cts.spef \
      TOP_DB=$I/top/cts.odb LANE_DB=$I/lane/final.odb POLICY_DB=$I/policy/final.odb \
      LANE_NETLIST=$I/lane/final.v LANE_SPEF=$I/lane/final.spef \
      POLICY_NETLIST=$I/policy/final.v POLICY_SPEF=$I/policy/final.spef \
      LANE_VIEWS=$I/lane/views POLICY_VIEWS=$I/policy/views

Flat timing
-----------

The flat session reads the standard cells and the three SRAMs' typical views
of one corner, the lane's netlist once and the policy's, and links
``jre_top`` with no black boxes. Fill, decap and tap cells get empty modules
from the kit's LEF classes (``CORE SPACER``, ``CORE WELLTAP``). The lane's
SPEF is read under each of ``u_lane0`` to ``u_lane3`` and the policy's under
``u_policy`` with ``read_spef -path``, then the top's, then the joined
partition-edge nets (see Partition-edge nets below). The top SDC is read in
func mode with the clock tree built and propagated clocks. The SRAMs get the
partitions' 0.90 and 1.10 cell derate again, because the top SDC names no
SRAM. The figures in this section were taken before the edge nets were
joined and before the reference registers were taken from the views.

.. list-table:: Top on the stand-in, in ps
   :header-rows: 1

   * - Figure
     - Flat, SS
     - Views, SS
     - Flat, FF
     - Views, FF
   * - Setup WNS
     - -142.5
     - +6.0
     - +134.2
     - +216.1
   * - Setup TNS
     - -9,333.2
     - 0
     - 0
     - 0
   * - Setup violations
     - 248
     - 0
     - 0
     - 0
   * - Hold WNS
     - -124.0
     - +16.7
     - -114.5
     - +1.3
   * - Hold THS
     - -65,924.0
     - 0
     - -111,819.0
     - 0
   * - Hold violations
     - 1,322
     - 0
     - 1,893
     - 0

.. list-table:: Worst slack of the endpoints in each part, flat, in ps
   :header-rows: 1

   * - Endpoints in
     - Setup, SS
     - Hold, FF
   * - ``u_lane0`` to ``u_lane3``
     - +8.2, +20.8, -45.1, -24.1
     - +2.5, +2.6, +2.4, +2.4
   * - ``u_policy``
     - -81.0
     - -11.0
   * - top
     - -142.5
     - -114.5

Inside the partitions the flat figures agree with the partitions' own runs.
Hold in ``u_policy`` at FF is -11.0 ps, as in the policy's sign-off run
(Policy sign-off run), and the lanes read +2.4 to +2.6 ps against +5.7 and
+6.2 ps alone (Lane sign-off runs). The worst endpoints in there are
register-to-register and register-to-SRAM paths.

Paths that cross a partition edge or a top port differ by 100 ps and more
between the two modes, for three reasons.

**Port budgets.** The top SDC takes its port budgets from the mean clock
arrival of every register. In the flat session that mean covers the 24,000
partition flops, which the top's tree clocks early, so the reference moves
from 345.4 ps to 235.5 ps at FF. The worst FF hold endpoints at the top are
its stream-input slices::

    views:  345.4  345.4   clock network delay (propagated)    ...   1.4   slack (MET)
    flat:   235.5  235.5   clock network delay (propagated)    ... -108.5   slack (VIOLATED)

The worst setup endpoints at SS are top outputs (``m1_axis_tdata[39]``,
-142.5 ps) for the same reason. Sign-off reads the layout flat, so its budgets
may follow the flat mean too. That has not been checked.

**Boundary parasitics.** sta keeps one parasitic network for each net, and the top
SPEF, read last, replaces the partition side of every net that crosses an
edge. The summary counts 1,442 such drivers. A partition output then has no
wire at all (``u_lane0/sts_malformed``: wire capacitance 0.00), and the lane's
own 9.5 fF of clock wire behind its ``clk`` pin is lost. The views keep both.
The top hold path ``u_lane0/sts_malformed`` to ``u_core_regs.error_flags[8]``
at FF shows the size:

.. list-table:: Hold path from ``u_lane0`` at FF, in ps
   :header-rows: 1

   * - Step
     - Flat
     - Views
     - Difference
   * - Top tree to the lane (root input, view pin)
     - 94.9
     - 145.2
     - 50.3
   * - Lane, clock pin to output pin
     - 192.4
     - 227.5
     - 35.1
   * - Top wire and ``_27340_`` (OA21)
     - 12.3
     - 53.0
     - 40.7
   * - Slack
     - -114.5
     - +11.5
     - 126.0

The 40.7 ps come from the missing top-side wire in the flat session. Part
of the 50.3 ps is the missing lane-side clock wire. The 35.1 ps are the view's
single clock-to-output value (226 ps at FF), which the top uses for early and
late paths. Flat hold across the edges is therefore too pessimistic by up to
about 90 ps on this path, and the view too optimistic by about 35 ps. You need
one flat SPEF with the two halves of each boundary net joined, or the routed
top's own flat extraction, before you use these flat figures across the
edges.

**Clock arrival.** The top's tree reaches the partitions' flops 100 to 210 ps
before the top's own registers beside them (next section). Even with the
50 ps above taken off, that is the main cause of the flat hold misses into
the top.

Clock latency and skew
----------------------

A port register is a flop whose D pin an input port reaches, or whose output
reaches an output port, through at most two logic cells. Buffers, inverters
and delay cells (``BUF*``, ``INV*``, ``HB*``) are not counted, paths are
followed for 24 cells at most, and arcs that a constant disables
(``scan_en`` in func mode) are not followed. The clock, reset and scan ports
are left out, because the synchronous reset reaches every flop in two levels.
The walk follows the timing graph, so in the flat session it starts at the
leaf pins on either side of each partition pin and stays on its side. Latency
is the arrival of the rising edge of ``clk`` at each register's clock pin,
including the SDC's port driver. Late arrivals are given, and skew is their
spread within the group.

.. list-table:: Partitions on their own routed databases, in ps
   :header-rows: 1

   * - Level, corner
     - Port registers
     - Latency min, max, mean
     - Skew
     - All registers, mean and skew
   * - lane, SS
     - 335
     - 255.8, 276.0, 266.4
     - 20.2
     - 255.5, 87.7
   * - lane, TT
     - 335
     - 186.7, 203.7, 196.1
     - 17.0
     - 188.5, 68.1
   * - lane, FF
     - 335
     - 147.2, 163.5, 156.4
     - 16.3
     - 150.4, 58.4
   * - policy, SS
     - 1,568
     - 316.5, 377.5, 343.9
     - 61.0
     - 351.6, 146.7
   * - policy, TT
     - 1,568
     - 234.9, 281.8, 255.9
     - 46.9
     - 261.3, 128.5
   * - policy, FF
     - 1,568
     - 189.4, 228.5, 206.0
     - 39.1
     - 210.0, 118.9

Of the lane's port registers, 212 face inputs and 124 outputs. For the
policy the figures are 1,410 and 190. The flat session finds the same 335 and
1,568 registers behind each instance.

.. list-table:: Top on the stand-in, flat, mean late latency in ps
   :header-rows: 1

   * - Corner
     - Port registers of u_lane0 to u_lane3
     - Top registers beside them
     - Port registers of u_policy
     - Top registers beside it
     - Top minus partition
   * - SS
     - 410.0, 440.1, 471.0, 471.0
     - 599.1, 612.3, 600.4, 611.8
     - 403.9
     - 616.2
     - 129.4 to 212.3
   * - TT
     - 307.9, 330.1, 352.0, 352.0
     - 461.3, 472.6, 462.5, 472.3
     - 298.4
     - 476.8
     - 110.5 to 178.4
   * - FF
     - 249.8, 267.4, 285.8, 285.8
     - 381.6, 391.5, 382.9, 391.4
     - 238.5
     - 395.8
     - 97.2 to 157.4

Skew within each lane's port registers stays 16 to 20 ps, and within the
policy's 54 to 75 ps, as alone. The top's registers beside a partition spread
over 62 to 96 ps. The 3,408 registers of the top on ``clk`` average 611.4 ps at
SS (``apb_pclk`` registers are left out). Note that the partitions' figures in
the flat session lack the clock wire behind each partition pin, as explained
above. At FF the lane's pin sits about 50 ps later in the views run, which
still leaves the top's registers 50 to 110 ps behind the partitions.

Vt share
--------

Fill, decap and tap cells and the macros and partitions are left out. Areas are
the cell outlines.

.. list-table::
   :header-rows: 1

   * - Level, database
     - Cells
     - SLVT
     - LVT
     - RVT
     - SLVT area
   * - lane, ``final.odb``
     - 23,022
     - 325 (1.4%)
     - 20,191 (87.7%)
     - 2,506 (10.9%)
     - 40.5 um2 (1.2%)
   * - policy, ``final.odb``
     - 44,670
     - 496 (1.1%)
     - 37,687 (84.4%)
     - 6,487 (14.5%)
     - 43.2 um2 (0.6%)
   * - top, ``cts.odb``
     - 23,988
     - 78 (0.3%)
     - 19,488 (81.2%)
     - 4,422 (18.4%)
     - 13.0 um2 (0.4%)
   * - top, ``place.odb``
     - 20,464
     - 39 (0.2%)
     - 19,039 (93.0%)
     - 1,386 (6.8%)
     - 6.5 um2 (0.2%)

Partition-edge nets
-------------------

A net that crosses a partition edge has two halves. The partition's SPEF
holds the wire from the partition's cells to its port, and the top's SPEF
holds the wire from the top's cells to the partition pin. sta keeps one
parasitic network for each flat net, so the flat session used to time every
edge net on one half only. A partition output kept the partition half
(``u_lane2/output193/Y`` saw 0.9 fF, where the top SPEF alone has 25.2 fF and
54.6 ps of top wire). A net driven from the top kept the top half and reached
the loads inside the partition with no delay, and that includes the clock
(0.0 ps from ``wire3493`` and ``delaybuf_14_clk`` to each lane's first clock
buffer).

The flat run now lists every partition pin whose flat net has leaf pins or
ports on both sides, 1,443 pins on the pass-1 inputs.
``scripts/stitch_spef.py`` takes the top's net on each pin and the partition's
net on the port, renames the partition's nodes into the instance
(``u_lane2/output193:Y``), merges the pin node with the port node, and writes
one net for each of the 1,442 flat nets to ``flat_edges_<corner>.spef`` in the
output folder. That file is read after the top's SPEF. Coupling capacitance is
grounded at the net's own node, as ``read_spef`` does by default. Each joined
net is written under its top net's name, because sta finds a flat net's
parasitics there. A net written under the partition's inner name
(``u_lane2/m_axis_tdata[51]``) is read without a warning and never used.

The run stops with a message when a listed pin has no net in the top SPEF or
no net on the port in the partition SPEF, when a flat net runs through a
partition from one top net to another, and when any driver is still annotated
in part after the joined nets are read. After the joined nets, the partly
annotated drivers drop from 1,442 to 0. ``u_lane2/output193/Y`` drives 25.2 fF
and reaches ``_32100_/A1`` 56.2 ps later at FF (0.0 ps before), and
``wire3493/Y`` reaches ``u_lane2/delaybuf_11_clk/A`` 36.1 ps later (0.0 ps
before).

Reference registers
~~~~~~~~~~~~~~~~~~~

The top SDC sets its port delays against the register nearest the mean clock
arrival (``at_mean_arrival``). In the flat session that mean ran over the
partitions' flops too and picked
``u_policy/g_bank[6].u_bank.g_queue[2].u_queue.read_pointer[1]$_SDFFE_PN0P_``
at FF (237.8 ps on the hold path), where the top's own analysis picks a top
register (316.7 ps). The flat run now starts a views session of the same
corner (``FLAT_MODE=reference``, about 20 s), lets the SDC's own call choose
the register there, and reads a run-time copy of the SDC
(``top_flat_<corner>.sdc``) in which each ``[at_mean_arrival CLOCK]`` is
replaced by that register's clock pin. This was preferred to a mean over the
top's own registers in the flat session, because the choice stays with the
SDC's code and the design the top is analysed on. The run fails if the SDC
does not hold exactly one such call for each clock, or if the register is
missing from the flat netlist.

.. list-table:: Registers chosen, late clock arrival in ps
   :header-rows: 1

   * - Corner, clock
     - Register
     - Views
     - Flat
   * - SS, ``clk``
     - ``g_lane_paths[2].u_stream_path.u_east_slice.entry[41]$_SDFFE_PN0P_``
     - 567.1
     - 567.1
   * - FF, ``clk``
     - ``g_lane_paths[2].u_stream_path.g_input_channel.u_input_channel_slice.entry[74]$_SDFFE_PN0P_``
     - 357.9
     - 357.9

For ``apb_pclk`` the views session picks ``u_apb_slave.rule_data1[24]$_SDFFE_PN0P_``
at SS and ``u_apb_slave.rule_data2[25]$_SDFFE_PN0P_`` at FF.

Results
~~~~~~~

The inputs are the routed top of the first floorplan pass (``final.v`` and
``final.spef``, 23 December, 06:18) and the partitions of 23 December (lane
``final.v``, ``final.spef`` and views 04:38 to 04:39, policy 05:16 to 05:18),
copied to ``build/own-checks/pass1-inputs/`` first. The figures after the change come
from::

    I=build/own-checks/pass1-inputs
    make flat-timing FLOW_THREADS=4 OWN_CHECKS_DIR=build/own-checks/pass1 \
      TOP_NETLIST=$I/top/final.v TOP_SPEF=$I/top/final.spef \
      LANE_NETLIST=$I/lane/final.v LANE_SPEF=$I/lane/final.spef \
      POLICY_NETLIST=$I/policy/final.v POLICY_SPEF=$I/policy/final.spef \
      LANE_VIEWS=$I/lane/views POLICY_VIEWS=$I/policy/views

The figures before it come from the previous script on the same inputs.

.. list-table:: Flat before, flat after and views, in ps
   :header-rows: 1

   * - Figure
     - SS, before
     - SS, after
     - SS, views
     - FF, before
     - FF, after
     - FF, views
   * - Setup WNS
     - -91.3
     - -119.8
     - -119.9
     - +107.9
     - +66.0
     - +157.2
   * - Setup TNS
     - -1,738.4
     - -35,563.1
     - -1,987.3
     - 0
     - 0
     - 0
   * - Setup endpoints failing
     - 65
     - 523
     - 75
     - 0
     - 0
     - 0
   * - Hold WNS
     - -55.4
     - +16.7
     - +20.5
     - -71.1
     - -10.4
     - -22.7
   * - Hold TNS
     - -2,517.8
     - 0
     - 0
     - -33,464.9
     - -10.4
     - -72.8
   * - Hold endpoints failing
     - 191
     - 0
     - 0
     - 1,417
     - 1
     - 26

The two changes were made together, so the table does not separate them.
The flat hold misses into the top are gone except for
``u_policy/rule_rsp_data[3]`` into ``u_core_regs.u_rule_sequencer.read_data[3]``
(-10.4 ps at FF, -71.1 ps before). Setup at SS is now much worse flat than on
the views. The worst paths run from top registers into the lanes over long top
wires whose delay to the loads inside the partition used to be zero, for
example ``u_core_regs.cfg_depth_limit[31]`` into ``u_lane3`` (-114.8 ps), with
391.5 ps from ``wire2778/Y`` to the output of ``u_lane3/input5``, and
``scan_in[4]`` into ``u_lane1`` (-119.8 ps) through 9.1 kOhm of top wire. The
views pass the first path through the same pin (``u_lane3/cfg_depth_limit[4]``)
with +13.5 ps, against 279.5 ps of top wire and the view's 332.5 ps setup
arc. How much of the difference comes from the lane-side wire, the view's arc
and the clock offset between the top's and the lane's registers has not been
split.

Failure demonstrations
----------------------

Each script was run once or more on a bad input. Every run below exited
non-zero with the message shown.

.. list-table::
   :header-rows: 1

   * - Script, input
     - Message
   * - ``flat_timing.tcl``, ``LANE_SPEF=build/own-checks/no_such.spef``
     - ``flat: FAIL missing or empty input: lane_spef build/own-checks/no_such.spef``
   * - ``flat_timing.tcl``, default inputs before the top is routed
     - ``flat: FAIL missing or empty input: top_netlist build/top/final.v, top_spef build/top/final.spef``
   * - ``flat_timing.tcl``, the policy's netlist as ``LANE_NETLIST``
     - ``flat: FAIL jre_top did not link: module jre_lane not found for instance u_lane0; ...`` (all four lanes)
   * - ``flat_timing.tcl`` in views mode, the lane's SPEF as ``TOP_SPEF``
     - ``flat: FAIL build/own-checks/inputs/lane/final.spef has 337599 names that match nothing``
   * - ``flat_timing.tcl`` in views mode, a SPEF cut to its header and one
       unknown net
     - ``flat: FAIL build/own-checks/demos/no_nets.spef annotates nothing``
   * - ``flat_timing.tcl`` at FF, a lane SPEF without the net on port
       ``m_axis_tdata[51]`` as ``LANE_SPEF``
     - ``flat: FAIL scripts/stitch_spef.py: 4 edge pins cannot be joined, first
       u_lane0/m_axis_tdata[51]: build/own-checks/demos/lane_without_tdata51.spef has no
       net on port m_axis_tdata[51]``
   * - ``stitch_spef.py`` alone, a top SPEF without ``net3488`` (the clock into
       ``u_lane2``)
     - ``stitch: FAIL 1 edge pins cannot be joined, first u_lane2/clk: no net of
       the top SPEF reaches the pin``
   * - ``clock_skew.tcl``, ``LANE_DB=`` (empty)
     - ``skew: FAIL LANE_DB is set but empty``
   * - ``clock_skew.tcl``, the policy's database as ``LANE_DB``
     - ``skew: FAIL build/own-checks/inputs/policy/final.odb holds jre_policy, not jre_lane``
   * - ``clock_skew.tcl``, the policy's SPEF as ``LANE_SPEF``
     - ``skew: FAIL build/own-checks/inputs/policy/final.spef has 5006 names that match nothing``
   * - ``clock_skew.tcl``, ``LEVEL=top`` in openroad
     - ``skew: FAIL LEVEL=top runs in sta``
   * - ``slvt_share.tcl``, ``TOP_DB=`` (empty)
     - ``vt: FAIL TOP_DB is set but empty``
   * - ``slvt_share.tcl``, default top database
     - ``vt: FAIL missing or empty database 'build/top/final.odb'``
   * - ``slvt_share.tcl``, the lane's database as ``POLICY_DB``
     - ``vt: FAIL build/own-checks/inputs/lane/final.odb holds jre_lane, not jre_policy``
   * - ``slvt_share.tcl``, a database cut to 20 MB
     - ``vt: FAIL cannot read build/own-checks/demos/truncated.odb: ORD-0054``
   * - ``flat_timing.tcl`` at SS on the keyhash-1 build, a copy of the top
       SDC with 332 ps instead of 32 ps of setup uncertainty on ``clk``
     - ``flat: FAIL SS func mode, views session: setup WNS -297.7 ps,
       failing endpoints 2682`` (flat session: 8640 endpoints)
   * - ``flat_timing.tcl`` at FF on the keyhash-1 build, a copy of the top
       SDC with 108 ps instead of 8 ps of hold uncertainty on ``clk``
     - ``flat: FAIL FF func mode, views session: hold WNS -93.9 ps, failing
       endpoints 8701`` (flat session: -95.0 ps, 52056 endpoints)
   * - ``slvt_share.tcl``, an ASAP7 ``gcd`` floorplan renamed ``jre_lane``
       as ``LANE_DB``, 94 of its 291 cells swapped to SLVT
     - ``vt: FAIL SLVT on 32.30% of cells (94 of 291) in lane from ...,
       over 32%`` (93 of 291, 31.96%, passes)

With the cut database, openroad crashes on its way out after the message
(exit code 139). Every other run exits with 1. For example::

    $ env CORNER=SS LANE_NETLIST=build/own-checks/inputs/policy/final.v \
        sta -no_splash -exit -threads 4 scripts/flat_timing.tcl
    ...
    flat: FAIL jre_top did not link: module jre_lane not found for instance u_lane0; module jre_lane
    not found for instance u_lane1; module jre_lane not found for instance u_lane2; module jre_lane
    not found for instance u_lane3

Run times
---------

All runs used four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Memory
   * - Flat timing, one corner (160,762 leaf cells)
     - 85 to 100 s, 70 s of it loading
     - 2.7 GB
   * - Flat timing on the routed top with the edge nets joined, one corner
       (169,029 leaf cells)
     - 109 to 113 s, about 10 s of it joining and 20 s finding the references
     -
   * - Views timing, one corner
     - 13 s
     - 0.6 GB
   * - Clock skew of the lane, of the policy, one corner
     - 16 to 18 s, 25 to 28 s
     - 1.2 GB for the policy
   * - Clock skew of the top, one corner
     - 74 to 78 s
     -
   * - Vt share, one level
     - 1 to 4 s
     -
   * - ``make flat-timing``, ``clock-skew``, ``slvt-share`` in a row
     - 212 s, 366 s, 5 s
     -

What is not measured
--------------------

* The routed top. Every top figure here comes from the database after the
  clock tree with placement parasitics. Run the targets again without the
  stand-in variables once ``build/top/final.{v,spef,odb}`` exist.
* Partitions routed after 22 December, 23:38. They were being rerun during
  these measurements.
* The boundary figures on the stand-in. The edge nets were joined later, on
  the routed top only (Partition-edge nets).
* Flat timing at TT (``CORNER=TT`` runs, but ``make flat-timing`` covers SS
  and FF only), shift mode and the ``apb_pclk`` domain.
* Falling-edge latency. Every register measured is clocked on the rising edge
  of ``clk``.
* Whether sign-off's flat read of the top takes the same mean clock arrival as
  the flat session here.

Routed top
----------

The same scripts ran on the routed top (``build/top/final.{v,spef,odb}``,
built by the flow of commit 3d7fdd0) with the routed partitions, through
``make flat-timing-SS flat-timing-FF clock-skew-top-SS slvt-share-top
FLOW_THREADS=3``. Each flat corner took about two minutes.

.. list-table:: Flat timing against the top's timing on the views, in ps
   :header-rows: 1

   * - Figure
     - Flat
     - Views
   * - Setup WNS at SS
     - -91.3
     - -119.9
   * - Setup TNS at SS (endpoints)
     - -1,738.4 (65)
     - -1,987.3 (75)
   * - Hold WNS at SS
     - -55.4
     - +20.5
   * - Setup WNS at FF
     - +107.9
     - +157.2
   * - Hold WNS at FF (endpoints)
     - -71.1 (1,417)
     - +0.4 (0)

The flat hold misses run from a partition's output registers into the top's
registers next to it, for example from lane 2's ``m_axis_tdata[51]`` into its
east slice at FF::

    234.9   clock network delay at the lane's flop
    324.1   data arrival time at the slice
    377.0   clock network delay at the slice
    -66.8   slack (VIOLATED)

The top's tree clocks its own registers 76 to 162 ps after the port registers
of the partitions beside them (SS, means of each group):

======================  =================  ==========================  ==========
Partition               Port registers     Top registers next to it    Offset
======================  =================  ==========================  ==========
u_lane0                 430.0              542.8                       112.7
u_lane1                 430.0              557.7                       127.7
u_lane2                 451.6              558.1                       106.6
u_lane3                 489.7              565.2                       75.5
u_policy                429.3              591.2                       161.9
======================  =================  ==========================  ==========

The views see none of this, so the top's own run, and sign-off, which times
the top by the same views, pass these paths. The tree builder balanced the
partitions' clock pins by the insertion delay of their views, and added five
delay buffers (161 ps) ahead of the top's register tree. The next pass must
clock the top's registers with the partitions' registers, for example by
hanging each partition's clock pin on the top's register tree at the level
whose arrival plus the partition's mean insertion matches the top's leaves,
and be judged flat. These flat figures still lack the far half of every
boundary net and use the flat mean for the port budgets. Both are corrected
in the next section. The 1,539 drivers that stay unannotated are the outputs
of the clock trees' dummy load cells (``clkload*``) and two unused APB address
ports, which drive no wire.

SLVT share of the routed top: 261 cells (1.0%), 46.5 um2 (1.2%).

Fifth pass
----------

``make flat-timing clock-skew-top-SS clock-skew-top-TT clock-skew-top-FF
slvt-share-top FLOW_THREADS=3`` on the fifth-pass top (flow of commit
0d74f7e), whose views carry derated, slew-indexed input checks
(runs/flow/top-routing.rst). The top's clock-skew target first stopped on an
unset ``FLAT_MODE`` in the reference session that it shares with flat
timing; the session now gets its mode on its own command line.

.. list-table:: Flat timing against the top's timing on the views, in ps
   :header-rows: 1

   * - Figure
     - Flat
     - Views
   * - Setup WNS at SS (endpoints)
     - -21.1 (8)
     - -28.6 (6)
   * - Setup TNS at SS
     - -79.7
     - -120.6
   * - Hold WNS at SS
     - +1.1
     - +22.7
   * - Setup WNS at FF
     - +197.3
     - +197.3
   * - Hold WNS at FF (endpoints)
     - -20.8 (882)
     - +4.5 (0)

Setup on the views now reads within 7.5 ps of flat timing, where the first
routed top read -119.9 ps on the views against -119.8 ps flat with seven
times the endpoints. The worst flat setup path runs from
``u_lane1/sts_depth_error`` into the top's depth-error counter, and the flat
hold misses run into lanes 0 (-20.8 ps), 1 (-14.1 ps) and 2 (-0.3 ps).

The skew script gives the cause. Lanes 0 and 1 are clocked far later than the
views say, since their clock pins see a 409.5 ps slew from a repeater in the
south channel (runs/flow/top-routing.rst, Fifth pass). Latency at SS, late,
means of each group (build/own-checks/clock_skew_top_SS.txt):

======================  =================  ==========================  ==========
Partition               Port registers     Top registers next to it    Offset
======================  =================  ==========================  ==========
u_lane0                 668.9              460.7                       -208.2
u_lane1                 656.7              482.1                       -174.6
u_lane2                 536.0              473.3                       -62.7
u_lane3                 529.6              485.4                       -44.2
u_policy                626.8              506.7                       -120.1
======================  =================  ==========================  ==========

The SLVT share of the routed top is 2.6% of cells (713 of 27,773,
build/own-checks/slvt_share_top_final.txt). Scan shift passes on every chain
of the routed top's netlist (``scripts/scan_shift.sh top --netlist
build/top/final.v``, 54 passed, 0 failed).

Sixth pass
----------

``make -j4 flat-timing clock-skew-top-SS clock-skew-top-TT clock-skew-top-FF
slvt-share-top FLOW_THREADS=3 OWN_CHECKS_DIR=build/own-checks/pass6`` on the
sixth-pass top (flow of commit 6c7c1dc), whose partition clock pins hang on
repeater chains (runs/flow/top-routing.rst, Sixth pass).

.. list-table:: Flat timing against the top's timing on the views, in ps
   :header-rows: 1

   * - Figure
     - Flat
     - Views
   * - SS setup, worst
     - -77.1
     - -82.6
   * - SS setup, total
     - -10,204.5
     - -750.6
   * - SS setup, failing endpoints
     - 193
     - 31
   * - SS hold, worst
     - +9.0
     - +9.0
   * - FF setup, worst
     - +148.8
     - +149.0
   * - FF hold, worst (failing endpoints)
     - -4.6 (1)
     - -4.6 (1)

The flat session's worst setup path ends inside lane 2 (``u_tracker.path[24]``,
-77.1 ps), through ``u_lane2/input8``, which takes 478.1 ps behind the
configuration net that crosses the policy with 1 ns of slew; the flat
failures are the lane-internal endpoints behind those slow inputs, which the
views count once at the pin. The hold misses into lanes 0 to 2 of the fifth
pass (882 endpoints, -20.8 ps) are gone: the only hold miss, flat and on the
views, is the top's scan input of ``g_lane_paths[1].u_stream_path.u_west_slice.read_pointer``.

Clock skew at SS (``clock_skew_top_SS.txt``), mean latency in ps:

.. list-table::
   :header-rows: 1

   * - Partition
     - Its port registers
     - Top registers next to it
     - Offset (top minus partition)
   * - u_lane0
     - 667.6
     - 494.5
     - -173.0
   * - u_lane1
     - 655.2
     - 510.6
     - -144.6
   * - u_lane2
     - 604.6
     - 507.1
     - -97.5
   * - u_lane3
     - 594.2
     - 513.0
     - -81.2
   * - u_policy
     - 639.2
     - 529.6
     - -109.6

At FF the offsets are -112.4, -89.0, -45.7, -31.9 and -68.0 ps. Against the
fifth pass (SS: lanes 0 and 1 208.2 and 174.6 ps, lanes 2 and 3 62.7 and
44.2 ps, the policy 120.1 ps later than the top) lanes 0 and 1 and the policy
moved toward the top's registers and lanes 2 and 3 away from them, by the
routed delay of the chains.

SLVT share of the routed top: 696 cells (2.5%), 91.5 um2 (2.4%).
``make check-floorplan-top``: 7 passed, 0 failed.

Scan shift through the routed top netlist
(``scripts/scan_shift.sh top --netlist build/top/final.v``) first gave 53
passed, 1 failed. Chain 20 (852 flops on clk) traced correctly but
mismatched from the first bit that crossed the whole chain (842 of 1,705
compares)::

    shift: chain 20 first mismatch after 853 shifts, scan_out 0, expected 1
    FAIL shift chain 20: length 852, clock clk, 1705 compares, 842 mismatches

Every flop's SE pin is on the ``scan_en`` tree through buffers alone
(read from the netlist), and a copy of the netlist without the split buffer
on a register-tree net (``slew_split_010476``, 112 of chain 20's flops
behind it) failed the same way. Chain 20 holds the 33 flops behind the
clock gate ``clock_gate_0`` (the APB read data), whose tree reaches them
through 17 cells against 10 or 11 for their neighbours. In a copy of the
netlist whose 33 gated flops take the clock net of the ungated flop before
them on the chain, all 54 chains pass. The simulation's cells were all
zero-delay, so a flop that its tree clocks through more cells took its
neighbour's new value in the same time step. The script now gives each
storage cell's outputs 10 ps of clock-to-output delay (clock gates keep none),
and the routed top passes 54 of 54 chains. A cut ``SI`` pin on chain 20
(``u_core_regs.ack_rdata[12]``) and an ``SE`` pin tied to 0 on the same flop
still fail, with exit 1::

    FAIL trace chain 20: length 175, clock clk, 0 inverters, inverting (\u_core_regs.ack_rdata[12]$_SDFF_PP0_ has an unconnected input on the chain)
    FAIL shift chain 20: length 175, clock clk, 2382 compares, 2382 mismatches
    51 passed, 3 failed

    FAIL trace chain 20: length 852, clock clk, 0 inverters, non-inverting (SE of \u_core_regs.ack_rdata[12]$_SDFF_PP0_ is not on scan_en)
    FAIL shift chain 20: length 852, clock clk, 1705 compares, 1705 mismatches
    52 passed, 2 failed

Seventh pass
------------

The project's own checks on run 7a of the seventh pass (runs/flow/top-routing.rst,
Seventh pass), with the top's files taken from a kept copy of that run
(``TOP_NETLIST``, ``TOP_SPEF``, ``OWN_CHECKS_DIR=build/own-checks/p7a``), the
lane of pass 7 and the policy of pass 6:

.. list-table:: Flat timing and boundary skew, run 7a, in ps
   :header-rows: 1

   * - Figure
     - Seventh pass (7a)
     - Sixth pass
   * - flat SS setup, worst and endpoints
     - -224.3 on 6 (the views: -224.3 on 6)
     - -77.1 on 193 (the views: -82.6 on 31)
   * - flat FF hold, worst
     - +5.1, no violation
     - -4.6 on 1
   * - boundary skew at SS, top minus lanes 0 to 3 and policy
     - -29.6, -30.9, +14.7, -3.5, -30.2
     - -173.0, -144.6, -97.5, -81.2, -109.6
   * - boundary skew at TT
     - -9.4, -13.3, +31.1, +15.1, -14.9
     - not run
   * - boundary skew at FF
     - -1.4, -6.6, +37.2, +22.5, -7.8
     - not run

``scripts/clock_skew.tcl`` now fails when a partition's offset passes 53 ps
(5% of the period, in whole ps); on the sixth pass's files it failed with
``FAIL boundary skew over 53.0 ps at SS: u_lane0 -173.0, u_lane1 -144.6,
u_lane2 -97.5, u_lane3 -81.2, u_policy -109.6``, and on 7a it passes at SS,
TT and FF. The lane's own placement no longer starts its worst path at a
configuration pin, and with the configuration copies beside the lanes the
flat run finds nothing inside the lanes: all six misses end at
``u_core_regs.ack_rdata`` at the top.

``scripts/long_nets.tcl`` lists the 955 top nets of 100 um or more with their
slew at SS (build/own-checks/p7a/long_nets.csv); no partition pin on them is
over 320 ps, the worst being ``u_lane2/scan_in[3]`` at 293.7 ps. On the sixth
pass it failed on 27 configuration pins of lanes 2 and 3 (up to 1,063.1 ps).

SLVT share on the routed databases: lane 0.8% of cells (pass 7), top 1.5%
(run 7a), against at most 32%. ``make check-floorplan-lane
check-floorplan-top``: 7 of 7 each (the partition-chain check fixed as
described in its commit). Scan shift through every chain of the pass-7 lane
netlist: 12 of 12. The four-state reset check: 85 of 85. Scan shift through every chain of the
7a top netlist: 54 of 54.
