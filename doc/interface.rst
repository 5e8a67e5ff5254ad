Zeravshan-JRE interface
=======================

This is what you see at the ports and registers of the engine and of each
partition. The function behind them, byte by byte and cycle by cycle, is in the
specification (doc/spec.rst); this document gives the signals, the register map
and the outcome wherever two requests can meet on one address or resource.

Top ports
---------

===============================  =====  =========  =========================================
Port                             Dir    Clock      Description
===============================  =====  =========  =========================================
``clk``                          in                core clock, 937.5 MHz
``rst_n``                        in     async      core reset, active low, at least 24 cycles
``sN_axis_tdata[63:0]``          in     ``clk``    input stream of lane N (N = 0 to 3)
``sN_axis_tkeep[7:0]``           in     ``clk``    byte enables, continuous aligned
``sN_axis_tlast``                in     ``clk``    last beat of a document
``sN_axis_tvalid``               in     ``clk``
``sN_axis_tready``               out    ``clk``    low in reset and when the input slices are full
``mN_axis_tdata[63:0]``          out    ``clk``    output stream of lane N
``mN_axis_tkeep[7:0]``           out    ``clk``
``mN_axis_tlast``                out    ``clk``
``mN_axis_tvalid``               out    ``clk``
``mN_axis_tready``               in     ``clk``
``apb_pclk``                     in                APB clock, 100 MHz, asynchronous to ``clk``
``apb_presetn``                  in     async      APB reset, active low, at least 4 cycles
``apb_psel``                     in     pclk       APB3
``apb_penable``                  in     pclk
``apb_pwrite``                   in     pclk
``apb_paddr[11:0]``              in     pclk       byte address; bits 1:0 are ignored
``apb_pwdata[31:0]``             in     pclk
``apb_prdata[31:0]``             out    pclk       0 outside a completing read
``apb_pready``                   out    pclk
``apb_pslverr``                  out    pclk
``irq``                          out    pclk       level, registered on ``apb_pclk``
``scan_en``                      in                scan shift enable
``test_mode``                    in                bypasses the core reset synchronizer
``scan_in[24:0]``                in                chain inputs
``scan_out[24:0]``               out               chain outputs
===============================  =====  =========  =========================================

Scan chains: bits 3:0 are lane 0's, 7:4 lane 1's, 11:8 lane 2's, 15:12 lane
3's, 19:16 the policy's, 23:20 the top's own chains on ``clk`` and 24 the top's
own chain on ``apb_pclk``. No chain mixes clocks.

Lane ports
----------

The lane (``jre_lane``) takes the synchronized core reset on ``rst_n``.

===========================  =====  ======================================================
Port                         Dir    Description
===========================  =====  ======================================================
``clk``, ``rst_n``           in     clock, synchronous reset (active low)
``scan_en``                  in     scan shift enable
``scan_in[3:0]``             in     chain inputs
``scan_out[3:0]``            out    chain outputs
``s_axis_*``                 in     input stream, as at the top; ``s_axis_tready`` out
``m_axis_*``                 out    output stream, as at the top; ``m_axis_tready`` in
``lkq_valid``                out    a lookup request this cycle
``lkq_path[31:0]``           out    path hash
``lkq_tag[4:0]``             out    tag, the key's number in the lane modulo 32
``lkq_ready``                in     credit return: each cycle high returns one credit
``lkr_valid``                in     a lookup result this cycle
``lkr_tag[4:0]``             in     tag of the request
``lkr_hit``                  in     a rule matched
``lkr_action[6:0]``          in     the rule's action; bit 0 redacts
``lkr_ready``                out    1 except in reset; the result table always has room
``cfg_enable``               in     the lane accepts beats
``cfg_fill[7:0]``            in     fill byte
``cfg_depth_limit[8:0]``     in     nesting limit, 1 to 256
``sts_*``                    out    status counts, see the specification
===========================  =====  ======================================================

A lane sends at most one request a cycle and never more than the credits it
holds (8 after reset). It accepts a result in every cycle.

Policy ports
------------

==================================  =====  ===============================================
Port                                Dir    Description
==================================  =====  ===============================================
``clk``, ``rst_n``                  in     clock, synchronous reset (active low)
``scan_en``, ``scan_in[3:0]``       in
``scan_out[3:0]``                   out
``lkqN_valid``                      in     request of lane N (N = 0 to 3)
``lkqN_path[31:0]``, ``lkqN_tag``   in
``lkqN_ready``                      out    credit return, one cycle a request moved on
``lkrN_valid``                      out    result for lane N
``lkrN_tag[4:0]``, ``lkrN_hit``,    out
``lkrN_action[6:0]``
``lkrN_ready``                      in     the result is taken; it is held while low
``rule_req_valid``                  in     rule access
``rule_req_ready``                  out    low while an access is pending or the table
                                           is being cleared
