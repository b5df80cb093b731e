.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, bursts, registers and ordering rules
.. ----------------------------------------------------------------------------

==================================
Monetite-SCH interface description
==================================

Monetite-SCH takes reserve and release requests from the 16 ingress modules (IM),
keeps the path schedule of the 128-slot frame, and sends each slot's connection
map to the 16 middle-stage crossbars (CM) and each slot's grants to the ingress
modules. This document gives everything that is seen at the ports and registers.
The internal organization is in the specification.

Numbers are decimal unless written with ``0x``. A cycle is one period of
``core_clk``. An edge is a rising edge of ``core_clk``.

1 Ports
=======

1.1 Clocks, resets and test pins
--------------------------------

The following table lists the clock, reset and test pins, all on the west edge.

==================  =====  ===============================================================
Port                Dir    Description
==================  =====  ===============================================================
``core_clk``        in     core clock, 1.12 ns
``ctl_clk``         in     control clock, 2.24 ns, divided from ``core_clk`` outside the
                           block, rising edges on every other ``core_clk`` rising edge
``scan_clk``        in     scan shift clock, 10 ns, asynchronous to both
``core_rst_n``      in     core reset, active low, asynchronous to ``core_clk``
``ctl_rst_n``       in     control reset, active low, asynchronous to ``ctl_clk``
``test_mode``       in     1 selects ``scan_clk`` for every register and bypasses the
                           reset synchronizers
``scan_en``         in     1 shifts the scan chains, and enables every clock gate
``scan_in[15:0]``   in     scan chain inputs
``scan_out[15:0]``  out    scan chain outputs
``mbist_mode``      in     1 stops scheduling and hands the memories to the BIST
                           controller
``mbist_start``     in     starts the memory BIST when it and ``mbist_mode`` are both 1
                           (section 4.3)
``mbist_done``      out    0 from the rise of ``mbist_mode`` until a BIST started since
                           then has ended, and 1 from then until ``mbist_mode`` falls
                           or a further start restarts the BIST
``mbist_fail``      out    1 when any macro failed that BIST, valid while ``mbist_done``
                           is 1, otherwise 0
==================  =====  ===============================================================

``mbist_mode`` and ``mbist_start`` are synchronized in the block by two
``core_clk`` flip-flops each and may change at any time. A level is seen only if
it is held for at least two cycles, and a shorter pulse may be missed. A pulse
of ``mbist_mode`` that is seen enters the BIST mode as a longer one does.
``test_mode`` and ``scan_en`` are static in functional operation and must be 0.

1.2 Fabric buses
----------------

The three fabric buses are on the north edge and are timed to ``core_clk``. The
following table lists them.

========================  =====  ==============================================
Port                      Dir    Description
========================  =====  ==============================================
``req_data[63:0]``        in     four request words, lane n at bits 16n+15:16n
``req_valid[3:0]``        in     one valid bit for each lane
``req_ready``             out    the block takes a beat at an edge where
                                 ``req_ready`` and any ``req_valid`` bit are 1
``grant_data[127:0]``     out    grant lanes, lane i (IM i) at bits 8i+7:8i
``grant_valid[31:0]``     out    two valid bits for each grant lane
``grant_start``           out    1 on the first beat of a grant burst
``grant_slot[6:0]``       out    the slot of the grant burst, on every beat
``map_data[127:0]``       out    map lanes, lane m (CM m) at bits 8m+7:8m
``map_valid[31:0]``       out    two valid bits for each map lane
``map_start``             out    1 on the first beat of a map burst
``map_slot[6:0]``         out    the slot of the map burst, on every beat
========================  =====  ==============================================

1.3 AXI4-Lite slave
-------------------

The register port is an AXI4-Lite slave on the west edge, clocked by ``ctl_clk``
and reset by ``ctl_rst_n``. It has a 12-bit byte address and 32-bit data. The
channels carry the usual signals with the prefix ``axi_``: ``awaddr``,
``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``,
``bresp``, ``bvalid``, ``bready``, ``araddr``, ``arvalid``, ``arready``,
``rdata``, ``rresp``, ``rvalid`` and ``rready``. The protection signals are not
used and have no ports.

The write address and write data channels are independent, and each handshake
completes at a ``ctl_clk`` edge where its valid and ready are both 1. While the
slave is idle, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are 1. An
address or data handshake that comes alone is held, and its ready stays 0
until the other one completes. The write is taken at the edge where the second
of the two handshakes completes, or where both complete together. A read is
taken where ``axi_arvalid`` and ``axi_arready`` are 1. The readies are driven
from registers, never from the valids of the same cycle.

