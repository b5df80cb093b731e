.. ----------------------------------------------------------------------------
.. specification.rst
.. Monetite-SCH design specification
.. ----------------------------------------------------------------------------

================================
Monetite-SCH block specification
================================

1 Design
========

Monetite-SCH is the path scheduler of a three-stage Clos fabric of 16 ingress
modules (IM), 16 middle-stage crossbars (CM) and 16 egress modules (OM). A path
for the pair (IM i, OM j) in slot s uses one CM m and holds the links IM i to
CM m and CM m to OM j in slot s of every frame. A frame has 128 slots of 8
cycles. The block keeps the link occupancy and the connection map of the whole
frame, carries out reserve and release requests at one every two cycles, and
sends each slot's map to the CMs and its grants to the IMs. The periodic paths
and the needed-versus-allocated accounting for each pair follow *Combined
circuit and packet switching on Clos networks*, sections 2 and 3.

The block is one flat level, ``monetite_sch``, in ASAP7, with 13 SRAM macros
and about 40,000 standard cells (section 10.5).
The ports, bursts, registers and ordering rules are given in the interface
description. This document gives the organization, the timing within the block
and the derived sizes.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The following table lists the clocks.

============  ==========  ===============================================
Clock         Period      Relation
============  ==========  ===============================================
``core_clk``  1.12 ns     main clock
``ctl_clk``   2.24 ns     ``core_clk`` divided by two outside the block,
                          rising edges aligned with every other
                          ``core_clk`` rising edge
``scan_clk``  10.0 ns     asynchronous to both
============  ==========  ===============================================

Paths between ``core_clk`` and ``ctl_clk`` are single-cycle synchronous paths
and carry no exception. The constraints define ``ctl_clk`` as a clock
generated from ``core_clk`` at the port, so the timer and the crossing check
treat the two as one domain. From release 1.1 the ``ctl_clk`` edge may reach
its port up to 20 ps before or after the ``core_clk`` edge that it is aligned
with, so the paths between the two clocks carry 20 ps more setup and hold
uncertainty in both directions (55 ps and 28 ps). A request from the AXI slave to the core is a
level held until the core acknowledges it, so the core sees it once although
it spans two core cycles.

Each clock tree starts at a clock-mux wrapper that selects ``scan_clk`` when
``test_mode`` is 1, so every register shifts on one clock and the chains need no
lockup latch.

2.2 Resets
----------

Each domain has its own reset input, active low and asynchronous. Its reset
synchronizer wrapper passes both the assertion and the release through two
flip-flops of its clock, so the reset is seen at the second edge. This early
reset gates the domain's ready outputs. Further stages delay it into the
synchronous reset of the domain's registers, so a ready output falls before
the registers behind it are reset, and a transfer is never taken by registers
that are being reset. The control domain has one further stage. The core
domain has three, because the AXI slave takes the core's early reset through a
``ctl_clk`` register and can accept a transfer up to two core edges after it.
That transfer acts on the core registers one core edge later, while they are
still out of reset. No register has an asynchronous reset, because the ASAP7
scan flip-flops have none. In ``test_mode`` the synchronizers are bypassed and
the reset input drives the registers directly.

The registers that steer or report the core are core-domain flip-flops reset by
``core_rst_n`` alone. Only the AXI slave's own state is in the control domain.
The resets of each domain alone are described in the interface description,
section 5.

2.3 Modes
---------

The three sign-off modes are set by pins, as the following table shows.

========  =============  ===========  ==============  ========================
Mode      ``test_mode``  ``scan_en``  ``mbist_mode``  Clocks
========  =============  ===========  ==============  ========================
func      0              0            0               core_clk, ctl_clk
shift     1              1            0               scan_clk
mbist     0              0            1               core_clk, ctl_clk
========  =============  ===========  ==============  ========================

2.4 SRAM clock latency
----------------------

Each SRAM clock pin takes its clock from the register tree through its own
clock gate, or through the demand table's buffer (section 4.5). Its latency
is stated as an offset from the mean clock arrival at the registers that
launch the macro's inputs, the enables of its gates included, or capture its
read data, in ``func`` with propagated clocks. Both ports of a two-port bank
count from the same registers, because both take one clock. Each corner is
judged on its own, since the SS/FF latency ratio differs along the tree. In
release 1.2 it was about 1.70 at the registers, 1.80 at map bank 0, which
was fed from the root, and 1.65 at the two-port banks.

The offset of a pin must lie in a window at each corner. Its edges are
measured on a built layout from the pin's present offset and the worst slack
of the paths that bind it, with the derates and uncertainties of the
constraints and the macros' 50 ps setup and hold. Every edge is taken at both
corners, as the following table gives.

