.. ----------------------------------------------------------------------------
.. integration.rst
.. Placing monetite_sch in the fabric controller
.. ----------------------------------------------------------------------------

==============================
Monetite-SCH integration notes
==============================

1 Design
========

Monetite-SCH is the path scheduler of the Clos fabric, one hard block on the
fabric-controller die. The fabric-link block abuts its north edge and
carries the request, grant and map buses to the module chips. The AXI4-Lite
register port, the clocks, the resets and the test pins enter on the west
edge. The block is flat, with 13 SRAM macros along its south edge, and takes
its supply from bumps above it.

The block is delivered as the views that ``make views`` writes from the
final layout into ``build/monetite_sch/views``. The following table lists
them.

===============================  ==============================================
View                             Content
===============================  ==============================================
``monetite_sch.gds``             layout, with the SRAM cells empty (section 9)
``monetite_sch.lef``             abstract with outline, pins and obstructions
``monetite_sch_slow.lib``        timing model at SS
``monetite_sch_typical.lib``     timing model at TT
``monetite_sch_fast.lib``        timing model at FF
``monetite_sch.v``               netlist without tap, fill and decap cells
``monetite_sch_CORNER.spef``     parasitics of each corner
``monetite_sch.sdc``             functional constraints without the input
                                 drivers, as the timer wrote them
``monetite_sch_pins.txt``        every pin in order round the outline, with its
                                 layer and centre
===============================  ==============================================

The ports and their behaviour are given in the interface description. The
figures measured on a layout are collected in section 10, each with the run
that made it.

2 Abstract
==========

2.1 Outline and orientation
---------------------------

The outline is a rectangle of 211.734 x 132.300 um (28,012 um2) with its
origin at the lower left corner. The block is placed unmirrored (N, or R0),
with the long edges north and south. Any other orientation reverses or moves the
north pin order, which the fabric-link block depends on.

2.2 Layers
----------

The abstract obstructs every layer that the block uses, from M1 to M9, over
the whole outline, so the level above routes no wire across the block. Only
the pins are open. The following table gives the use of each layer.

=======  ===================================================  ====================
Layer    Use in the block                                     Open to the level
                                                              above
=======  ===================================================  ====================
M1       cell pins, supply rails                              no
M2, M3   signals, supply rails on M2                          no
M4       signals, clock trees, SRAM pins, west pins           west pins
M5       signals, clock trees, supply straps, north pins      north pins
M6, M7   signals, clock trees, supply straps                  no
M8       supply mesh, horizontal                              no
M9       supply mesh, vertical                                VDD and VSS straps
=======  ===================================================  ====================

No signal or clock wire lies above M7. M8 and M9 carry the block's own supply
mesh, a pair of straps (VDD and VSS) every 5.556 um on each layer, 1.776 um
wide on M9 and 1.6 um on M8, carried to 0.5 um from every edge of the
outline, with further M9 straps at the west and east edges (specification,
section 10.3). The abstract gives
every M9 strap as a supply pin over its whole length. The chip's own grid
must therefore stop 0.5 um short of the outline (section 2.3), and the
supply reaches the block only through the bumps above it (section 7).

2.3 Keep-outs
-------------

The level above places no cell and routes no wire inside the outline. The
outline holds its own margin of 2.16 um between the die edge and the core
rows, and the macro halos lie inside it. The signal pins lie on the edge
itself, so a neighbour must keep the usual spacing to them. On M8 and M9 the
block keeps its shapes 0.5 um inside the outline, half the deck's 1 um
spacing between edges longer than 1 um, and asks the same of every
neighbour. The following table gives the keep-out outside the outline.

=========  ====================  ===========================================
Layer      Keep-out outside the  Reason
           outline
=========  ====================  ===========================================
M1 to M7   usual spacing to the  signal pins on the west (M4) and north
           pins                  (M5) edges
M8, M9     0.5 um on all four    the block's straps end, or run along the
           edges                 edge, 0.5 um inside the outline
=========  ====================  ===========================================

The kit's technology LEF asks for the 1 um spacing only where two wide
shapes run side by side for 1.8 um or more, so a router does not keep it
between strap ends that face each other across the edge, while the deck
does. The fabric-link block's own M8 and M9 straps on its south edge, and
the chip's grid at the other three edges, must stop 0.5 um short of the
outline. No DRC has been run across the outline with a neighbour in place.

