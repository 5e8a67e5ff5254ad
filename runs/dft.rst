Scan shift and reset X checks
=============================

Two project checks cover what the sign-off tool does not: a scan shift
simulation of each placed level, and a four-state reset simulation of the RTL.
Both print their progress, end with a line ``N passed, M failed`` and exit
non-zero on any failure. Their work files go to ``build/dft/``.

Scan shift
----------

``scripts/scan_shift.sh LEVEL`` writes the netlist of ``build/LEVEL/place.odb``
with OpenROAD, traces every chain from ``scan_out`` back to ``scan_in``
through buffers, inverters and ``SI``/``QN`` pairs, and takes the length and the
inversion parity from that trace. It then shifts a pseudo-random pattern
through all chains at once in Icarus, with ``scan_en`` = 1 (and ``test_mode`` = 1
at the top) and both clocks at 10 ns, for three times the longest chain, so
every ``scan_out`` is compared for at least 2L cycles after its first L
shifts. Any X on a ``scan_out`` counts as a mismatch. The tracer also fails a
chain whose flops are not on ``scan_en``, whose clock is not the one of the
interface chain map, or that meets a net with two drivers, and it fails the
level when a register is left off the chains.

The cells are the platform's models with their timing sections removed, so
the clock trees are zero-delay; each storage cell's outputs switch 10 ps
after its clock, and clock gates switch at once, so that every flop takes
its neighbour's value from before the edge however many cells its tree
clocks it through. Without that delay the routed top's chain 20 failed
behind its clock gate (runs/flow/own-checks.rst, Sixth pass).

========  =====================================  =========  ===================  ========
Level     Chains and lengths                     Clock      Result               Run time
========  =====================================  =========  ===================  ========
lane      0 to 3: 913, 913, 913, 910             ``clk``    10 passed, 2 failed  20 s
policy    0 to 3: 2408, 2408, 2408, 2407         ``clk``    12 passed, 0 failed  273 s
top       20 to 23: 847, 847, 847, 845           ``clk``    54 passed, 0 failed  20 s
top       24: 244                                apb_pclk
top       19:0 through the partition pins        ``clk``
========  =====================================  =========  ===================  ========

