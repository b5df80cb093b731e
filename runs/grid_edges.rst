.. ----------------------------------------------------------------------------
.. grid_edges.rst
.. Grid at the die edges and SRAM clock latency, release 1.3
.. ----------------------------------------------------------------------------

==========================================================
Grid at the die edges and SRAM clock latency, release 1.3
==========================================================

1 Cause
=======

Release 1.2 (release run K, commit b7263d3) left three items open to an
integrator. Its drop met 2.4% at peak only for VDD bump origins outside 19.5
to 27.5 um in x, and sign-off's ``ir`` read 2.71% on VSS at (26, 16) um,
where the VSS column at x = 1 um fed no strap because the first VSS strap of
the mesh stood 9.7 um from the west die edge. The SRAM clock pins were hung
one tree level above their nearest leaf buffer, which put map bank 0 at the
root and moved map bank 1 by 138 ps between releases, and the row
``macro_clock_insertion`` stood in ``signoff/pending``. The ``drc`` draws had
never reached most of the edge windows where new straps would go. The RTL,
the locked testbench, the constraints and the power goal are those of
release 1.2, and only the layout changes.

2 Grid at the die edges
=======================

The M8 and M9 straps are carried across the core margin to 0.5 um from every
die edge, and three M9 straps are added at the west and east edges, VSS
outermost on both and VDD one mesh spacing inside the west one
(specification 10.3). Every M9 shape added joins its net's supply pin, so the
abstract shows every strap that a bump feeds. The plan first put a lone VDD
strap at the east. The review showed that VDD's highest figure of the release
1.2 map, 2.09% at (45, 40) um, came from the west VDD column falling just off
the die, and that the band from 47.48 to 49.74 um had never been solved, so
the west got a VDD strap and the east a VSS strap.

Built on its own (``build/grid``, commit 5ec7a33 flow), the change left the
placement, the clock tree and the routed DEF equal to release 1.2's in every
component and net. The ECO added 63 cells in place of 57, because the
router's extraction sees the M8 straps now over the west margin beside the
west pins' routes, where hold at FF before the ECO read -0.9 ps in place of
+0.4 ps. All the new hold cells stand within 23 um of the west edge.
Sign-off's ``power`` and ``ir`` on that layout (``build/signoff/grid-edges``)
read 74.547 mW and 1.9191% VDD, 1.7844% VSS at the design origin (release
1.2: 1.9131% and 1.7817%).

``make check-floorplan`` now holds every M8 and M9 shape of the supply to
0.5 um from the die edge, the edge straps to their places, and every M9
strap to its net's pin over its whole length. On release 1.2's DEF it fails
seven ways (73 M9 shapes on the die edge, the three edge straps missing, 73
straps outside the pins), and its two new damaged copies fail as they must.

3 Bump sources
==============

A pad now counts on a strap only where it covers the strap's width over
1.6 um of its length, and the generator reads the straps from the layout's
DEF in place of the mesh rule. At the design origin the corrected generator
gives release 1.2's source squares. At its worst origins it gives the
following (``make drop-estimate`` on the release 1.2 layout).

=============  =================  =================  ====================  ====================
VDD origin     VDD points,        VSS points,        VDD drop, old         VSS drop, old
               old / new          old / new          generator / new       generator / new
=============  =================  =================  ====================  ====================
(26, 16) um    96 / 96            64 / 64            1.8997% / 1.8997%     2.7143% / 2.7143%
(27, 16) um    96 / 96            64 / 64            1.8997% / 1.8997%     2.7143% / 2.7143%
(26, 15) um    96 / 96            64 / 64            1.9136% / 1.9136%     2.6773% / 2.6773%
(26, 17) um    96 / 96            72 / 64            1.9227% / 1.9227%     2.4764% / 2.6357%
=============  =================  =================  ====================  ====================