========  ================================================================
Edge      Offset moved by the worst slack of
========  ================================================================
earliest  the port's inputs at the macro (setup), the gate's enable at the
          gate's clock pin (setup) or the read data at its capture
          registers (hold), taken off
latest    the read data at its capture registers (setup), or the port's
          inputs at the macro or the gate's enable (hold) less the delay of
          any hold cells in front of that pin, added
========  ================================================================

A slack moves an edge by its full value. That is exact where the macro clock
takes the late derate and errs on the safe side where it takes the early one.
The SRAM Liberty models hold one typical table that serves every corner
(218 ps from clock to read data), and the constraints derate the macros by
the same 10% at SS and at FF. The macro's own timing therefore does not
change with corner while the tree's does, and every edge that rests on it is
an estimate. For this reason read data is held with less margin at SS than
at FF at most pins (map bank 0 in release 1.2: 26.2 ps against 83.8 ps), and
input hold at SS binds the latest edge of every kind.

The window of a macro kind is the overlap of the windows of its pins. The
windows below were measured by ``make macro-clock-windows`` on the final
database of release run K (release 1.2), where no pin had yet been placed by
latency.

==================  =======  ==================  ==================  ============================
Kind                Corner   Earliest            Latest              Bound by
==================  =======  ==================  ==================  ============================
two-port bank       SS       -147.9 ps           +102.8 ps           egress 3 write input setup,
                                                                     ingress 1 write input hold
two-port bank       FF       -175.2 ps           +23.8 ps            ingress 2 read data hold,
                                                                     ingress 1 write input hold
map bank            SS       -178.5 ps           +27.1 ps            map 1 read data hold, map 2
                                                                     input hold
map bank            FF       -171.7 ps           -17.0 ps            map 2 read data hold, map 2
                                                                     input hold
demand table        SS       -136.9 ps           +64.4 ps            input setup, input hold
demand table        FF       -190.1 ps           +3.5 ps             read data hold, input hold
==================  =======  ==================  ==================  ============================

The target of a kind at a corner is the centre of its window rounded to
5 ps, and the tolerance is the largest multiple of 5 ps that keeps the whole
band 25 ps inside both edges. The 25 ps cover the difference between the
placement estimate on which the clock tree stage chooses a tap and the
extraction of the routed layout, and the change of the data paths from one
layout to the next. The following table gives the targets, which the flow
settings of the back end hold.

==================  ========================  ==================  ==================
Kind                Macro                     SS                  FF
==================  ========================  ==================  ==================
two-port bank       ``fakeregfile_128x64``    -25 ± 95 ps         -75 ± 70 ps
map bank            ``fakeram_256x128``       -75 ± 75 ps         -95 ± 50 ps
demand table        ``fakeram7_256x34``       -35 ± 70 ps         -95 ± 70 ps
==================  ========================  ==================  ==================

The clock tree stage connects each gate, and the demand table's buffer, to
the tree net whose arrival with the gate's own delay brings every pin of the
macro within its targets at SS and at FF, with both corners of ``func``
loaded. Its candidates are the nets that the gate's own ``core_clk`` net
reaches through buffers and inverters alone, so a tap never lies below a
register clock gate or on the ``ctl_clk`` tree, which starts at a clock mux
of its own. The tree is built of buffers alone, so no tap is inverted. The
read and write gates of a two-port bank go on one net, because the
register-file model's collision check rests on both ports seeing one clock.
The stage stops with an error that names the macro when no net meets the
targets.

``make macro-clock-report`` compares every SRAM clock pin with its targets
at both corners on the final layout. It also lists the clock of each gate
and of the demand table's buffer with the cell types from the clock mux to
it, and fails when a pin misses a target, when the clock is not
``core_clk``, or when anything but buffers or an even number of inverters
lies on that path.

3 Time base
===========

The time base counts a phase p from 0 to 7, a slot t from 0 to 127 and a frame
count. The period of slot t is the 8 cycles in which the slot count is t. The
counters start at phase 0 of slot 0 of frame 0 in the cycle after the
initialization sweep ends, and are held at 0 from the start of the BIST mode
until the sweep after it ends.

The edge at the end of a cycle of phase p is called edge p. Operations read the
SRAMs at even edges and write them at odd edges. The broadcaster reads at odd
edges.