At the top the partitions are hard macros, so each is replaced by a stand-in
with one scan stage a chain, clocked by its ``clk`` pin and enabled by its
``scan_en`` pin. Chains 19:0 then prove the feed-through wiring from
``scan_in`` to the partition pins named in the chain map and back to
``scan_out``. The partitions' own chains are covered by the lane and policy
runs. Every register is on a chain at every level (3,649 in the lane, 9,631 in
the policy, 3,630 of the top's own).

Lane chain 0
~~~~~~~~~~~~

::

   FAIL trace chain 0: length 913, clock clk, 0 inverters, inverting (net scan_out[0]
        has 2 drivers: TIELOx1_ASAP7_75t_L _35980_ pin L, assign \scan_out[0]221)
   shift: chain 0 first mismatch after 915 shifts, scan_out x, expected 1
   FAIL shift chain 0: length 913, clock clk, 1827 compares, 922 mismatches

The lane RTL ties ``scan_out`` to zero until the chains are stitched. Synthesis
drives ``scan_out[0]`` and the ``D`` input of
``u_classifier.beat_rank[11]`` from one ``TIELOx1`` net named
``scan_out[0]``. The stitch in the placement stage (``stitch_chains``) moves
the port onto the chain but leaves that tie net with the port's name. The
database is correct, but ``write_verilog`` writes the tie net as the port bit,
so the Verilog netlist has the port shorted to the tie cell and every tool that
reads it sees that short. The policy and the top have no net with two
drivers.

The fix belongs in the stitch: rename the net that a ``scan_out`` port leaves
(or give its remaining loads their own tie) before the port is reconnected.
With the tie net renamed in a copy of the netlist, the lane passes::

   $ sed -e 's/(\.L(scan_out\[0\]))/(.L(\\scan_out_tie_0 ))/' \
         -e 's/    \.D(scan_out\[0\]),/    .D(\\scan_out_tie_0 ),/' \
         build/dft/lane/netlist.v > build/dft/bad/lane_tie_renamed.v
   $ scripts/scan_shift.sh lane --netlist build/dft/bad/lane_tie_renamed.v

=======================================  ====================  ====================
Lane netlist                             Chain 0               Result
=======================================  ====================  ====================
as written from ``place.odb``            X after 915 shifts    10 passed, 2 failed
tie net renamed                          1827 compares, pass   12 passed, 0 failed
=======================================  ====================  ====================

Failing on a cut chain
~~~~~~~~~~~~~~~~~~~~~~

In a copy of the renamed netlist the ``SI`` pin of
``u_blanker.b1_prefix[55]``, the 401st flop of chain 1, was left unconnected::

   $ sed '78667s/\.SI(_03265_));/.SI());/' build/dft/bad/lane_tie_renamed.v > build/dft/bad/lane_cut.v
   $ scripts/scan_shift.sh lane --netlist build/dft/bad/lane_cut.v
   FAIL trace chain 1: length 513, clock clk, 0 inverters, inverting
        (\u_blanker.b1_prefix[55]$_DFF_P_ has an unconnected input on the chain)
   FAIL coverage: 3249 of 3649 registers on chains, first off chain \sts_key$_SDFF_PN0_
   shift: chain 1 first mismatch after 513 shifts, scan_out x, expected 1
   FAIL shift chain 1: length 513, clock clk, 2227 compares, 2227 mismatches
   9 passed, 3 failed

The script exits with 1. A missing netlist, a missing database, a missing or
narrow scan port and a failing tool also end in ``FAIL`` and exit 1.

Reset X check
-------------

``scripts/reset_xcheck.sh`` compiles the RTL of ``jre_top`` with the SRAM
models and ``tests/xcheck/reset_xcheck_tb.sv`` in Icarus (``-g2012``), where
every flop starts at X. The bench holds ``rst_n`` low for 24 ``clk`` cycles
(1.066 ns) and ``apb_presetn`` low for 4 ``apb_pclk`` cycles (10 ns) with every
input at 0, releases them, and then requires these outputs to stay known for
50 cycles of their own clock:

* ``sN_axis_tready``, ``mN_axis_tvalid``, ``mN_axis_tlast``, ``apb_pready``,
  ``apb_pslverr`` and ``irq`` at the ports
* ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``lkq_valid``,
  ``lkr_ready`` and every ``sts_*`` output of each lane, by hierarchical name
* ``lkqN_ready``, ``lkrN_valid``, ``rule_req_ready`` and ``rule_rsp_valid``
  of the policy, by hierarchical name

All 85 probe bits pass (``85 passed, 0 failed``, under a second).

To show that it fails, a copy of ``jre_lookup_port.sv`` without
``lkq_valid <= 1'b0;`` in its reset branch was swapped in::

   $ sed '74{/lkq_valid <= 1.b0;/d}' rtl/lane/jre_lookup_port.sv > build/dft/bad/jre_lookup_port.sv
   $ scripts/reset_xcheck.sh --swap build/dft/bad/jre_lookup_port.sv
   FAIL u_lane0.sts_idle unknown in clk cycle 3 after release
   FAIL u_lane0.lkq_valid unknown in clk cycle 1 after release
   ...
   FAIL u_lane3.lkq_valid unknown in clk cycle 1 after release
   77 passed, 8 failed

Limits
------

* The shift simulation keeps only the cells that can reach an ``SI``, ``CLK``
  or ``SE`` pin, a clock gate or a ``scan_out`` port (4,497 of 20,878 cells in
  the lane, 10,979 of 38,519 in the policy, 5,323 of 27,103 at the top).
  ``--full`` keeps every cell. The lane with the renamed tie net and the top
  also pass with ``--full``.
* The sequential cell models are copied at run time into the work folder
  without their timing sections, and each ``delayed_`` net is tied to its pin.
  Icarus spent about two thirds of a run in those checks, which do nothing
  without SDF.
* The shift runs at zero delay on a placed netlist without a clock tree, so it
  proves connectivity, order and enables, not shift timing. Capture
  (``scan_en`` = 0) is not simulated.
* Verilator was tried on the lane and every chain failed from its third
  compare on. That points to a zero-delay race between flops on ``clk`` and
  flops behind clock gates, so Icarus is used instead.
* The policy run takes about 4.5 minutes, over the 3-minute aim, because of
  9,631 flops shifted for 7,224 cycles.
* The reset check is X-optimistic where an unknown value only reaches an
  ``if`` condition. Data outputs (``tdata``, ``tkeep``, ``apb_prdata``) and the
  SRAM outputs are not checked.