Once it has taken a transfer, the slave holds all three readies at 0 until
the response has been accepted. A read and a write taken at the same edge are
both carried out. The read then returns the register's value from before the
write, and the two responses are offered together. A read taken while the
other half of a write is awaited is answered first, and the write is taken
afterwards.

Bytes whose ``axi_wstrb`` bit is 0 are not written. Addresses that no register
decodes, among them every address whose bits 1:0 are not 0, return ``SLVERR``
(2) and read data 0. Other accesses return ``OKAY`` (0). A write to a read-only
register has no effect and returns ``OKAY``.

2 Requests
==========

2.1 Request word
----------------

Each lane of a request beat carries one 16-bit request word, laid out as the
following table shows.

=======  ===========  ==================================================
Bits     Field        Meaning
=======  ===========  ==================================================
15       ``op``       0 reserves one path, 1 releases one path
14:11    ``ingress``  ingress module i, 0 to 15
10:7     ``egress``   egress module j, 0 to 15
6:0      ``slot``     slot s of the frame, 0 to 127
=======  ===========  ==================================================

A reserve asks for one more path for the pair (i, j) in slot s. A path uses one
CM m, and holds the link from IM i to CM m and the link from CM m to OM j in
that slot in every frame, until it is released. A pair can hold several paths in
one slot, through different CMs.

2.2 Beat rules
--------------

A beat transfers at an edge where ``req_ready`` is 1 and at least one bit of
``req_valid`` is 1. Only the lanes whose valid bit is 1 carry a request, and the
valid bits of one beat need not be contiguous. Within a beat, lane 0 is taken
as earlier than lane 1, and so on. ``req_ready`` does not depend on
``req_valid`` in the same cycle.

The requests of one ingress module are carried out in the order in which they
were taken, where the ingress module is the request's ``ingress`` field, not
the lane. Requests of different ingress modules have no order between them
unless they use one resource, as section 6 describes.

``req_ready`` is 0 while the core is in reset, during the initialization sweep
that follows a core reset, and while ``mbist_mode`` is 1 or the sweep after the
BIST runs. It is also 0 while the intake is full.

3 Map and grant bursts
======================

3.1 Map burst
-------------

Every slot period, the block sends one map burst of 8 beats on 8 consecutive
cycles. ``map_start`` is 1 on beat 0 only, and ``map_slot`` holds the burst's
slot s on all 8 beats. Bursts follow each other without a gap, so ``map_start``
is 1 on every eighth cycle and ``map_slot`` goes up by one from burst to burst,
wrapping at 128.

In beat k of the burst for slot s, lane m describes the outputs 2k and 2k+1 of
CM m, which lead to OM 2k and OM 2k+1. The following table gives the lane's bits.

=========================  =====================================================
Bits of lane m             Meaning
=========================  =====================================================
``map_data[8m+3:8m]``      source IM of CM m's output 2k
``map_data[8m+7:8m+4]``    source IM of CM m's output 2k+1
``map_valid[2m]``          output 2k carries a path in slot s
``map_valid[2m+1]``        output 2k+1 carries a path in slot s
=========================  =====================================================

The data bits of an entry whose valid bit is 0 are 0.

3.2 Grant burst
---------------

Every slot period, the block sends one grant burst of 8 beats, with
``grant_start`` and ``grant_slot`` as for the map. The grant burst for slot s
starts exactly 8 cycles after the map burst for slot s.

In beat k of the burst for slot s, lane i tells IM i where its links to CM 2k
and CM 2k+1 lead. The following table gives the lane's bits.

===========================  ===================================================
Bits of lane i               Meaning
===========================  ===================================================
``grant_data[8i+3:8i]``      OM that IM i reaches through CM 2k
``grant_data[8i+7:8i+4]``    OM that IM i reaches through CM 2k+1
``grant_valid[2i]``          IM i has a path through CM 2k in slot s
``grant_valid[2i+1]``        IM i has a path through CM 2k+1 in slot s
===========================  ===================================================

The grant burst of slot s is the inverse of its map burst: IM i has a grant for
OM j through CM m exactly where the map gives IM i as the source of CM m's
output j. The data bits of a field whose valid bit is 0 are 0.

3.3 Slot timing
---------------

