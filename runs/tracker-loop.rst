Path-tracker loop
=================

The path tracker closes a one-cycle loop. Each popped event updates ``path``,
``key_path``, ``depth``, ``path_type`` and the stack's top entry (the low 34
bits of ``u_tracker.u_stack.cache``) from their own previous values, through
the event decode, the path-hash mix, the stack-top select and the depth
compares. Every change to that loop since the lane's first synthesis is
given below with the loop's worst setup slack before and after it, followed
by the loop's worst path in the signed-off lane.

Changes to the loop
-------------------

The tracker was written with its Kogge-Stone mix adder in commit 4f29530.
Up to commit 26d9f55, ``git log -p`` over the tracker, the path stack, the
stack SRAM wrapper and the event queue shows one later commit, aeb3f2d, which
adds a comment to the stack. Commit 0c7db75 cut the event queue from 16 to 12
entries in the lane's parameter, which changes the queue's head select
outside the loop. The lane netlists that the flows of 4530e93 (the first
committed flow) and c1c1707 synthesize are byte for byte the same, so no
commit in that span changed the loop. The run records hold no loop figure of
their own. Their tracker paths start at a pin (``cfg_depth_limit[8]`` in the
lane's first sign-off run, a configuration input in the top's flat timing).

Commit 26d9f55 is the one restructuring so far. The tracker loses its copy of
the depth limit, the ``limit`` and ``doc_start`` registers and the two 9-bit
compares against the limit. Push, pop and overflow now take the
``event_beyond`` bit that the classifier sets on each OPEN or CLOSE past the
limit and that arrives with the event at the head of the event queue. The
``depth == 0`` compare stays in the loop.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Stage and corner
     - Slack before (ps)
     - Slack after (ps)
   * - 26d9f55
     - depth-limit compare leaves the tracker, push and pop take the event's
       ``event_beyond`` bit
     - synthesized netlist, SS, ideal clock, no wire parasitics
     - +388.7 (parent 79b66ac)
     - +403.3

The worst loop path runs through the mix adder into ``key_path`` in both
netlists, 17 cells deep, which matches the review's estimate of about 17
levels (Design review, Found during the build). The change leaves the adder
alone, so the adder path's 14.6 ps gain comes from a different ABC mapping
of the smaller lane (20,509 cells before, 20,132 after). The worst paths into
``path`` and the stack top start at ``depth`` in both netlists, and they
gained 60 and 70 ps:

.. list-table::
   :header-rows: 1

   * - Loop registers
     - 79b66ac (ps)
     - 26d9f55 (ps)
   * - ``key_path``
     - +388.7
     - +403.3
   * - stack top
     - +456.3
     - +525.9
   * - ``path``
     - +488.6
     - +548.4
   * - ``path_type``
     - +533.8
     - +570.9
   * - ``depth``
     - +588.9
     - +622.0

The worst loop path of 26d9f55 (synthesized netlist, SS)::

    Startpoint: u_tracker.path[4]$_SDFFE_PP0P_
    Endpoint: u_tracker.key_path[29]$_SDFFE_PP0P_
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                     0.0    0.0    0.0 ^ u_tracker.path[4]$_SDFFE_PP0P_/CLK (DFFHQNx1_ASAP7_75t_L)
         1    0.5   22.1   49.3   49.3 v u_tracker.path[4]$_SDFFE_PP0P_/QN (DFFHQNx1_ASAP7_75t_L)
         6    4.9   26.0   36.0   85.2 v _19351_/Y (BUFx2_ASAP7_75t_L)
         2    1.3   16.3   36.2  121.4 v _19382_/Y (XOR2x2_ASAP7_75t_L)
    ...
         3    2.9   22.6   39.9  454.0 v _19415_/Y (MAJx2_ASAP7_75t_L)
         2    1.9   18.8   37.5  491.5 v _19590_/Y (MAJx2_ASAP7_75t_L)
         1    0.8   14.7   33.3  524.8 v _19594_/Y (MAJx2_ASAP7_75t_L)
         9    4.9   35.5   46.0  570.8 ^ _19595_/Y (XNOR2x2_ASAP7_75t_L)
         1    0.5   13.0   22.5  593.3 ^ _30936_/Y (AO21x1_ASAP7_75t_L)
         1    0.5   11.1   21.7  614.9 ^ _30937_/Y (AND2x2_ASAP7_75t_L)
                    11.1    0.0  614.9 ^ u_tracker.key_path[29]$_SDFFE_PP0P_/D (DFFHQNx1_ASAP7_75t_L)
                                 614.9   data arrival time

                     0.0 1066.0 1066.0   clock clk (rise edge)
                            0.0 1066.0   clock network delay (ideal)
                          -32.0 1034.0   clock uncertainty
                            0.0 1034.0   clock reconvergence pessimism
                                1034.0 ^ u_tracker.key_path[29]$_SDFFE_PP0P_/CLK (DFFHQNx1_ASAP7_75t_L)
                          -15.8 1018.2   library setup time
                                1018.2   data required time
    -------------------------------------------------------------------------
                                1018.2   data required time
                                -614.9   data arrival time
    -------------------------------------------------------------------------
                                 403.3   slack (MET)