3 North edge and abutment
=========================

3.1 Pin order
-------------

The 405 pins of the request, grant and map buses stand on the north edge in
the order of the interface description, section 7, from west to east. That
order is also the fabric-link block's, and the fabric-link block must keep
it. Pin k of the order (k from 0 to 404) stands at the place that the
following table gives.

============================  ====================================
Property                      Value
============================  ====================================
Layer                         M5
Centre of pin k               x = 8.892 + 0.480 k um, on the north
                              edge (y = 132.300 um)
Pitch                         0.480 um, ten M5 tracks
Pin shape                     0.024 um wide, 0.384 um long, from
                              the edge into the block
First and last pin            ``req_data[0]`` at 8.892 um,
                              ``map_valid[31]`` at 202.812 um
============================  ====================================

The request pins are inputs of the block, and the grant and map pins,
``req_ready`` among them, are outputs. ``monetite_sch_pins.txt`` lists each
pin with its place and centre.

3.2 Abutment
------------

Each fabric pin is meant to meet its partner in the fabric-link block with a
straight vertical M5 wire, or with none where the blocks touch. This needs
the following of the level above:

* The fabric-link block's pins for these buses stand on its south edge, on
  M5, at the same x positions and in the same order.
* The block's M5 tracks lie at 0.012 + 0.048 n um from its origin. The
  origin must be placed so that these tracks fall on the M5 tracks of the
  fabric-link block and of the die.
* No other wire of the level above runs on M5 between the two blocks over
  the span of the pins (8.892 to 202.812 um).

The outputs are driven for a load of 5 fF (section 5). A wire between the
blocks that adds more than that needs a buffer of the level above.

3.3 West edge
-------------

The other 151 pins stand on the west edge on M4, at a pitch of 0.816 um from
y = 5.772 um, in this order from south to north: ``scan_in``, ``scan_out``,
the test and BIST pins, the resets and clocks, then the AXI4-Lite channels
in the order of the interface description, section 1.3.

4 Clocks
========

4.1 Clock ports
---------------

The block has three clock inputs, listed in the following table.

============  ==========  ====================================================
Clock         Period      Requirement at the port
============  ==========  ====================================================
``core_clk``  1.12 ns     main clock
``ctl_clk``   2.24 ns     ``core_clk`` divided by two, each rising edge
                          aligned with a rising edge of ``core_clk`` at the
                          two ports
``scan_clk``  10.0 ns     used only while ``test_mode`` is 1, asynchronous to
                          the others
============  ==========  ====================================================

Either parity of ``core_clk`` may carry the ``ctl_clk`` edges. The
constraints define ``ctl_clk`` as a clock generated from ``core_clk`` at its
port, so the paths between the two domains are timed as single-cycle paths.
Inside the block the ``ctl_clk`` tree is delayed by a buffer chain to the
mean latency of the ``core_clk`` tree, so an alignment at the ports holds at
the registers.

The level above may deliver each ``ctl_clk`` edge up to 20 ps before or after
the ``core_clk`` edge that it is aligned with, at every corner, in ``func``
and ``mbist``. The constraints give every path between the two clocks, in
both directions, 20 ps more uncertainty than a path within one clock: 55 ps
for setup and 28 ps for hold. The release 1.2 layout meets them with +8.1 ps
of hold slack left from ``core_clk`` to ``ctl_clk`` and +32.3 ps from
``ctl_clk`` to ``core_clk`` at FF (section 10). The SDC of each mode in the
hand-off carries the budget.

A clock mux at the root of each tree selects ``scan_clk`` when ``test_mode``
is 1, so scan shifts through the same trees, the ``ctl_clk`` delay chain
included.

4.2 Insertion delay and skew
----------------------------

Port budgets count from the mean arrival of the clock at the block's
registers, not from the edge at the clock port (section 5). The level above
must therefore clock its own registers that face the block (in the
fabric-link block and the AXI4-Lite master) at that mean arrival, which is
the block's insertion delay after the edge at the clock port. The block's
port registers lie within the port skew of that mean, and its registers
within the clock skew of each other. Section 10 gives the three figures.

5 Port timing
=============

5.1 Budgets
-----------

The block's constraints give each port group a share of the cycle outside
the block, counted from the mean clock arrival at the registers. The
following table gives these budgets in func and mbist.

