.. ----------------------------------------------------------------------------
.. unit_cells.rst
.. Synthesized cells of each unit against the plan
.. ----------------------------------------------------------------------------

==================
Cell count by unit
==================

1 Runs
======

The production synthesis flattens the design, so it gives no count for a
unit. ``make unit-cells`` synthesizes the same RTL a second time with the ten
units of the plan kept as modules of their own, with the production
settings otherwise (``QUEUE_DEPTH`` 6, LVT with SLVT, registers kept, the
functional constraints). It counts the standard cells under each unit and
compares their sum with the flat netlist of ``make synth``. Macros are
counted apart, so the flat figure is on the same footing as the sign-off
figure ``synth_cells``.

Both runs were made on commit e247eca, whose RTL is that of commit 7c1baf9.
The RTL has changed since the freeze at 57fbefc: the core reset synchronizer
has two more stages (``DELAY`` 3), and the AXI slave no longer ends a
transfer with ``SLVERR`` when the core reset is seen. Every figure here
therefore belongs to the current RTL, not to the netlist of sign-off run E.

2 Result
========

These lines are from ``build/monetite_sch/units/unit_cells.txt``::

    unit cells: sch_intake       7,081
    unit cells: sch_demand         461
    unit cells: sch_occupancy    3,380
    unit cells: sch_select       5,667
    unit cells: sch_rearrange      824
    unit cells: sch_mapstore     9,085
    unit cells: sch_broadcast   10,163
    unit cells: sch_timebase       179
    unit cells: sch_csr          2,433
    unit cells: sch_mbist          962
    unit cells: top level        2,016
    unit cells: sum 42,251 standard cells and 13 macros, flat 39,988 and 13
    unit cells: PASS sum differs from flat by +2,263 cells (+5.66%), tolerance 8%

The top level holds the BIST input selection of the 13 memory wrappers, the
two clock muxes, the reset synchronizers and the glue between units. The
comparison with the plan's estimates is in the specification, section 10.5.
Both runs keep 9,574 registers, two more than the frozen RTL.

3 Difference from the flat count
================================

The sum of the units exceeds the flat count by 2,263 cells (5.7%), with the
same registers on both sides. A kept border stops synthesis from merging the
last gates of one unit with the first gates of the next. To find where that
costs most, the run was repeated with one unit kept at a time
(``make unit-cells UNIT_MODULES=NAME UNITS_DIR=...``). The following table
gives the unit's count in that run and the cells that the whole run adds to
the flat count.

=================  ===========  ==============
Unit kept alone    Unit cells   Added to flat
=================  ===========  ==============
``sch_intake``     7,137        -43
``sch_demand``     459          +351
``sch_occupancy``  3,316        +1,307
``sch_select``     5,394        +433
``sch_rearrange``  806          +587
``sch_mapstore``   9,046        +467
``sch_broadcast``  9,710        +17
``sch_timebase``   184          -159
``sch_csr``        2,429        +475
``sch_mbist``      930          +135
=================  ===========  ==============

The occupancy unit carries the largest share. Its write data and write masks
for the eight banks (1,024 bits) leave it through a gate each and then pass
the BIST selection of the memory wrappers at the top level. In the flat
netlist both choices fold into one complex gate for each bit. The other
borders add a few hundred cells each. The negative rows show the size of the
synthesis draw, since any change of the text draws the cells anew, and a
unit's own count moves by up to 5% between runs (``sch_broadcast`` 9,710 and
10,163). The single runs add up to more than the whole run (3,570 against
2,263), so the border costs do not simply add. The tolerance of
``make unit-cells`` is 8%, the border cost seen here with a draw of about 2%
on either side.

The same draw shows between the frozen RTL and the current one. Run E's
synthesis gave 40,226 standard cells, and the current RTL, two flops
larger, gives 39,988 (-0.6%).

4 Checks seen to fail
=====================

``scripts/unit_cells.py`` was run once on each of four damaged inputs, and
each run ended with exit status 1. The damaged copies were a tolerance of
5%, the units netlist with ``sch_rearrange`` renamed throughout as if it had
been flattened, the units netlist with a line that is no Verilog statement,
and a flat netlist with one macro renamed::

    unit cells: FAIL sum differs from flat by +2,263 cells (+5.66%), tolerance 5%
    unit cells: FAIL units with no module of their own: sch_rearrange
    unit cells: FAIL unread statement in sch_rearrange: garbage here
    unit cells: FAIL the netlists hold 13 and 12 macros

With the tolerance of 5% on the command line, ``make unit-cells`` stopped
with an error as well.

5 Not run
=========

No other seed of synthesis was tried, and no layout of the current RTL was
built. The flat synthesis of the current RTL estimates a miss of 27.1 ps on
ideal clocks, from ``u_broadcast.pair_second`` (fanout 67) to
``u_broadcast.fill_valid[3][4]``. Whether placement repair closes it is not
shown by these runs.