Loop in the signed-off lane
---------------------------

The signed-off lane of run record-4 (flow of 6c7c1dc, RTL before 26d9f55) was
timed from its final database and SPEF at SS with propagated clocks and the
lane's functional constraints, read as the finish stage reads them. The
session's worst setup slack over the whole lane is +5.3 ps, the figure that
sign-off recorded for that run. The loop's worst path starts at ``depth`` and
ends in the stack top, +242.3 ps, and the worst slack into ``key_path`` is
+297.1 ps. The layout was placed around the fakeram SRAM abstracts, so these
routed figures are estimates, although no loop path passes through an SRAM::

    Startpoint: u_tracker.depth[4]$_SDFFE_PP0P_
    Endpoint: u_tracker.u_stack.cache[3]$_DFF_P_
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                          267.6  267.6   clock network delay (propagated)
                    23.0    0.0  267.6 ^ u_tracker.depth[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        11    9.4  124.8  114.0  381.6 ^ u_tracker.depth[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
         2    1.2   26.5   58.5  440.1 ^ _23336_/Y (AND4x1_ASAP7_75t_L)
         4    3.3   50.6   52.8  492.9 ^ _23338_/Y (AND4x1_ASAP7_75t_L)
         5    4.9   36.4   42.5  535.4 ^ _23339_/Y (OR2x2_ASAP7_75t_L)
         3    2.6   76.7   25.8  561.2 v _23340_/Y (NOR2x1_ASAP7_75t_L)
         2    4.5   25.6   36.3  597.5 v _23341_/Y (OA21x2_ASAP7_75t_SL)
        71   58.4   17.5   27.4  624.9 v load_slew416/Y (BUFx16f_ASAP7_75t_SL)
         2    1.4   21.0  122.1  747.0 v _23375_/Y (AND2x4_ASAP7_75t_SL)
    ...
        13   11.6   15.8   27.3  903.2 v wire236/Y (BUFx12f_ASAP7_75t_SL)
         1    1.1   19.5   48.4  951.6 v _23490_/Y (OA211x2_ASAP7_75t_L)
         1    0.6   32.5   15.3  966.9 ^ _23491_/Y (AOI21x1_ASAP7_75t_L)
                    32.5    0.0  966.9 ^ u_tracker.u_stack.cache[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 966.9   data arrival time

                         1066.0 1066.0   clock clk (rise edge)
                          203.4 1269.4   clock network delay (propagated)
                          -32.0 1237.4   clock uncertainty
                            0.0 1237.4   clock reconvergence pessimism
                                1237.4 ^ u_tracker.u_stack.cache[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          -28.1 1209.2   library setup time
                                1209.2   data required time
    -------------------------------------------------------------------------
                                1209.2   data required time
                                -966.9   data arrival time
    -------------------------------------------------------------------------
                                 242.3   slack (MET)

The loop's worst slack is 146 ps lower than in the synthesized netlist of the
same RTL, and its worst path moves from the mix adder to the stack top, whose
worst slack drops by 214 ps (+456.3 to +242.3 ps). The stack cache sits
behind its clock gate and is clocked 64.2 ps before the ``depth`` flop, and
the scan flop drives 11 loads with a 125 ps slew. The net behind the repair
buffer ``load_slew416`` has 71 loads and reaches ``_23375_`` 68.4 ps late
with a 206 ps slew, as a second report of the path with its input pins
shows.

How the figures were made
-------------------------

Each commit was checked out into a scratch worktree
(``git worktree add --detach``) with a build folder of its own and
synthesized as the flow does (``tclsh flow/lib/stage.tcl lane synth``). The
synthesized netlist was then timed with ``sta -threads 2`` by one script for
every commit. The script reads the SS Liberty files of all three Vt flavours
and both SRAMs, links ``jre_lane``, and reads the lane SDC in ``func`` mode.
It then collects the loop registers by instance name, fails unless it finds
exactly 32 ``path``, 32 ``key_path``, 9 ``depth``, 2 ``path_type`` and 34
stack-top registers, and reports the worst setup path between them::

    report_checks -from $loop -to $loop -path_delay max -fields {slew cap fanout} -digits 1

The routed figures come from the same register selection in
``openroad -threads 2``, after ``read_db``, ``read_libs SS``, ``read_spef``,
``read_constraints func`` and ``set_propagated_clock``.

Both scripts were seen to fail. A netlist in which
``u_tracker.path_type[1]`` was renamed stopped the synthesis-stage script with
``loop: path_type has 1 registers, not 2`` and exit status 1, and a missing
database stopped the routed session with ``[ERROR ORD-0007]`` and exit status
1. The scripts are not kept in the repository.

Not measured
------------

* Commit 26d9f55 after placement, routing or sign-off. The lane has not been
  rebuilt on it, so the only routed loop figure is that of the RTL before it.
* The loop at 4f29530 and aeb3f2d on their own. The flow arrived with 4530e93,
  and aeb3f2d changes a comment only.
* Hold, and setup at TT and FF. Only setup at SS was timed.
* Wire parasitics and clock skew at synthesis. The synthesized figures use an
  ideal clock and no wire load, so they are optimistic and can be compared
  only with each other, not with the routed figure.