======================================  =====  ==========  ==========  ==========
Ports                                   Dir    Clock       Max         Min
======================================  =====  ==========  ==========  ==========
``req_data``, ``req_valid``             in     core_clk    450 ps      0
``req_ready``, ``grant_*``, ``map_*``   out    core_clk    500 ps      0
``mbist_done``, ``mbist_fail``          out    core_clk    500 ps      0
``scan_in``                             in     core_clk    450 ps      0
``scan_out``                            out    core_clk    500 ps      0
``axi_*`` inputs                        in     ctl_clk     1.1 ns      0
``axi_*`` outputs                       out    ctl_clk     1.1 ns      0
======================================  =====  ==========  ==========  ==========

An input budget is the time that the outside path may take after the
clock's mean arrival, and an output budget is the time that it needs before
the next edge. In shift mode every data port has 2.0 ns in and out on
``scan_clk``.

``core_rst_n``, ``ctl_rst_n``, ``mbist_mode`` and ``mbist_start`` are
asynchronous and may change at any time. Each reaches only the first stage of
its synchronizer, by a wire bounded to one ``core_clk`` period, and has no
hold relation. ``test_mode`` and ``scan_en`` are static and held by case
analysis in every mode (section 8). The func and mbist modes differ only in
name, because ``mbist_mode`` selects nothing before its synchronizer.

5.2 Drivers and loads
---------------------

Every input is timed as driven by a ``BUFx2_ASAP7_75t_L``, and every output
with a load of 5 fF. Each port has a buffer of its own inside the block. A
driver weaker than the BUFx2, or a load above 5 fF, is outside what sign-off
judged.

5.3 Timing models and hold at the inputs
----------------------------------------

The Liberty models are timed without the input driver, because a model would
count it into every arc from an input. Each input's setup and hold
constraints in the models are stated against the edge at the clock port, so
they include the insertion delay. Sign-off met hold at every input with an
outside delay of 0 after the mean arrival, but the models' hold constraints
are what the level above must meet at the ports.

The following table gives, for each group, the largest setup and hold
constraint of the inputs in the SS and FF models (for outputs, the latest
clock-to-output delay at SS and the earliest at FF), read at 20 ps
transitions and 5 fF loads from the models of ``views/`` (``make
port-timing``), beside the worst setup slack at SS and hold slack at FF that
sign-off reported for the group's ports in run J (``make port-slacks``). The
model figures count from the edge at the clock port and the slacks from the
mean clock arrival, so the two columns differ by the insertion delay.

.. list-table:: Port groups: models against run J
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Model, SS
     - Model, FF
     - Setup slack, SS
     - Hold slack, FF
   * - ``req_data``, ``req_valid``
     - setup -4.0 ps
     - hold 164.2 ps
     - +260.4 ps
     - +14.1 ps
   * - ``req_ready``
     - out 796.0 ps
     - out 284.2 ps
     - +136.1 ps
     - +70.0 ps
   * - ``grant_*``
     - out 530.2 ps
     - out 241.3 ps
     - +364.7 ps
     - +31.1 ps
   * - ``map_*``
     - out 572.4 ps
     - out 242.8 ps
     - +362.2 ps
     - +31.6 ps
   * - ``axi_*`` inputs
     - setup -43.3 ps
     - hold 171.1 ps
     - +772.6 ps
     - +13.4 ps
   * - ``axi_*`` outputs
     - out 619.7 ps
     - out 273.3 ps
     - +831.4 ps
     - +54.3 ps
   * - ``scan_in``
     - setup -82.8 ps
     - hold 175.7 ps
     - +302.5 ps
     - +19.4 ps
   * - ``scan_out``
     - out 522.3 ps
     - out 201.1 ps
     - +368.5 ps
     - +55.0 ps
   * - ``mbist_done``, ``mbist_fail``
     - out 650.1 ps
     - out 297.1 ps
     - +283.9 ps
     - +83.3 ps

The input hold constraints of 164 to 176 ps at FF are the insertion delay of
the capturing registers' clock less the data delay from the port, and are met
when the level above launches at the mean clock arrival, as section 4.2 asks.
Without a driving cell, as the models are written, ``scan_in`` missed hold
against the reference register of the port budgets by up to 19.8 ps (TT) on
the test build of the views record (*Hand-off views and package*, section 4).
The BUFx2 driver of section 5.2 covers that in sign-off, and the driver of
the chains at the level above must do the same.