Slot s takes effect at the middle-stage crossbars and at the ingress modules
exactly 16 cycles after the cycle in which ``map_start`` is 1 for slot s, and
lasts 8 cycles. The last grant beat of slot s is sent 15 cycles after that
``map_start``, so both receivers hold the whole of slot s before it starts. A
CM must keep the map of slot s until slot s has ended, and apply the next one
when slot s+1 starts.

The first map burst after the initialization sweep is for slot 2, and the first
grant burst is for slot 2. Slots 0 and 1 of the first frame carry no map.

3.4 What a burst shows
----------------------

Each map burst shows the schedule that the block holds for its slot, read in
beat order while operations continue. A path placed or released by an
operation appears in the bursts of later frames from the first burst whose read
of that map word follows the operation's write. A burst never shows two paths on
one link: where operations between the reads of one burst would let a later
beat show a path on an IM-to-CM link that an earlier beat of the same burst
already showed, the later entry is sent as invalid in that burst, in both the
map and the grant burst. The path then appears in the next frame.

A CM set in the disabled-CM mask gets no valid entry in any map burst whose
reads start after the mask is written, and no IM gets a grant through it. Its
paths remain in the schedule until they are released, so the controller can
release and place them again.

4 Registers
===========

4.1 Register map
----------------

All registers are 32 bits wide and lie in the core domain, reset by
``core_rst_n``. The following table gives the map. Bits not named read as 0.

=======  ====================  ======  ==========  ==================================================
Offset   Name                  Access  Reset       Content
=======  ====================  ======  ==========  ==================================================
0x000    ``ID``                RO      0x4D530001  block identity and revision
0x004    ``CONTROL``           WO      0           bit 0 clears the event counters, bit 1 clears
                                                   ``LATENCY`` (reads as 0)
0x008    ``STATUS``            RO      0           bit 0 initialization done, bit 1 BIST done,
                                                   bit 2 BIST failed, bits 11:8 retry queue entries
0x00C    ``CM_DISABLE``        RW      0           bits 15:0, 1 disables CM m
0x010    ``RETRY_LIMIT``       RW      3           bits 3:0, retries before a reserve is refused
0x014    ``LATENCY``           RO      0           bits 7:0 latency of the request that completed
                                                   last, bits 15:8 the largest since cleared
0x018    ``DEMAND_ADDR``       RW      0           bits 7:0 pair 16i+j; a write starts a read of
                                                   that demand word
0x01C    ``DEMAND_COUNT``      RO      0           bits 11:0 needed, bits 23:12 allocated
0x020    ``DEMAND_STATUS``     RO      0           bits 3:0 retries, bits 7:4 moves, bits 9:8
                                                   parity, bit 31 read complete
0x024    ``BIST_RESULT``       RO      0           bit n is 1 when macro n failed (section 4.3)
0x028    ``FRAME``             RO      0           bits 15:0 frame count since the sweep ended
0x040    ``PLACED``            RO      0           reserves that placed a path
0x044    ``RELEASED``          RO      0           releases that freed a path
0x048    ``MOVED``             RO      0           reserves placed by moving another path
0x04C    ``RETRIED``           RO      0           reserves that entered the retry queue
0x050    ``REFUSED``           RO      0           reserves refused
0x054    ``RELEASE_ERRORS``    RO      0           releases that matched no path and no waiting
                                                   reserve
0x058    ``CANCELLED``         RO      0           waiting reserves cancelled by a release
0x05C    ``PARITY_ERRORS``     RO      0           demand words read with a parity error
0x060    ``COMPLETED``         RO      0           releases that freed a path plus reserves that
                                                   placed one
=======  ====================  ======  ==========  ==================================================

The event counters at 0x040 to 0x060 are 32 bits wide and wrap. ``RETRIED``
counts each entry into the retry queue, so a reserve that is retried twice
counts twice.

``LATENCY`` counts, for a request taken from the port, the edges from the edge
that took its beat to the edge at which its occupancy writes are made (or would
be made, for an operation that writes nothing). Both fields saturate, so a wait
of 256 edges or more reads as 255. Retried reserves do not update it. Requests
of different IMs can complete out of port order, so bits 7:0 show the request
that reached its write edge last.

A ``DEMAND_ADDR`` write clears bit 31 of ``DEMAND_STATUS`` and starts a read of
the pair's demand word. The read is issued at the first odd edge at least two
edges after the write acts, ahead of every queue, so its word includes every
operation issued before it. Bit 31 is set 5 edges after the issue, once
``DEMAND_COUNT`` and ``DEMAND_STATUS`` hold the word. A read still in flight
when a new address is written is dropped, so bit 31 is set only with the word
of the last address written. A read that the BIST mode interrupts is issued
again after the initialization sweep.