During the period of slot t, the broadcaster reads the map of slot t+2 in beat
order at edges 1, 3, 5 and 7, two beats an edge, and sends its map burst as it
is read. During the period of slot t+1 it sends the grant burst of slot t+2.
Slot s is therefore in effect at the receivers during the block's period of
slot s, 16 cycles after its ``map_start``. The following table gives the cycle
of each burst, counted in phases.

========================  ================================  ===========================
Event for slot s          Period                            Phases
========================  ================================  ===========================
map words read            slot s-2                          edges 1, 3, 5, 7
map beats 0 to 7          slot s-2, then s-1                3 to 7, then 0 to 2
grant beats 0 to 7        slot s-1, then s                  3 to 7, then 0 to 2
slot in effect            slot s, then s+1                  3 to 7, then 0 to 2
========================  ================================  ===========================

The time base reports each frame boundary to the intake, whose retry queue
uses it.

4 Memories
==========

4.1 Macros
----------

The 13 macros are used as the following table shows. Each sits behind a
wrapper that also selects the BIST controller's inputs in BIST mode.

===================  ======================  =====  ============================================
Role                 Macro                   Count  Word
===================  ======================  =====  ============================================
demand table         ``fakeram7_256x34``     1      pair 16i+j: needed, allocated, retries,
                                                    moves, parity (interface, section 4.2)
ingress occupancy    ``fakeregfile_128x64``  4      slot s of bank b: busy links of IM 4b to
                                                    4b+3, 16 bits each
egress occupancy     ``fakeregfile_128x64``  4      slot s of bank e: busy links into four OMs,
                                                    16 bits each (section 4.2)
connection map       ``fakeram_256x128``     4      word 2s+h of bank e: source IM of all 16
                                                    CMs for two OMs (section 4.2)
===================  ======================  =====  ============================================

The two-port banks have one read and one write port and a bit write mask, so
occupancy writes need no read. The single-port map banks have no mask, so a
reserve rewrites the whole word that it read. The SRAM views are typical only,
so every figure that rests on them is an estimate.

4.2 Bank layout
---------------

The map and the egress occupancy are interleaved over the four banks by OM pair
and slot, so that a run of operations on one OM, as in a rebuild, moves from
bank to bank as its slot changes. OM pair p holds OM 2p and OM 2p+1 (p from 0
to 7). The following table gives where each entry lies.

=======================  ===============================  =======================================
Entry                    Bank                             Word and bits
=======================  ===============================  =======================================
map, CM m to OM j,       e = (j/2 + s) mod 4              word 2s + j/8, bits 8m + 4(j mod 2)
slot s                                                    + 3 to 8m + 4(j mod 2)
egress, CM m to OM j,    e = (j/2 + s) mod 4              word s, bit 16f + m, with
slot s                                                    f = 2(j/8) + (j mod 2)
ingress, IM i to CM m,   b = i/4                          word s, bit 16(i mod 4) + m
slot s
demand, pair (i, j)      single                           word 16i + j
=======================  ===============================  =======================================

A map word is laid out as one map beat, so the broadcaster sends it as read.
Beat k of slot s is in map bank (k + s) mod 4, and the two beats read at one
edge are always in two different banks.

A path is valid only while its egress occupancy bit is set. A release clears
the occupancy bits and leaves the map entry, and the map banks are never
cleared.

4.3 Map write buffers
---------------------

Each map bank has a write buffer of four entries. A reserve puts its map word
into the buffer of its bank at its write edge, and the buffer writes the bank
at any edge at which neither an operation nor the broadcaster reads it. A new
word takes the lowest free entry, and the lowest occupied entry is written to
the bank first. A word already in the buffer is replaced, not added again, and
a word replaced at the edge that writes its entry to the bank stays in the
buffer with the new data. Reads by operations and by the broadcaster take a
word from the buffer where it is there. A reserve is held when the words in its
bank's buffer plus the reserves of that bank already issued and not yet written
number four or more, each reserve counted as a new word. Both are counted as
they stand just before the even edge before its issue, so a word that this edge
writes to the bank is still counted.

Each bank is free for draining at two of the four odd edges of a slot period
and at every even edge at which no operation reads it. Operations spread over
the banks keep the buffers nearly empty. Reserves with distinct map words that
all fall in one bank drain at two words per slot period at the least, so such
a run keeps at least 250 reserves per thousand cycles once its buffer is full.
Issue slots that a held reserve leaves free give the bank further drain edges,
and the testbench measured 376 (``test=order``).

4.4 Access counts
-----------------

The following table gives the accesses of each macro in one slot period (8
cycles) at the full rate of four operations, each a reserve, spread over the
banks.

==============================  ================  ====================================
Macro                           Accesses          Use
==============================  ================  ====================================
demand table                    8 of 8            4 reads at even edges, 4 writes at
                                                  odd edges