At (26, 17) um the old generator credited 8 VSS points at y = 0 from pads
spanning -16 to 0 um, which only touched the strap ends. Without them that
origin reads 0.16 point worse, and the release 1.2 map was optimistic at
y = 17 and 18 um for the same reason.

4 SRAM clock latency
====================

Each SRAM clock pin now has a target and a tolerance at SS and at FF, as an
offset from the mean clock arrival at the registers of its macro
(specification 2.4). The windows take the setup and hold of the inputs, the
gate enable and the read data at both corners, on release run K's database.
At SS the input hold binds the latest edge of every kind and the read-data
hold the earliest edge of the map banks, because the SRAM models keep one
typical table at every corner while the tree is 1.7 times slower at SS. The
clock tree stage taps each gate, and the demand table's buffer, on the
``core_clk`` tree net that brings its macro within its targets at both
corners, with ``func`` at SS and FF loaded and every tap connected and
measured again, within 100 um of the gate. ``make macro-clock-report``
compares every pin with its targets and lists its clock path, and fails on a
miss, on a clock other than ``core_clk`` and on any cell but a buffer between
the clock mux and the gate (its bad copies, one with 1 ps tolerances and one
with a gate moved below a register clock gate, fail as they must).

On release 1.2's database the report fails 14 pin corners (map bank 0 at SS,
13 pins at FF). On the release 1.3 layout every pin meets its targets.

===========================  ================  ================  ================  ================
Pin                          Release 1.2, SS   Release 1.3, SS   Release 1.2, FF   Release 1.3, FF
===========================  ================  ================  ================  ================
Egress banks 0 to 3          +6 to +24 ps      -45 to -28 ps     +3 to +21 ps      -29 to -12 ps
Ingress banks 0 to 3         -105 to -18 ps    -68 to -39 ps     -61 to -5 ps      -44 to -14 ps
Map banks 0 to 3             -199 to -21 ps    -132 to -96 ps    -121 to -13 ps    -92 to -56 ps
Demand table                 -29 ps            -68 ps            -15 ps            -43 ps
Targets, two-port banks      -25 ± 95 ps                         -75 ± 70 ps
Targets, map banks           -75 ± 75 ps                         -95 ± 50 ps
Target, demand table         -35 ± 70 ps                         -95 ± 70 ps
===========================  ================  ================  ================  ================

Release 1.2's figures are from the report as it stands now, with the
references of section 2.4. The nearest pin to an edge is egress bank 2 at FF,
-12.0 ps against the band's edge at -5 ps.

5 Build
=======

The first routes of the layout with the new taps left one gcell edge a track
over, below egress bank 2, whose read data pins face east while the logic
that reads them lies west of it, so its read data routes turn round the
bank's foot in the core margin on M2 and M4. At the shares of release 1.2
(0.20 on both) and at 0.15 one edge stayed over, and at 0.10 the global
route closed with no overflow. A region adjustment of the margin alone was
tried first, and not committed. It left 19 edges over, the margin's gcells
reading a capacity of three tracks in the congestion report.

The final layout (commit 86701bc) routed with no overflow and no router
violation: +66.3 ps of setup at SS, +5.1 ps of hold at FF and +14.1 ps at SS
on the router's extraction, with 103 cells added by repair on the global
routes and 37 by the ECO.

6 Map over the bump origins
===========================

``make drop-map`` re-runs the drop scripts of the power and drop run
``r13-ir`` (the final layout of commit 2ee9123, before the port hold cells of
section 7, 74.531 mW) with the bumps at other VDD origins. Within a band of
x between two band edges, where a strap's width enters or leaves a pad
column's cover, every pad covers the same straps, so one solve stands for
the band at each y. A band whose covered straps include those of another
band reads no worse than that band at any y, because one more ideal source
can only lower every node's drop, and it is skipped. In y, band edges lie
where a pad row's 1.6 um overlap with the strap ends begins or ends (13.2
and 19.1 um for VSS, 38.2 and 44.1 um for VDD), and each band is solved just
inside both of them and on a 5 um grid refined until neighbouring origins
differ by less than 0.1 point.