``rule_req_write``                  in     1 writes the row, 0 reads it
``rule_req_bank[2:0]``              in
``rule_req_row[7:0]``               in
``rule_req_data[127:0]``            in     row to write
``rule_rsp_valid``                  out    access done
``rule_rsp_ready``                  in
``rule_rsp_data[127:0]``            out    row read, zeros after a write
==================================  =====  ===============================================

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Registers below 0x100 are in the
APB domain and answer with no wait state. Registers at 0x100 and above are in
the core domain; every access to them passes the handshake of the
specification and takes several ``apb_pclk`` cycles. Unmapped addresses read 0
and ignore writes without an error. Unmapped addresses at 0x100 and above are
core addresses: they take the handshake and, during a core reset, complete with
``PSLVERR``. Writes to read-only registers are ignored without an error. A read
of ``RULE_CMD`` returns 0 and starts no command. Bits outside a register's
fields read 0 and ignore writes.

APB domain
~~~~~~~~~~

=======  ===============  ======  ===========  ==============================================
Offset   Name             Access  Reset        Fields
=======  ===============  ======  ===========  ==============================================
0x000    ``ID``           RO      0x4A524531   engine identifier
0x004    ``CORE_STATUS``  RO      0            [0] core in reset (synchronized flag)
0x008    ``IRQ_STATUS``   RO      0            [3:0] depth error, [7:4] protocol error,
                                               [11:8] malformed, one bit a lane
                                               (synchronized sticky bits)
0x00C    ``IRQ_ENABLE``   RW      0            [11:0] enables ``IRQ_STATUS`` bits onto
                                               ``irq``
0x010    ``RULE_DATA0``   RW      0            row bits 31:0 for the next rule write
0x014    ``RULE_DATA1``   RW      0            row bits 63:32
0x018    ``RULE_DATA2``   RW      0            row bits 95:64
0x01C    ``RULE_DATA3``   RW      0            row bits 127:96
=======  ===============  ======  ===========  ==============================================

Core domain
~~~~~~~~~~~

=================  ==================  ======  ===========  ======================================
Offset             Name                Access  Reset        Fields
=================  ==================  ======  ===========  ======================================
0x100 + 4N         ``LANE_CFG``\ N     RW      0x0040_2A00  [0] enable, [15:8] fill byte,
                                                            [24:16] depth limit (1 to 256)
0x110              ``LANE_STATUS``     RO      0x0000_000F  [3:0] lane idle, one bit a lane
0x114              ``ERR_STATUS``      RW1C    0            sticky error bits, as ``IRQ_STATUS``
0x120              ``RULE_CMD``        WO      0            [0] 1 writes, 0 reads; [10:8] bank;
                                                            [23:16] row
0x130 + 4W         ``RULE_RDATA``\ W   RO      0            row read by the last read command,
                                                            word W (bits 32W+31 to 32W)
0x200 + 0x40N +    counter C of        RO      0            low word; the read stores bits 47:32
8C                 lane N                                   of the counter in ``CNT_HIGH``
0x204 + 0x40N +    ``CNT_HIGH``        RO      0            bits 47:32 of the last counter whose
8C                                                          low word was read
=================  ==================  ======  ===========  ======================================

The counters C are 0 documents, 1 beats, 2 keys, 3 redacting results
(``sts_match``, also where no value is blanked) and 4 depth errors.

A write to ``LANE_CFG``\ N completes with ``PSLVERR`` and has no effect when it
changes the fill byte or the depth limit while lane N is enabled or not idle,
or when the depth limit is 0 or above 256. To change them, clear ``enable``,
wait until ``LANE_STATUS`` shows the lane idle, then write the new values; the
same write may set ``enable`` again. A lane can be idle in the middle of a
document. A new depth limit then applies from the next document, since every
unit of the lane keeps the copy it took at the document's first beat.

A write to ``RULE_CMD`` completes when the policy has answered. A write command
writes ``RULE_DATA0`` to ``RULE_DATA3`` into the row; a read command loads the
row into ``RULE_RDATA0`` to ``RULE_RDATA3``. After a core reset the command
waits until the table has been cleared (256 cycles).

Where requests meet
-------------------

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
rule write and lookup on the same bank     The rule access takes the bank first. A probe
and row                                    whose bank read is issued in or before the
                                           write's cycle sees the old row; a later one
                                           sees the new row.
several lanes on one bank                  Round robin from the bank's pointer; every
                                           lane whose head probe names the winner's row
                                           is served by the same read. Others wait.
APB access to a core register during a     Completes with ``PSLVERR``, no effect,
core reset, or pending when it starts      unless the APB side saw its acknowledge
                                           first, when it completes normally.
APB reset during a core access             The core finishes the access, with the words
                                           it took when it acted, and the APB side never
                                           takes its acknowledge. An access made after the
                                           reset, even in its first cycle, waits with
                                           ``apb_pready`` low until the core's acknowledge
                                           and busy flag are both low, then runs normally.
counter read and increment in one cycle    The read returns the value before that cycle's
                                           increment.
``ERR_STATUS`` clear and a new error in    The bit stays set.
one cycle
``LANE_CFG`` change against traffic        Rejected with ``PSLVERR`` unless the lane is
                                           disabled and idle; ``enable`` alone may change
                                           at any time and takes effect on the lane's own
                                           ``s_axis_tready`` in the next cycle; the top's
                                           slices in front of a disabled lane still take
                                           up to two beats (four for lanes 2 and 3).
two APB accesses                           APB allows one at a time; the next starts after
                                           the previous one completed and the core's
                                           acknowledge and busy flag are low.
=========================================  =================================================