each ingress bank               4 reads, ≤ 4      every operation reads all four; writes
                                writes            where IM i or the moved path's IM lies
each egress bank                ≤ 6 reads, ≤ 4    operations' reads, 2 broadcaster reads
                                writes
each map bank                   2 broadcaster,    about 1 operation read and 1 write on
                                ~2 operation      average
==============================  ================  ====================================

4.5 SRAM clock gating
---------------------

From release 1.2 every macro clock pin has a clock gate of its own inside the
memory wrapper. The gate of a map bank is enabled by the bank's chip enable,
and the gates of a two-port bank by its read enable and its write enable, each
taken after the BIST selection, so the same gate serves operations, the
broadcaster, the initialisation sweep and BIST. The test enable of every gate
is ``scan_en``, as for the register clock gates. The demand table is read or
written at every edge of an operation stream (section 4.4), so its clock pin
stays ungated.

A macro does nothing at an edge without its enable, and keeps its read data.
An edge that a gate removes is therefore one at which the macro would have
done nothing, and the read data that the bypass, the map write buffers and the
broadcaster see is the same at every edge as with a free clock. Ports, function,
pipeline depth, throughput and latency are unchanged.

The gate wrapper holds the strongest kit gate (``ICGx8DC``), which drives the
25 fF macro clock pin with 32 to 36 ps of transition at the slow corner,
within the flow's 40 ps clock slew limit. The gate latches its enable while
the clock is low, so the enable must settle at the gate the kit's setup time
(90 to 120 ps at SS) before the gate's clock edge, which comes a gate delay
(about 35 ps) ahead of the macro clock pin. The flow places each gate at its
macro's clock pin edge and feeds it from the register tree net that meets the
latency targets of section 2.4 at both corners, on which the 50 ps hold of
the SRAM inputs and the setup of the gate's enable rest. In
``shift`` mode ``scan_en`` holds every gate open and the macros are clocked by
``scan_clk`` through the gates. The data paths and the tree are those of
``func``, so the flow repairs their hold in ``func`` and ``mbist``, and
sign-off's timing check judges them in ``shift`` too.

The following table gives the power that the gates are expected to save over
the rebuild of ``test=workload``, where each gated pin is charged only in its
enabled cycles, for the four banks of each port (run record *SRAM clock
gating, release 1.2*, section 4).

==================  ===============  ==============  ==============
Port                Duty in the      Clock pin       Clock pin
                    rebuild          power before    power after
==================  ===============  ==============  ==============
ingress read        49.9%            9.61 mW         4.79 mW
ingress write       0% to 25.5%      9.61 mW         1.20 mW
egress read         37.2% to 37.8%   9.61 mW         3.60 mW
egress write        12.2% to 12.8%   9.61 mW         1.20 mW
map                 43.3% to 44.2%   9.61 mW         4.20 mW
demand (ungated)    99.8%            2.40 mW         2.40 mW
==================  ===============  ==============  ==============

5 Operation pipeline
====================

5.1 Stages
----------

An operation (a reserve, a release or a demand-table read for the registers)
is issued at an odd edge, at most once every two cycles. Its stages are given
in the following table, counted from the edge that takes its request at the
port (edge A).

=====  ==============  ==========================================================
Edge   Stage           Action
=====  ==============  ==========================================================
A      beat            the beat register takes the request words
A+1    queue           the request enters the queue of its IM
A+2/3  issue           the arbiter issues it at the next odd edge
+1     read            the demand table, all four ingress banks, the egress bank
                       and the map bank of (j, s) capture the read address
+2     data            the read data is registered
+3     select          bypass, selection or release match, rearrangement
                       candidates; the result is registered
+4     write           write data and the rearrangement choice are formed in the
                       cycle before; every SRAM write of the operation is made at
                       this edge
=====  ==============  ==========================================================

A lone request therefore reaches both occupancy writes 6 or 7 edges after the
edge that took its beat, against the limit of 8.

5.2 Bypass
----------

The next operation reads at the even edge before the current one writes, so the
current operation's writes are merged into its read data as that data is
registered: the ingress fields of both IMs, the egress field, the map word and
the demand word. The address comparisons are made a cycle early, so the merge
costs one multiplexer level. Older writes are already in the SRAMs or in the
map write buffers.

6 Selection, release and retry
==============================

6.1 Reserve
-----------