An AXI read returns the registers as they stand after the ``ctl_clk`` edge that
takes it. A write taken at that edge acts at the next core edge, so the read
does not see it. The event counters and ``LATENCY`` show an operation one edge
after its write edge, ``STATUS`` bits 11:8 at its write edge, and ``FRAME`` at
the edge at which the frame count advances. An operation uses ``CM_DISABLE``
and ``RETRY_LIMIT`` as they stand in its select cycle, three edges after its
issue.

4.2 Demand word
---------------

The demand table holds one word for each pair (i, j). The following table gives
the fields, which ``DEMAND_COUNT`` and ``DEMAND_STATUS`` show.

===========  =====  ========================================================
Field        Bits   Rule
===========  =====  ========================================================
needed       12     paths asked for and neither released nor refused: +1 for
                    each reserve that places a path or enters the retry
                    queue on its first try, -1 for each release that frees a
                    path or cancels a waiting reserve, -1 for each retried
                    reserve that is refused
allocated    12     paths placed: +1 for each reserve that places a path,
                    -1 for each release that frees one
retries      4      retry queue entries of the pair, saturating at 15
moves        4      reserves of the pair placed by a move, saturating at 15
parity       2      even parity, bit 0 over word bits 15:0 (needed and
                    allocated bits 3:0), bit 1 over word bits 31:16
                    (allocated bits 11:4, retries and moves)
===========  =====  ========================================================

A reserve refused on its first try changes no field. The fields are written at
the operation's own write edge, with its final outcome.

4.3 Memory BIST
---------------

The BIST runs March C- on all 13 macros at once, and on both ports of each
two-port bank. It starts at the first edge at which the synchronized
``mbist_mode`` and ``mbist_start`` are both 1, whichever of the two rose last,
so a start that is already high, or rises in the same cycle, when the mode rises
starts it too. A further rise of ``mbist_start`` in the mode restarts it, and
``mbist_done`` and ``mbist_fail`` are 0 until the restarted BIST ends.
``mbist_start`` must be held at 1 for at least two cycles, after at least two
cycles at 0, to be seen. ``mbist_done`` rises when the BIST ends, and
``mbist_fail`` is then the OR of the macros' results. Both pins are 0 from the
rise of ``mbist_mode`` until a BIST started in this session has ended, so they
never show the result of an earlier session. The following table gives the
macro numbers used in ``BIST_RESULT``.

=======  =================================
Bit      Macro
=======  =================================
0        demand table
1 to 4   ingress occupancy banks 0 to 3
5 to 8   egress occupancy banks 0 to 3
9 to 12  map banks 0 to 3
=======  =================================

The BIST destroys the schedule. No map or grant burst is sent from the start of
the BIST mode until the first burst after the sweep, and ``STATUS`` bit 0 and
``FRAME`` are 0 meanwhile. When ``mbist_mode`` falls, the block runs the
initialization sweep, restarts the time base and keeps ``BIST_RESULT`` and
``STATUS`` bits 1 and 2 until the next core reset or BIST start. A core reset
while ``mbist_mode`` is 1 leaves the block in the BIST mode, and the sweep runs
when the mode falls.

5 Resets
========

The following table gives what a reset of each domain alone does.

==============================  =========================================================
Event                           Result
==============================  =========================================================
``core_rst_n`` alone            The core clears its queues, pipeline, counters and
                                registers. ``req_ready`` and the AXI ready outputs
                                fall before any core register is reset, and an AXI
                                transfer taken before they fall completes on the
                                core registers with its own response.
                                Once the reset ends, the sweep clears the demand table
                                and the occupancy banks, so every path is gone, and the
                                time base starts at slot 0 of frame 0. ``req_ready``
                                rises when the sweep ends.
``ctl_rst_n`` alone             Only the AXI slave is reset. A transfer in progress is
                                dropped without a response. The core keeps scheduling, and
                                its registers, counters and bursts are unchanged.
Both                            As a core reset.
==============================  =========================================================

The following table gives the timing of a core reset in ``core_clk`` edges.
Edge E1 is the first edge at which ``core_rst_n`` is sampled low, and edge R1 the
first at which it is sampled high again.

=================================================  ==================================
Event                                              Edge
=================================================  ==================================
``req_ready`` falls                                after E2
AXI ready outputs fall                             after the first ``ctl_clk`` edge
                                                   at or after E3
