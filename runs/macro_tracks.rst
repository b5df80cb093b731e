.. ----------------------------------------------------------------------------
.. macro_tracks.rst
.. SRAM pin columns placed off the M5 tracks
.. ----------------------------------------------------------------------------

==============================
SRAM pin columns and M5 tracks
==============================

1 Cause
=======

Every pin of the three fakeram views is a 0.024 um square on M4 at x 0 to
0.024 um of its LEF, so an unmirrored macro has its pin column centred
0.012 um east of its origin. The M5 tracks lie at 0.012 um plus multiples of
the 0.048 um pitch. The floorplan put every macro origin on a 0.432 um step
from the core edge at 2.16 um, and both are multiples of 0.048 um, so the
whole pin column of each unmirrored bank lay on one M5 track. The mirrored
banks have their column 0.012 um inside the east edge, where the nearest M5
track stands 0.016 um further east (0.022 um for the demand table).

On the columns that lie on a track, the router takes each pin up to that one
track, and the vias and M5 stubs of neighbouring pins collide. The route
stage therefore blocked M5 over the six columns of the unmirrored banks
(ingress banks 0 and 2, map banks 0 to 3), as *Back end and first sign-off
runs*, section 3, describes.

The cause was measured again on the current netlist. The placed and tree
database of the run with the blockage was routed by the route stage without
it, which left 660 router violations. 658 of them lie on the pin columns of
the two ingress banks, at x = 18.576 um and 50.544 um, and 606 are on M4.
The following table gives their kinds.

==================================  =====
Kind                                Count
==================================  =====
Metal spacing                       348
Short                               172
End-of-line keep-out                124
Cut spacing                         8
End-of-line spacing                 6
Corner spacing, cut short           2
==================================  =====

The map banks have their columns on tracks too but gave no violation,
because their pins stand 0.288 um apart against 0.144 um on the register
files.

2 Fix
=====

The floorplan now moves a macro west by whole sites (0.054 um) until the
nearest M5 track to each of its pins lies on the side of its pin edge, at
least ``MACRO_PIN_CLEARANCE`` (0.016 um) from the pin centre, as on the
mirrored register files. The six unmirrored banks move by five sites
(0.270 um), which leaves the nearest track 0.018 um west of their pins,
0.006 um outside the macro edge. Each still stands flush with the south core
edge and on the placement site grid. The row goes on from the unmoved place,
so no other macro moves, and only the channel in front of each moved bank's
pins narrows, by 0.270 um. The narrowest channel is 7.22 um, against the
specification's 5.4 um. The M5 blockage is removed from the route stage.

The floorplan log gives::

    macro channels 7.39 um, selector channel 14.78 um
    macro pins: 6 macros moved west off the tracks above, pins at least 0.016 um from a track

A first version moved the banks three sites east instead and held the moves
back from the channels, which narrowed every channel to 7.27 um. All but
three macros then moved, by up to 1.03 um, and the placement came out worse
(setup +53.2 ps at placement against +92.5 ps, 2,727 hold cells at the tree
stage against 1,781). Its global route stopped the route stage with gcells over
capacity, under map bank 1, where egress bank 2's read nets ran west below
the macro::

    route: 6 gcells over capacity after repair
    route: 9 gcells over capacity after a full route

The westward move keeps every other macro in place, and routes.

3 Runs
======

Every run used the netlist of the RTL after its freeze (commit 7c1baf9) and
4 threads, through ``make route`` and then ``make eco final``. The following
table lists them.

==============  ========  ===================================================
Run             Commit    Layout
==============  ========  ===================================================
blocked         300c7b7   banks on the 0.432 um step, M5 blocked over six
                          pin columns
on track        bba223a   the placed and tree database of blocked, routed
                          without the blockage (route stage only)
east            0b95dee   unmirrored banks three sites east, no blockage
after           bba223a   unmirrored banks five sites west, no blockage
==============  ========  ===================================================

The following table compares them. Slack is in ps, from the flow's own
extraction, setup at func SS and hold as the worst of all six scenes.

==================================  =========  =========  =========  =========
Figure                              blocked    on track   east       after
==================================  =========  =========  =========  =========
M5 blockages                        6          0          0          0
Gcells over capacity after repair   0          0          6          1
Gcells over after a full route      --         --         9          0
Router violations, route            0          660        not run    0
Router violations, ECO              0          not run    not run    0
Cells added on global routes        107        84         513        322
Setup slack, route                  +133.1     +132.7     +97.3 (1)  +148.0
Hold slack, route                   +0.8       +1.0       +3.3 (1)   -2.9
Setup slack, final                  +133.1     --         --         +148.0
Hold slack, final                   +3.3       --         --         +3.2
Design area, final (um2)            15,646     --         --         15,674
Route stage time                    173 s      215 s      162 s      245 s
==================================  =========  =========  =========  =========

(1) After repair on global routes, where the stage stopped.

The negative hold slack of the after run at the route stage (shift FF) is
repaired by the ECO, as in every earlier run. These lines are from the after
run::

    route: 1 gcells over capacity after repair
    route: 0 gcells over capacity after a full route
    route: 0 router violations, 0 antenna violations
    eco: 11 cells added or resized, 22 nets touched
    eco: 0 router violations, 0 antenna violations
    final: func_slow    setup  wns    148.0 ps  tns        0.0 ps
    final: func_fast    hold   wns      3.2 ps  tns        0.0 ps

The final DEF of the blocked run holds six M5 blockages and that of the after
run none.

4 Checks
========

The floorplan stops where no move of less than one step clears the pins.
With ``MACRO_PIN_CLEARANCE`` raised to 0.030 um, which no site position
reaches, it failed as it must::

    no shift of less than 0.432 um keeps the pins of u_demand_ram.u_ram 0.030 um from the tracks above

``make check-floorplan`` passes on the after placement, with every macro
flush with the south core edge, in its row order and orientation, and every
channel at least 5.4 um wide. The early sign-off run (``make early``) on the
after placement ended ``SIGNOFF PARTIAL`` with lock, placement (taps),
exceptions, constrained and sdc passed.

Sign-off also judged the final layout of the after run with
``--only macros,placement,routing,slack -j 4``, which took 24 minutes. All
four checks passed, among them the macros inside the die without overlap and
the routing rules of the technology LEF on every net::

    PASS  placement    4 of 4 items passed, 35 s
    PASS  routing      6 of 6 items passed, 767 s
    PASS  macros       15 of 15 items passed, 1128 s
    PASS  slack        54 of 54 items passed, 1449 s
    figures: die_area_um2=28012 core_area_um2=26545 cell_area_um2=7283.1 wire_length_um=5.0455e+05 period_ns=1.12 setup_slack_ns=0.15408 hold_slack_ns=0.002682

Sign-off's worst setup slack is +154.1 ps (func SS) and its worst hold slack
+2.7 ps (func SS, from ``scan_in[9]``).

5 Not checked
=============

The setup gain of the after run (+148.0 ps against +133.1 ps) is not owed
to the fix. The east run shows that a move of a few tenths of a micron
changes placement, and with it setup, by tens of ps either way. The after
run also took 322 repair cells on global routes against 107, and 1,953 hold
cells at the tree stage against 1,781. No whole sign-off run has been made
on the new layout, so DRC, LVS, the drop and the gate simulation are not
judged on it, and its hold margin (+2.7 ps in sign-off) is as thin as
before. The blocked run was not judged by sign-off, so the two are compared
on the flow's figures alone.