The free CMs of a reserve for (i, j, s) are those that are enabled, free on the
link from IM i and free on the link to OM j. The choice among them uses a
rotating priority: the search starts at CM P and goes up, wrapping at 16. The
pointer P is 0 after reset and goes up by one after every reserve that places a
path. The reserve sets both occupancy bits and writes its map word with IM i as
the source of CM m's output j.

6.2 Rearrangement
-----------------

When no CM is free on both sides, the candidates a are the CMs that are
enabled, free from IM i and busy into OM j. For each, the path through a into
OM j comes from IM i', the map entry of (a, j). The move needs a CM b that is
enabled, free into OM j and free from IM i'. The first candidate a from P
upwards that has such a b is taken, with the first such b from P upwards. The
path (i', j) moves from a to b and (i, j) takes a, all at the operation's one
write edge: the ingress bits (i, a) and (i', b) are set, (i', a) is cleared,
the egress bit (b, j) is set, and the map word gets i at a and i' at b. The
move is a pipeline stage, so it adds no stall.

6.3 Retry and refusal
---------------------

A reserve that is not placed after the move enters the retry queue of eight
entries, unless it has been retried ``RETRY_LIMIT`` times already or the queue is
full, in which case it is refused. An entry becomes eligible for issue when the
frame count next advances after the edge that made it, so an entry made at the
edge of an advance waits for the following one. An issued entry stays in the
queue until its outcome is known at its write edge. A retried reserve that
fails again keeps its entry and its age, so a full queue never refuses it.

6.4 Release
-----------

A release for (i, j, s) matches the CMs m whose egress bit (m, j) is set and
whose map entry (m, j) is i. It frees one: the lowest disabled CM among the
matches, otherwise the lowest CM. Both occupancy bits are cleared and the map
entry is left. A release that matches nothing looks in the retry queue at its
write edge for entries with the same pair and slot, and cancels the oldest. An
entry that is in the pipeline behind the release is marked, and makes no
writes when it reaches its own write edge. Otherwise the release counts as an
error.

6.5 Demand accounting
---------------------

The demand word is read with the occupancy and written at the operation's write
edge with the final outcome, as the interface description, section 4.2, gives.
A parity error on read is counted and the word is used as read.

7 Intake and issue
==================

The beat register takes a beat when it is empty or is emptied at that edge.
Each cycle it passes its pending lanes, lowest first, to the queues of their
IMs. A lane waits while its queue is full or while a lower pending lane goes
to the same queue. Each IM has a queue of ``QUEUE_DEPTH`` entries in
flip-flops, and each entry carries the request, the low nine bits of its
arrival edge and a late flag for the latency register. The flag is set at the
first edge whose count ends in 127 (one each 128 edges) at which the request
has waited 256 edges or more. A request without it has waited under 384 edges,
so its nine-bit difference is exact, and one with it reads as 255.

When the BIST mode starts, the beat register, the queues, the retry queue,
the pipeline and the map write buffers are emptied, because the BIST overwrites
every macro. A pending demand-table read for the registers and the pointer P
are kept. The read stays pending until its word is written, so a read that the
BIST mode empties from the pipeline is issued again once the sweep has ended.

The arbiter issues one operation at each odd edge at which the pipeline can
take it. It takes, in this order, a pending demand-table read for the
registers that is not already in the pipeline, the oldest eligible retry
entry, and otherwise the IM queues in round-robin order, starting from the IM
after the last one issued from a queue. After a core reset the search starts
at IM 0, and only an issue from an IM queue moves it on. A reserve that is held
for map buffer space, whether at a queue head or in the retry queue, is passed
over, and the arbiter takes the next candidate in its order. A new
``DEMAND_ADDR`` write replaces a read that has not yet issued, and a read
already in the pipeline then completes without setting the registers.

8 Map broadcaster
=================

At each of edges 1, 3, 5 and 7 of the period of slot t, the broadcaster reads
two beats of slot t+2, each a map word with the egress occupancy of its two
OMs. The map store returns them with all operation writes up to that edge
applied, including a write made at the same edge.

An entry (m, j) is valid when its egress bit is set and CM m is not disabled.
The broadcaster keeps, for the burst being read, the IM-to-CM links already
shown. A later entry whose link (i, m) is already shown is sent as invalid,
because an operation between the reads has moved or replaced a path, and two
paths on one link would send one cell to two OMs. The valid entries go out as
the map burst and are written, inverted, into the grant store: entry (m, j)
with source i sets field (i, m) to OM j. The grant store has two halves, one
filled while the other is sent as the grant burst of the previous slot.

9 Test
======

Every register except the reset synchronizers' first stages is on one of 16
scan chains, balanced within 10%. The chains are stitched by location after
global placement and stitched again after clock tree synthesis in the order
of the tree, so that neighbours on a chain share a clock net where they can.
Clock gates are ICG wrappers whose test enable is ``scan_en``. The scan ports
stand in the RTL with ``scan_out`` tied low, and the flow connects the chains.

Memory BIST runs March C- (10 operations an address) on all 13 macros at once,
with a solid background of 0 and then of 1 on the data bits. The two-port banks
write through the write port and read through the read port. The 256-word
macros take 2,560 cycles of operations, and the 128-word banks finish in half
that time and wait.

10 Floorplan and derived sizes
==============================

10.1 Outline
------------

The die is a 1.6:1 rectangle with the long edge north. It was sized once, at
the RTL freeze, and the flow settings hold the die and core boxes as fixed
numbers, so a later netlist does not move them.

The sizing started from the synthesized netlist of the frozen RTL at
``QUEUE_DEPTH`` 6, which had 40,226 cells with 6,053.7 um2 of cell area, and
from the 8,240.1 um2 of the 13 macros. At 54% starting utilization these need
a core of 26,470 um2. With a margin of 2.16 um on every side, a 1.6:1 die
around that core is 132.135 um high. The height was rounded up to whole rows
(0.27 um), which gives 132.300 um, and 1.6 times the height was rounded up to
whole sites (0.054 um). That product is exactly 3,920 sites (211.680 um), but
floating-point rounding in the sizing script made it 3,921, so the die is
211.734 um wide and its aspect is 1.6004. The rounding enlarges the core to
26,545 um2 and lowers the starting utilization to 53.8%. The following table
gives the resulting figures.

=================================  ==========================
Figure                             Value
=================================  ==========================
Die                                211.734 x 132.300 um
                                   (28,012 um2)
Core                               207.414 x 127.980 um
                                   (26,545 um2)
Core margin                        2.16 um
Cell area at the freeze            6,053.7 um2
Macro area                         8,240.1 um2 (31% of the core)
Utilization at the floorplan       53.8%
Utilization after placement        58.0%
=================================  ==========================

The starting utilization is the synthesized cell area plus the macro area over
the core area, and the floorplan check allows 54% within 0.5 percentage
points, which is 5,961 to 6,227 um2 of cells. The band must hold the frozen
netlist, which the rounding of the outline put 0.15 points below the target
(up to 0.24 points for any netlist, since one more row of height, with the
width that follows from it, adds up to 118 um2 of core). Resynthesis also moves
the cell area. The two flops added to the core reset synchronizer after the
freeze lowered it by 30.6 um2, or 0.12 points. Half a point is 133 um2, about 2% of the cell area, which is more than
such changes give. A netlist outside the band no longer matches the outline
that was sized for it, and the outline must be judged again before layout,
because the placement and routing margins were measured at 53.8%.

The macros stand along the south core edge, the demand table at the west
end, with a halo of 1.08 um and channels of at least 5.4 um. The ingress banks
lie in the west, split two and two around the channel that leads to the
selector logic above them, and each map bank faces the egress bank of the same
index across one channel, because every reserve and every broadcaster read
touches that pair together.

Every macro stands on the placement site grid. The nearest M5 track to each
M4 pin lies on the side of the macro's pin edge, at least 0.016 um from the
pin centre, as in the mirrored register files. An unmirrored bank on the
common step of sites and M5 tracks (0.432 um) would have its whole pin column
on one M5 track, so it is moved west by five sites (0.270 um), which leaves
the nearest track 0.018 um west of its pins. The move narrows only the channel
in front of its pins, and the narrowest channel is 7.22 um.

10.2 Pins
---------

The 405 pins of the three fabric buses stand on the north edge in the order
of the interface description, section 7, on M5 at a pitch of 0.480 um (ten
M5 tracks of 0.048 um), centred on the edge. The AXI4-Lite port, the
clocks, the resets and the test pins stand on the west edge on M4.

10.3 Power grid and drop budget
-------------------------------

Each rail's bumps lie on a 50 um grid, VDD from (12.5, 6.5) um and VSS half a
pitch further in both directions, so each rail has 12 bumps and three rows on
this die. The grid has M1 and M2 rails, M5 and M6 straps every 10.8 um, M7
straps every 5.4 um, and a mesh of M8 and M9 straps every 5.556 um for each
net, a ninth of the bump pitch, so that the bumps of both rails land on straps
of their own net. The SRAMs have their own M5 straps every 2.16 um.

The M9 straps are 1.776 um wide and the M8 straps 1.6 um. A VDD strap and
the VSS strap beside it stand half a mesh pitch (2.778 um) apart, and the
deck wants 1 um between M8 or M9 edges longer than 1 um, so 1.778 um is the
widest strap that the pitch allows, and M9 keeps 2 nm of that. Release 1.3
first used 1.6 um on both layers, with which the worst bump origin read
2.3369% (the drop map at the end of this section). Widening M8 as well
lowered the drop further, but the placer's routing estimate counts M8's
horizontal capacity, so every cell moved, the clock tree grew and the power
over the rebuild rose to 74.707 mW, past the goal of section 4.5. M8 was
therefore left at 1.6 um, with which placement, tree and routing equal
those of the first release 1.3 layout.

The mesh covers the core, and the M8 and M9 straps are carried across the
2.16 um core margin to a clearance of 0.5 um from the die edge. The clearance
is half the deck's 1 um spacing between M8 or M9 edges longer than 1 um, so
a neighbour that keeps the same half meets the rule across the edge
(integration notes, section 2.3). Every M9 shape is part of its net's supply
pin.

Without more straps, the nearest straps of the mesh stand 6.1 um (VDD) and
8.8 um (VSS) in from the west edge and 3.9 um (VDD) and 6.7 um (VSS) in
from the east edge. A bump column over the margin then feeds nothing, and
the next column of its net is 50 um away. In release 1.2 this gave the worst
drop of any bump origin, 2.71% on VSS with the VSS column at x = 1 um. The
west and east edges therefore get M9 straps of their own, each joined to
every M8 strap of its net. The two nets alternate, so only one can be
outermost. VSS is outermost on both edges, because its mesh straps stand
further in, and at the west a VDD strap follows one mesh spacing (1.002 um)
inside it, 3.3 um from the west edge, nearer than the mesh's own VDD strap
is to the east edge (3.9 um). On the south and north edges every M9 strap ends
at the clearance and the outermost M8 strap is the mesh's own. The following
table gives the strap of each net nearest each edge, with its span across the
edge in um.

=======  =====================================  ======================================
Edge     VDD                                    VSS
=======  =====================================  ======================================
West     M9 edge strap, x 3.278 to 5.054        M9 edge strap, x 0.500 to 2.276
East     M9 mesh strap, x 206.072 to 207.848    M9 edge strap, x 209.458 to 211.234
South    M8 mesh strap, y 5.700 to 7.300;       M8 mesh strap, y 8.478 to 10.078;
         M9 straps end at y 0.500               M9 straps end at y 0.500
North    M8 mesh strap, y 127.932 to 129.532;   M8 mesh strap, y 125.154 to 126.754;
         M9 straps end at y 131.800             M9 straps end at y 131.800
=======  =====================================  ======================================

A bump feeds the block only through the M9 straps of its net under its
16 um pad. A pad counts on a strap where it covers the strap's whole width
along at least one strap width, a 1.776 um square. That square holds a V9
array of 15 by 16 cuts of 40 nm at a 0.114 um pitch, the cut and pitch of
the mesh's own V8 arrays, and is the source square of the drop analysis. In x a pad centred at
x covers a strap centred within 7.112 um of x. In y the pad must overlap the
strap by 1.776 um. With the VDD bump origin at (x0, y0), modulo 50 um, the
outer rows and columns reach the edge straps as follows.

=======  ==========================  =============================================
Edge     Pads                        Reach the block's straps
=======  ==========================  =============================================
West     VSS column at x0 - 25       for x0 from 19.276 to 33.5 (VSS edge strap)
West     VDD column at x0 - 50       for x0 from 47.054 (VDD edge strap)
East     VSS column at x0 + 175      for x0 from 28.234 to 42.458 (VSS edge
                                     strap)
South    VSS row at y0 - 25          from y0 = 19.276
South    VDD row at y0 - 50          from y0 = 44.276
North    VSS row at y0 + 125         up to y0 = 13.024
North    VDD row at y0 + 100         up to y0 = 38.024
=======  ==========================  =============================================

The rows of a rail touch the 132.3 um die only while their centres lie
between -8 and 140.3 um, a span under three pitches. For y0 between 13.024
and 19.276 um only two VSS rows feed the block, and for y0 between 38.024
and 44.276 um only two VDD rows, whatever the grid.

The drop limit is 3% per rail at 1.25 times the peak-workload power, which is
2.4% at the workload's own power. The peak is the frame rebuild, and the
power of the rebuild gives the drop. The two-port banks and the demand table
are the densest loads, so the worst drop lies along the south edge.

The chip places the block on its own bump grid, so the block states the origin
that it needs. The drop was mapped over every VDD bump origin of one pitch,
band by band (run record *Wider M9 straps for every bump origin, release 1.3*,
section 6). The worst origins lie where the west VDD column stands just off
the die and only two VDD rows reach it, so that the demand table in the
south-west corner draws its VDD current from a bump about 40 um away. There
sign-off's own drop check reads 2.2339% at (43.064, 43.438) um (the map
2.2340%), and no origin solved reads more, within the 2.3% that leaves 0.1
point of the 2.4% limit for the origins between samples.