6 Resets
========

6.1 Sequencing
--------------

Each domain has its own reset input, active low, which may be asserted and
released at any time. Its clock must run while it is asserted, and it must
stay asserted for at least four cycles of that clock (4.48 ns for
``core_rst_n``, 8.96 ns for ``ctl_rst_n``). At power-up both are asserted
with the clocks running. The AXI ready outputs rise only once neither domain
is in reset, so the order of release does not matter at the port. The block
takes requests when ``req_ready`` rises, after the initialization sweep has
written every word of the demand table, which takes 256 ``core_clk`` cycles
from the edge at which the core registers leave reset.

6.2 One domain alone
--------------------

The following table gives what each reset alone does at the ports. The edge
by edge timing of a core reset is given in the interface description,
section 5.

======================  ==========================================================
Reset                   Result
======================  ==========================================================
``core_rst_n``          ``req_ready`` falls before any core register is reset,
                        and stays 0 until the sweep has ended. The AXI ready
                        outputs fall at a later ``ctl_clk`` edge. An AXI
                        transfer taken before they fall acts on the registers
                        and ends with its own response (``OKAY``, or
                        ``SLVERR`` for an address that no register decodes),
                        and none is taken after it until they rise again.
                        Every path, register and counter is cleared, and the
                        time base starts again at slot 0 of frame 0.
``ctl_rst_n``           Only the AXI4-Lite slave is reset. A transfer in
                        progress is dropped without a response. Scheduling,
                        the registers and the bursts go on unchanged.
Both                    As a core reset.
======================  ==========================================================

Because a control reset drops a transfer without a response, the AXI4-Lite
master must be reset with ``ctl_rst_n``, or must abandon the transfer
itself. An access presented in the first ``ctl_clk`` cycle after the readies
rise is taken. A request beat offered while ``req_ready`` is 0 is not
taken, so the fabric-link block keeps it until the sweep has ended. The
schedule itself is gone after a core reset and must be placed again.

In ``test_mode`` the synchronizers are bypassed, and each reset input acts
on its registers directly.

7 Power
=======

7.1 Rails and bumps
-------------------

The block has one supply domain, VDD and VSS, with no power switch. It takes
its current only from bumps above it, through a mesh of M9 straps 1.776 um
wide and M8 straps 1.6 um wide, at a 5.556 um pitch for each net, carried to
0.5 um from every edge of the outline, with further M9 straps at the west edge
(VSS outermost, VDD inside it) and the east edge (VSS). The chip's bumps must
lie on a 50 um grid for each rail, with the VSS bumps 25 um from the VDD bumps
in both directions.

A bump feeds the block through a V9 array wherever its pad covers an M9 strap
of its net over the strap's whole width along at least 1.776 um, with 15 by 16
cuts of 40 nm at a 0.114 um pitch in each such square, the cut and pitch of
the block's own V8 arrays. The chip must draw these arrays itself, because the
kit's generated rule for a via from M9 to the pad layer gives 32 nm cuts,
which the deck's V9.W.1 flags. Every M9 strap is part of the VDD or VSS pin of
the abstract over its whole length, the edge straps and the ends over the core
margin included. Pads centred just off the block feed it where they overlap it
so.

The static drop of the block depends on where the bump grid falls. The worst
VDD bump origins (x0, y0), taken modulo 50 um in the block's coordinates, lie
near (43, 43.5) um, where the west VDD column stands just off the die and only
two VDD rows reach it. There the drop over the rebuild reads 2.2317% on VDD in
sign-off's own check on the release 1.4 layout (*Release 1.4, whole run S
and release sign-off run T*, section 4), within the 2.3% that leaves 0.1
point of the specification's 2.4% for origins between the map's samples.
Every other origin of the pitch reads no more in the map of the release
1.4 layout or is held under 2.3% by its bound, so the block needs no rule on
the bump origin (same record, section 4).
The design point is (12.5, 6.5) um, which puts 12 bumps of each rail on the
block. Release 1.2 needed the VDD origin outside 19.7 to 27.6 um in x at any
y, and the first release 1.3 layout, with 1.6 um M9 straps (commit 23dab27),
outside the box 41.9 <= x0 <= 46.9 um with 42.0 <= y0 <= 44.1 um, where it
read up to 2.3369%.