On release 1.2 that first pass read 2.6804% in the worst band, below the
2.7143% that an estimate at (26, 16) um gave in the same band. The solver
hangs each source square on one node of the strap, with nodes every 0.8 um,
and a V8 array joins the strap nodes within 0.4 um of its M8 strap, so the
drop steps by up to 0.17 point where a square's edge passes the outermost
joined node. Those link edges, 110 per band, are derived from the M8 straps
of the layout, and the bands within a window of the worst are solved on both
sides of each. On release 1.2 this found 2.7239% in that band, and a scan at
0.1 um found 2.7356% at 16.35 um inside one sub-band, 0.012 point above it.

On the release 1.3 layout, 76 x bands per rail reduce to 9 solved bands per
rail. The first pass took 274 solves, and the V8 link edges of the worst
band of each rail, VDD-62 and VSS-55, 438 more, 712 origins in all.

The following table gives each solved band, with its worst in the first
pass and, for the worst band of each rail, at the V8 link edges as well.
Every other band of x holds all the straps of one of these and reads no
worse than it.

=====  =======  ====================  ===========  ==================
Rail   Band     VDD origin x, um      First pass   With link edges
=====  =======  ====================  ===========  ==================
VDD    VDD-04   3.048 to 5.300        2.0594%
VDD    VDD-12   8.604 to 10.856       2.0683%
VDD    VDD-22   14.160 to 16.412      2.0671%
VDD    VDD-30   19.712 to 21.968      2.0519%
VDD    VDD-38   25.268 to 27.524      2.0344%
VDD    VDD-46   30.824 to 33.080      2.0263%
VDD    VDD-54   36.380 to 38.636      2.1201%
VDD    VDD-62   41.936 to 44.192      2.3189%      2.3369%
VDD    VDD-71   47.492 to 49.744      2.0474%
VSS    VSS-04   3.046 to 5.302        2.0984%
VSS    VSS-12   8.602 to 10.858       2.0990%
VSS    VSS-20   14.158 to 16.414      2.1329%
VSS    VSS-29   19.714 to 21.970      2.1104%
VSS    VSS-37   25.270 to 27.522      2.1260%
VSS    VSS-46   30.826 to 33.078      2.1297%
VSS    VSS-55   36.382 to 38.634      2.1347%      2.1516%
VSS    VSS-64   42.634 to 44.190      2.1296%
VSS    VSS-72   47.490 to 49.746      2.1133%
=====  =======  ====================  ===========  ==================

The worst band, VDD-62, reads above 2.3% only between y = 42.15 and
44.05 um, where the map gives 2.2893% to 2.3369%. Below the link edge near
y = 42.1 um the band reads at most 2.1544% (at 38.25 um), and from
y = 44.1 um the VDD row south of the block overlaps the strap ends and the
band falls to 2.0361%. In it the centre of the west VDD column stands 5.8 to
8.1 um west of the die, no VDD pad covers a
strap in the west 39 um, and only the VDD rows at y0 and y0 + 50 reach the
die, so the demand table in the south-west corner, the worst node at
(6.6, 23.3) um, draws its VDD current from the bump at (43, 44) um. The band
and the bands beside it that hold its straps and no other band's, from
41.924 to 46.878 um, are bounded only by it. The rule is therefore the box
41.9 <= x0 <= 46.9 um, 42.0 <= y0 <= 44.1 um, on band edges rounded outward,
and outside it the map reads at most 2.1544%. The link edges raised the
worst of the two refined bands by 0.018 and 0.017 point, so the bands
solved in the first pass alone are expected within about 0.02 point of
their figures, all under 2.2%.