In y the drop can step by up to 0.17 point where a source square gains or
loses its V8 array. These link edges follow from the solver's nodes along
each M9 strap, 0.8 um apart from half a spacing above the strap's south end.
They were solved in the 11 bands whose first pass plus 0.25 point exceeds
2.3%, where they raised a band's worst by 0.041 point at most. In the other
seven bands the map bounds the drop at its link edges by the first pass plus
0.25 point, at most 2.2986%. Every origin is therefore held to 2.3%,
and the block needs no bump rule.

10.4 RTL freeze
---------------

The RTL is frozen at commit 57fbefc, with the die of section 10.1 (211.734 x
132.300 um, 28,012 um2) and 54% starting utilization. From then on a change
to ``rtl/`` needs a reason from a sign-off report, a review finding or a
failing test. The one change so far, at commit 1e1517d, delays the core
registers' reset behind the AXI readies (section 2.2) for finding 18 of the
design review. Release 1.1 changes the layout alone. Its port skew ECO adds
46 hold delay cells between the two clock domains to the routed release 1.0
layout (section 2.1). Release 1.2 changes the RTL, for the power recovery of
section 4.5. It adds a clock gate in front of each of the 20 map and
occupancy bank clock pins and changes no port, function or pipeline stage.
It is a new implementation from that RTL, with the 20 ps skew budget in its
own constraints, and releases 1.0 and 1.1 are rebuilt from their own
commits.