7.2 Power and drop
------------------

Section 10 gives the power at the workload and the drop of each rail. The
power is that of the final netlist at the typical corner (0.7 V) in func,
with the activity of the frame rebuild after a CM fails, from 29,226.96 to
32,702.32 ns of the workload run, the window that sign-off's configuration
sets. The rest of the run (reset, the load of the frame and the waits) is
quieter and is left out.

Sign-off gives each SRAM two parts of power. The first is what the kit's
Liberty model of the macro gives at the workload. That model charges 1.345 pJ
on every edge of each clock pin, the same for every size, so a clock pin
clocked at every ``core_clk`` edge draws 2.40 mW. Each map and occupancy
bank clock pin is gated by its own port's enable (specification 4.5), so it
is charged only in the cycles that use the port, while the demand table is
clocked at every edge. The second part is the specification's estimate for a
macro accessed every cycle, which sign-off adds whatever the access rate.
The following table gives the split in run J, beside release 1.1 over the
same window.

==========================  =====  ===============  ==========  ==============  ==========
Load                        Count  Kit model,       Kit model,  Specification,  Sign-off,
                                   release 1.1      run J       all             run J
==========================  =====  ===============  ==========  ==============  ==========
``fakeregfile_128x64``      8      39.68 mW         12.04 mW    20.00 mW        32.04 mW
``fakeram_256x128``         4      10.45 mW         5.02 mW     20.00 mW        25.02 mW
``fakeram7_256x34``         1      2.55 mW          2.55 mW     3.00 mW         5.55 mW
SRAMs, all                  13     52.67 mW         19.61 mW    43.00 mW        62.61 mW
Standard cells                     11.96 mW                                     11.94 mW
Block                              107.64 mW                                    74.55 mW
==========================  =====  ===============  ==========  ==============  ==========

The standard cells include the 20 clock gates (0.13 mW). Both SRAM parts are
estimates, since the macros are stand-ins without a characterized power
model, and the drop that sign-off judges rests on their sum.

The drop limit of 3% per rail at 1.25 times that power is the whole budget
of this level, judged from ideal sources at the block's own bumps on M9. The
drop of the chip, in its package, bumps and redistribution, adds to it, so
the chip must hold its own share apart from these 3%.

8 Test
======

8.1 Scan
--------

Every register but the first stages of the two reset synchronizers is on
one of 16 scan chains, from ``scan_in[n]`` to ``scan_out[n]``. The chains
are stitched by location after placement, and their lengths are given in
section 10. Each scan flop shifts through its inverting output, so a chain
of odd length delivers its data inverted. The following table gives the
pins in each phase of a scan test.

===============  =============  ===========  ========================================
Phase            ``test_mode``  ``scan_en``  Clocks
===============  =============  ===========  ========================================
shift            1              1            ``scan_clk`` at 10 ns or slower,
                                             ``core_clk`` and ``ctl_clk`` held low
capture          1              0            ``scan_clk``
functional       0              0            ``core_clk``, ``ctl_clk``
===============  =============  ===========  ========================================

``test_mode`` must change only while all three clocks are stopped low,
because it switches the clock muxes and can otherwise cut a clock pulse
short. In ``test_mode`` the resets reach the registers directly, so they
must stay still during a shift. Only shift is timed by sign-off, so capture
timing, and with it any pattern's at-speed result, is not checked. No ATPG patterns and no chain list come with the block, and
the order of each chain is given only by the netlist.

8.2 Memory BIST
---------------

The BIST runs March C- on all 13 macros at once, at full ``core_clk`` speed.
The following table gives the procedure.

=====  ==================================================================
Step   Action
=====  ==================================================================
1      Set ``mbist_mode`` to 1. Scheduling stops and ``req_ready`` falls.
2      Raise ``mbist_start`` and hold it for at least two cycles, after
       at least two cycles at 0. The test starts once both pins are seen
       at 1, in either order.
3      Wait for ``mbist_done``, which stays 0 in this session until this
       test has ended. The 256-word macros take 2,560 cycles of
       operations (specification, section 9).