No grid change was made for the box. No strap can serve it: a pad must
overlap a strap to feed it, and at these origins no VDD pad overlaps the
west 39 um of the die, whatever straps stand there. Only a mesh of lower
resistance from x = 40 um to the south-west corner could lower the drop,
and the deck caps the width and the spacing of the M8 and M9 straps (run
record *Drop against the bump origin*). That was not tried on this layout.
The M9 straps were later widened to the deck's limit for the box (run
record *Wider M9 straps for every bump origin, release 1.3*), and release
1.3 was made again from that layout.

Sign-off's own ``ir`` check (``make ir-origin``, on the final layout with
the port hold cells) at the three worst origins of the map and run N at the
design origin read as follows.

=====================  ===================  ===================  ==========
VDD origin             VDD                  VSS                  Verdict
=====================  ===================  ===================  ==========
(43.064, 43.55) um     2.3369%              2.0394%              pass
(43.064, 44.05) um     2.3189%              2.0463%              pass
(43.064, 43.95) um     2.3171%              2.0439%              pass
(12.5, 6.5) um, run N  1.9657%              1.9287%              pass
=====================  ===================  ===================  ==========

Each gave the map's figure to the last digit, with the worst node at the
demand table, (6.6, 23.3) um. All pass the 2.4% of the check, and the three
worst lie above the 2.3% that the rule keeps, so the rule stands.

7 Hold of the port inputs
=========================

The first whole run of the layout of commit 2ee9123 failed ``slack`` on one
endpoint, in ``func`` and ``mbist`` at SS.

.. code-block:: text

   fail hold/func/SS: -0.000418 ns (at least 0), scan_in[2] to u_intake.g_queue[6].g_entry[5].entry[11]$_DFF_P_/SI; 1 of 21035 endpoints miss, by 0.000418 ns in all

The router's extraction read +14.1 ps of hold at SS at worst. The port
budgets count from a register that the constraints pick near the mean clock
arrival, and sign-off picks it at each corner alone
(``u_intake.g_queue[10].g_entry[5].entry[7]`` at SS), while the flow, with
both corners loaded, picks one register for both
(``u_broadcast.cm_off[0]``), which arrives later at SS. The ECO stage now
keeps 20 ps of hold on every path from an input port, with a delay cell
ahead of each endpoint that has less and 100 ps of setup to spare. It placed
46 cells. The final layout keeps +23.6 ps of hold at SS and +5.9 ps at FF on
the router's extraction, and setup is unchanged at +66.3 ps.

8 Whole run L
=============

Whole run L (``make signoff SIGNOFF_FLAGS=--record`` on commit eb4f7fe) ended
``SIGNOFF PASS`` with 29 checks, and the project's checks and the floorplan
checks passed. The following lines are from it.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1540 s
   PASS  power        5 of 5 items passed, 2690 s
   PASS  ir           2 of 2 items passed, 3103 s
   PASS  gatesim      24 of 24 items passed, 3132 s
   PASS  drc          3 of 3 items passed, 3174 s
   PASS  mutants      2 of 2 items passed, 3325 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS monetite_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record

   pass setup/func/SS: 0.072207 ns (at least 0), u_csr.event_count[7][1]$_SDFFE_PP0P_/QN to u_csr.event_count[7][31]$_SDFFE_PP0P_/D
   pass hold/func/SS: 0.022383 ns (at least 0), u_intake.g_queue[12].g_entry[4].entry[20]$_DFF_P_/QN to u_intake.g_queue[11].g_entry[0].entry[21]$_DFF_P_/SI
   pass hold/func/FF: 0.00514 ns (at least 0), u_intake.issue_stamp[7]$_DFFE_PP_/QN to u_select.op_stamp[7]$_DFFE_PP_/D
   pass drop/VDD: 1.9657 % (at most 2.4), 13.8 mV at clkbuf_leaf_0__10633_ (88.776, 80.73)
   pass drop/VSS: 1.9287 % (at most 2.4), 13.5 mV at clkbuf_leaf_0__10633_ (88.776, 80.46)
   pass power_mw: 74.531 (at most 74.7)