10.5 Units and cell count
-------------------------

The planned size is about 40,000 standard cells and the 13 macros, at
``QUEUE_DEPTH`` 6, the deepest allowed. It replaces the estimate of 49,000
cells that was made unit by unit before the RTL was written. The outline of
section 10.1 was derived from the first synthesis, not from that estimate,
so no floorplan figure changes.

The following table gives each unit's estimate against its standard cells in
a synthesis that keeps the units apart. The counts are from run
``synth_units`` on commit e247eca (run record *Cell count by unit*,
section 2), made on the current RTL, whose core reset synchronizer has two
more stages than the frozen one.

===================  =============================================  ========  ===========
Unit                 Content                                        Estimate  Synthesized
===================  =============================================  ========  ===========
``sch_intake``       beat register, 16 ingress queues, retry        9,000     7,081
                     queue, arbiter
``sch_demand``       demand table access, accounting, parity        1,500     461
``sch_occupancy``    occupancy bank reads, masked writes, sweep,    2,500     3,380
                     bypass merge
``sch_select``       operation register, free links, rotating       4,000     5,667
                     priority, move candidates, release match
``sch_rearrange``    move choice, write data, outcome               3,000     824
``sch_mapstore``     map bank access, write buffers                 3,000     9,085
``sch_broadcast``    map stream, grant inversion and store          14,000    10,163
``sch_timebase``     sweep, phase, slot and frame counters          1,000     179
``sch_csr``          AXI4-Lite slave, registers, counters           4,000     2,433
``sch_mbist``        March C- sequencers and comparison             7,000     962
top level            BIST input selection of the memory             --        2,016
                     wrappers, clock muxes, reset synchronizers
Sum                                                                 49,000    42,251
Flat synthesis                                                                39,988
===================  =============================================  ========  ===========

Three units differ most from their estimates. The map store keeps four write
buffers of four 128-bit words with their addresses in flip-flops, which the
estimate left out. The move candidates are found in the select cycle, so
``sch_select`` holds most of the rearrangement, and the two units together
come to 6,491 cells against 7,000. The BIST compares against a solid
background with a wide AND or OR for each macro, and two sequencers serve
all 13 macros, so ``sch_mbist`` is about a seventh of its estimate.

The flat synthesis is the size of the block. The sum of the units is 5.7%
above it, because a kept border stops synthesis from merging logic across
units, most of all where the occupancy unit's write data and masks pass the
BIST selection of the memory wrappers (run record *Cell count by unit*,
section 3). ``make unit-cells`` holds the sum to the flat count within 8%.
A change of the RTL draws the cells anew, so a count moves by a few hundred
cells without a change of function: the frozen RTL gave 40,226 cells in
sign-off run E.