last AXI transfer that can be taken                E3 or E4
core registers reset                               E6 and every later edge up to R5
core registers leave reset                         R6
AXI ready outputs rise                             after the first ``ctl_clk`` edge
                                                   at or after R6
``req_ready`` rises                                when the sweep ends
=================================================  ==================================

The slave samples the core's reset state at ``ctl_clk`` edges, because a core
edge can fall in the middle of a ``ctl_clk`` cycle and the port budget leaves
no time to gate the readies from a core register directly. A transfer taken at
E4 or earlier acts on the core registers at the next core edge, before they
are reset, and completes with its own response (``OKAY``, or ``SLVERR`` for an
address that no register decodes). What it wrote is then cleared by the reset.
No transfer is taken from E5 until the readies rise after the reset.

A control reset is seen at the second ``ctl_clk`` edge after it asserts, and its
end likewise. The AXI ready outputs are 0 from the ``ctl_clk`` edge at which the
control reset is seen, and the slave's registers are reset one ``ctl_clk`` edge
later. The readies rise when the slave's registers leave reset, one
``ctl_clk`` edge after the end of the reset is seen. Both clocks must run while a reset is asserted, for at
least four cycles of its clock. An AXI access presented in the first
``ctl_clk`` cycle after the readies rise is taken.

6 Ordering and shared resources
===============================

Operations are carried out one at a time, in issue order, and each sees the
results of every operation issued before it. The issue order is described in
the specification. The following table gives the outcome wherever requests meet
on one address or resource.

============================================  ==============================================
Case                                          Outcome
============================================  ==============================================
Two reserves for one pair and slot            Each places its own path, through a different
                                              CM, while links are free.
Two reserves of different pairs that need     The earlier in issue order takes the link;
one link                                      the later one is placed elsewhere, moved
                                              around it, or retried.
A release and a reserve for one pair and      Carried out in issue order. Requests of one
slot                                          IM keep their port order.
Several paths of one pair in one slot         A release frees exactly one: a path through a
                                              disabled CM first (the lowest such CM),
                                              otherwise the lowest-numbered CM.
A release that matches no path                It cancels the oldest waiting reserve of the
                                              same pair and slot in the retry queue, if
                                              there is one (needed falls by one, counted in
                                              ``CANCELLED``). Otherwise nothing changes and
                                              ``RELEASE_ERRORS`` counts it.
A reserve that finds no free CM               The block moves one path of that slot once
                                              (section 7 of the specification). Failing
                                              that, it enters the retry queue and is tried
                                              again after the frame count advances.
Retries                                       A reserve is refused after ``RETRY_LIMIT``
                                              retries, or at once when the retry queue is
                                              full. ``REFUSED`` counts it.
Requests during initialization or BIST        None is taken: ``req_ready`` is 0.
An operation and a burst read of one word     The burst shows the word wholly before or
                                              wholly after the operation's writes.
A read and a write of one register taken      The read returns the value from before the
at one ``ctl_clk`` edge                       write.
A ``DEMAND_ADDR`` write while a demand read   The earlier read is dropped, and bit 31 of
is in flight                                  ``DEMAND_STATUS`` is set only with the word
                                              of the pair written last.
``CM_DISABLE`` written during traffic         Operations issued after the write takes
                                              effect in the core never place a path on the
                                              CM; those already in the pipeline may.
============================================  ==============================================

7 North pin order
=================

The fabric-link block abuts the north edge, so the pins of the three buses stand
there in one fixed order, west to east, listed in the following table. Within
each group the bits go from low to high.

=====  =================================================================
Group  Pins, west to east
=====  =================================================================
1      request lane n for n = 0 to 3: ``req_data[16n]`` to
       ``req_data[16n+15]``, then ``req_valid[n]``
2      ``req_ready``
3      ``grant_start``, ``grant_slot[0]`` to ``grant_slot[6]``
4      grant lane i for i = 0 to 15: ``grant_data[8i]`` to
       ``grant_data[8i+7]``, then ``grant_valid[2i]``, ``grant_valid[2i+1]``
5      ``map_start``, ``map_slot[0]`` to ``map_slot[6]``
6      map lane m for m = 0 to 15: ``map_data[8m]`` to ``map_data[8m+7]``,
       then ``map_valid[2m]``, ``map_valid[2m+1]``
=====  =================================================================

This gives 69 request pins, 168 grant pins and 168 map pins, 405 in all.