The drop at the design origin rose from 1.9131% and 1.7817% to 1.9657% and
1.9287%. As in release 1.2, both rails' worst point is the clock buffer
``clkbuf_leaf_0__10633_``, whose net now also takes the taps of the four map
banks' gates (section 4). The power
is 74.531 mW against the 74.7 mW goal (74.547 mW in release 1.2). The paths
between ``core_clk`` and ``ctl_clk`` keep +9.0 ps of hold from ``core_clk``
to ``ctl_clk`` and +21.1 ps back at FF, and 390.4 ps and 367.0 ps of setup
at SS, with the 20 ps skew budget (``make domain-slacks``). The SRAM clock
report on the final layout: every pin within its targets at SS and FF,
clock paths on ``core_clk`` through buffers alone, slew at most 34.8 ps at
SS, enable setup at least 149.4 ps at SS, input hold at least 33.7 ps at FF,
no hold cell on an SRAM input.

9 DRC over the edge windows
===========================

Sign-off's ``drc`` check draws 62 of the die's 308 windows by its seed. The
new straps lie in the windows of the edge columns 0 and 21 and the edge rows
0 and 13, 68 windows in all. ``make drc-seeds`` starts the check with each
seed of a range, stops it once its window files are cut and before the deck
runs, places the files on the grid of 22 by 14 windows, and chooses the
seeds in the order that adds the most edge windows. A start that ends before
its cut or a window file that cannot be placed stops it (``make
drc-seeds-bad``). Seeds 1 and 2 drew the same windows, in the same order, on
the GDS of the grid-only build and on release 1.2's, although 10 of the
window files differed, and every full draw drew the windows of its short
start, so the search was made on the GDS of the grid-only build
(``build/grid``). Seeds 1 to 170 reached all 68 edge windows, and 22 seeds,
117, 116, 77, 169, 170, 49, 145, 24, 20, 4, 42, 66, 11, 39, 41, 69, 46,
52, 62, 57, 74 and 156 in that order, cover them all and 272 of the 308
windows.