4      Read ``mbist_fail``, and ``BIST_RESULT`` (0x024) for the failing
       macro, bit 0 the demand table, bits 1 to 4 the ingress banks,
       bits 5 to 8 the egress banks and bits 9 to 12 the map banks.
5      Set ``mbist_mode`` to 0. The sweep runs and the time base restarts.
=====  ==================================================================

``mbist_mode`` and ``mbist_start`` are synchronized in the block and may
change at any time. ``BIST_RESULT`` and bits 1 and 2 of ``STATUS`` keep the
result until the next core reset or BIST start, while ``mbist_done`` and
``mbist_fail`` show it only in the session that ran it. The BIST overwrites every macro,
so the schedule must be placed again afterwards.

9 Estimates and unchecked items
===============================

The following rest on estimates or were not checked, and the integration
must allow for them.

* The SRAMs are stand-ins with typical timing views only. Their timing at
  SS and FF is the typical view with a derate of 10%, so every path into or
  out of an SRAM is an estimate. They have no layout, and their cells are
  empty in the GDS, which must take the real macros before tape-out.
* The SRAM power is the kit model's power of each macro with the
  specification's estimate added (section 7.2). Both are estimates, so the
  workload power and the drop are estimates too. The kit model charges a
  gated clock pin only in its enabled cycles, while the specification's
  estimate is added as if every macro were accessed at every cycle. The M8 and M9 straps take a
  resistance that sign-off assumes, since the kit gives none for them, and
  current density is not judged.
* Sign-off's DRC ran on a sample of windows drawn by the run's seed, not on
  the whole layout (section 10). The kit has no device-level LVS deck, so
  LVS traced the metal to the cells' pins.
* The BIST fault run plants one fault in the demand table and one cell fault
  in every occupancy and map bank, so it shows that each macro kind is
  compared, but not that a fault is reported under its own bank's bit.
* The map of the drop over every bump origin solved the V8 link edges of 2
  of its 18 bands. In the other 16 the 0.1 point margin of the drop below
  the specification's 2.4% rests on the map's bound of the first pass plus
  0.25 point (section 7.1).
* The block is laid out and signed off at ``QUEUE_DEPTH`` 6. At depths 2 and
  4 the testbench passes in the four-state simulator, and nothing else was
  checked.

10 Measured figures
===================

The following table gives the figures of the release run T on commit
179a3e0 (*Release 1.4, whole run S and release sign-off run T*), unless
another run is named.

=======================================  ==========================  ==========================
Figure                                   Value                       Run
=======================================  ==========================  ==========================
Worst setup slack                        +152.3 ps (func, SS)        T
Worst hold slack                         +4.6 ps (FF), +19.8 ps      T
                                         (SS)
Clock skew                               63.2 ps                     T
Port skew                                25.0 ps                     T
Insertion delay, ``core_clk``            310 ps SS, 234 ps TT,       T (mean arrival at the
                                         193 ps FF                   registers)
Insertion delay, ``ctl_clk``             315 ps SS, 233 ps TT,       T
                                         184 ps FF
Hold slack between the two domains,      +10.9 ps ``core_clk`` to    T (``domain-slacks``)
20 ps skew budget included               ``ctl_clk``, +18.1 ps back
                                         (FF)
Setup slack between the two domains,     +400.1 ps ``core_clk`` to   T (``domain-slacks``)
20 ps skew budget included               ``ctl_clk``, +423.7 ps
                                         back (SS)
SRAM clock pins against their targets    21 of 21 at SS and at FF    ``macro-clock-report``
                                                                     on T's layout
Power over the rebuild                   74.81 mW (TT, func)         T
SRAM power over the rebuild              62.59 mW, 19.59 mW from     T
                                         the kit model and 43.00 mW
                                         from the specification
Drop over the rebuild, VDD               1.22% (8.52 mV), 1.52% at   T
                                         1.25 times the power
Drop over the rebuild, VSS               1.42% (9.91 mV), 1.77% at   T
                                         1.25 times the power
Drop at the worst bump origin            2.2317% (VDD) at (43.064,   ``drop-map``,
                                         43.438) um                  ``ir-origin`` on T's layout
DRC windows drawn                        62 of 308 in T, 269 of      T and 26 further draws
                                         308 and all 68 edge         on its GDS
                                         windows in 27 draws
Cells placed                             45,154                      T
=======================================  ==========================  ==========================