A full draw took about 70 minutes at one job on the loaded machine. The
following table gives the draws made on the release GDS (the working build
of run L, equal to the release run's DEF), with the markers by kind.

The following lines are from ``make drc-windows`` over the default draw of
run L and the four draws made, in the order of the search (column
``straps`` counts markers of M8, M9, V8 and V9 rules).

.. code-block:: text

     # run                                      status windows markers  stock straps  new covered
     1 build/signoff/monetite_sch               pass        62       0  82950      0   62      62
     2 build/signoff/drc13/drc-seed117          pass        62       0  82080      0   42     104
     3 build/signoff/drc13/drc-seed116          pass        62       0  82420      0   37     141
     4 build/signoff/drc13/drc-seed77           pass        62       0  83531      0   17     158
     5 build/signoff/drc13/drc-seed169          pass        62       0  81693      0   13     171

The stock markers lie in 14 rules: V7.M8.AUX.2 (51,499 to 53,096 a draw),
V5.M6.AUX.2, V6.M7.AUX.2, V4.M5.AUX.2, M1.S.2, LIG.S.4-5, M4.S.5,
V2.M3.AUX.2, M5.S.5, V0.S.1, GATE.S.1, M4.S.3, M4.S.4 and V1.S.4 (0 or 1 a
draw, a rule that run K's draw did not show). Four draws were started for
the next seeds, 170, 49, 145 and 24, and stopped after 45 minutes with a
quarter of their windows done, so that the release run could finish.

No draw reported a judged marker, and none a marker of an M8, M9, V8 or V9
rule. The five draws covered 171 of the 308 windows and 36 of the 68 edge
windows. The following 32 edge windows, as (column, row), were reached by
the search but not drawn on the release GDS, and are not checked by the
deck in this release:

.. code-block:: text

   (0,0) (0,2) (0,3) (0,6) (0,10) (0,11) (0,13) (2,0) (5,0) (6,0) (10,0) (11,0) (13,0) (14,0) (14,13) (16,0) (18,0) (18,13) (19,0) (20,0) (21,0) (21,1) (21,3) (21,4) (21,5) (21,6) (21,7) (21,8) (21,10) (21,11) (21,12) (21,13)

They hold the ends of the M9 straps and the M8 straps over the core margin
(rows 0 and 13), the west VSS and VDD edge straps (column 0) and the east
VSS edge strap (column 21), with the cells, pins and signal wires under
them. The positions, widths and clearance of every supply strap are held by
the floorplan check on the whole die, and the same strap shapes in the
windows drawn gave no marker of any M8, M9, V8 or V9 rule.

10 Before and after
===================

The following table compares release 1.2 (release run K) with release 1.3
(whole run L and the release run N, which rebuilt the same layout). Figures
that rest on the typical-only SRAM views are estimates.

=========================================  ===========================  ===========================
Figure                                     Release 1.2                  Release 1.3
=========================================  ===========================  ===========================
Drop at the design origin, VDD / VSS       1.9131% / 1.7817%            1.9657% / 1.9287%
Worst drop over the bump origins           2.7143% (VSS) at (26, 16)    2.3369% (VDD) at
                                           um, sign-off's ``ir``        (43.064, 43.55) um
Bump rule on the VDD origin                x outside 19.7 to 27.6 um    not in 41.9 <= x <= 46.9 um
                                           at any y (stated as 19.5 to  with 42.0 <= y <= 44.1 um
                                           27.5 um)
SRAM clock pins within their targets       7 of 21 at both corners      21 of 21
                                           (14 pin corners missed)
Map bank clocks, offset SS / FF            -199 to -21 / -121 to -13    -132 to -96 / -92 to -56 ps
                                           ps
Worst hold at SRAM inputs, FF              8.4 ps (enable pins not      33.7 ps (enable pins
                                           counted)                     counted)
Hold cells on SRAM inputs                  3                            0
Enable setup at the gates, SS              180.5 ps                     149.4 ps
Worst setup, SS                            +79.1 ps                     +72.2 ps
Worst hold, FF / SS                        +4.9 ps / +24.4 ps           +5.1 ps / +22.4 ps
Power over the rebuild (goal 74.7 mW)      74.547 mW                    74.531 mW
Cells placed                               45,113                       44,524
SLVT share                                 3.17%                        0.96%
Cell area                                  7,233.98 um2                 7,217.71 um2
Wire length                                489,384 um                   484,188 um
=========================================  ===========================  ===========================

11 Not checked
==============

The map and the ``ir`` check at its worst origin ran on the layouts named in
section 6, the map on the power and drop run before the 46 port hold cells
of section 7, whose sign-off ``ir`` at the design origin read the same
figures as run L. Only two bands were solved at every V8 link edge, and
those edges were counted from the die's south edge. The M9 straps of this
layout end 0.5 um inside the die, and the solver's first node lies half a
spacing above a strap's own end, so every link edge of this record lies
0.3 um from the origins solved for it and the steps at the link edges were
not sampled (run record *Wider M9 straps for every bump origin, release
1.3*, section 6). The solver's node spacing along M9 rests on its network
as read once. The DRC
draws cover the windows listed in section 9 and no more, and no DRC has
been run across the outline with a neighbour in place. The SRAM latency
windows rest on typical-only SRAM models at every corner.

Two items stay open after the release, as rows of ``signoff/pending``: the
box of bump origins where the map reads up to 2.3369% against the 2.3% that
would withdraw the rule (``bump_origin_box``), and the 32 edge windows not
yet drawn (``drc_edge_windows``). Neither is judged by a sign-off check of
the release, which passes the drop at the design origin and its own 62 DRC
windows. Both were taken up again on the layout with wider M9 straps (run
record *Wider M9 straps for every bump origin, release 1.3*).
