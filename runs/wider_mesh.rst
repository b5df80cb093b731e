.. ----------------------------------------------------------------------------
.. wider_mesh.rst
.. Wider M9 straps for every bump origin, release 1.3
.. ----------------------------------------------------------------------------

===================================================
Wider M9 straps for every bump origin, release 1.3
===================================================

1 Cause
=======

The first release 1.3 layout (release run N, commit 23dab27) met the 2.3%
that withdraws the bump rule at every VDD bump origin but a box of
41.9 <= x0 <= 46.9 um and 42.0 <= y0 <= 44.1 um, where the map and
sign-off's ``ir`` read up to 2.3369% (*Grid at the die edges and SRAM
clock latency, release 1.3*, section 6). In the box the west VDD column
stands off the die and only two VDD rows reach it, so the demand table in
the south-west corner draws its VDD current from the bump at (43, 44) um. No
strap placement helps there, since no VDD pad overlaps the west 39 um. Only
a lower resistance on the way from that bump to the corner can.

2 Where the drop lies
=====================

The drop script of the worst origin of that map was solved again with the
resistance of some layers scaled, all else as in the map (power and drop
run ``r13-ir``, one solve each). The worst node is the demand table's
supply pin at (6.6, 23.3) um unless stated.

=====================================================  ==========  ===========
Layers scaled                                          Factor      Worst drop
=====================================================  ==========  ===========
none                                                   1           2.3369%
M8, M9, V8, V9                                         0.5         1.9516% (a
                                                                   clock buffer
                                                                   at (88.8,
                                                                   80.7) um)
M5, M6, M7, V5, V6, V7                                 0.5         2.0033% (the
                                                                   same buffer)
M1 to M4, V1 to V4                                     0.5         2.2547%
M8 and M9                                              0.9         2.1984%
M9                                                     0.9         2.2684%
M8                                                     0.9         2.2650%
=====================================================  ==========  ===========

The path from the bump to the corner runs mostly in M8 and M9, where each
tenth of resistance removed takes about 0.07 point from either layer. The
deck wants 1 um between M8 or M9 edges longer than 1 um, and a VDD and a VSS
strap stand half a mesh pitch (2.778 um) apart, so the straps can widen from
1.6 um to 1.778 um at the mesh's own pitch. The change takes 1.776 um, a
tenth less resistance, and leaves the pitch, the bump landing and the edge
rule as they were.

3 Both layers widened
=====================

With 1.776 um on M8 and M9 (commit 262d03b, sources and views b09073d), the
flow ran clean: 0 router violations, every SRAM clock pin within its targets
and +120.5 ps of setup at SS on the router's extraction. But every cell
moved: 39,346 of the 63,952 cell names that both layouts share stand
elsewhere. A build with the V7 arrays held at the 21 rows of release 1.3
moved as many (39,354), and one with M9 alone widened moved none. The
placer's routing estimate counts M8's horizontal capacity: with the V7
arrays held, its first estimate read 1.171 of the target at the top 1%
against 1.172, and the timing-driven placement took another path from
there.

Whole run O on that layout (``--record``) passed every check but one.

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 74.707 (at most 74.7)
   SIGNOFF FAIL monetite_sch (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

The new clock tree has 296 leaf buffers against 221, most of them BUFx4
where release 1.3 had BUFx8, and its buffers draw 2.811 mW over the rebuild
against 2.644 mW. Setup rose to +133.6 ps, but the power goal of release 1.2
stays, so M8 went back to 1.6 um (commit 6863078) and the row of run O in
``runs/signoff.csv`` was not kept.

4 M9 alone widened
==================

With M9 at 1.776 um and M8 at 1.6 um, the placement, the clock tree (the
cell list of the tree stage's DEF and every SRAM clock tap) and the router's
timing equal those of the first release 1.3 layout. The ECO adds the same 46
port delay cells and 82 cells in all (83 before), and the final timing
summary is the same to 0.1 ps. The V8 arrays are 14 by 16 cuts, the edge
straps stand at x = 0.500 um (VSS), 3.278 um (VDD) and 209.458 um (VSS),
and the bump sources, 156 VDD and 132 VSS points, are those of the first
widened build. ``make check-floorplan-final`` passes and its damaged copies
fail.

5 Whole run P
=============

Whole run P judged the layout of commit 87a1004 (``--record``). It ended
``SIGNOFF PASS`` with 29 checks, and its figures became the row of
``runs/signoff.csv`` at commit 06353fb, against which the release run
compares.

.. code-block:: text

   pass total: 74.53 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 1.9516 % (at most 2.4), 13.7 mV at clkbuf_leaf_0__10633_ (88.776, 80.73)
   pass drop/VSS: 1.9267 % (at most 2.4), 13.5 mV at clkbuf_leaf_0__10633_ (88.776, 80.46)
   pass setup/func/SS: 0.072203 ns (at least 0), u_csr.event_count[7][1]$_SDFFE_PP0P_/QN to u_csr.event_count[7][31]$_SDFFE_PP0P_/D
   pass hold/func/FF: 0.005154 ns (at least 0), u_intake.issue_stamp[7]$_DFFE_PP_/QN to u_select.op_stamp[7]$_DFFE_PP_/D
   pass power_mw: 74.53 (at most 74.7)

The drop at the design origin fell from 1.9657% to 1.9516% on VDD and from
1.9287% to 1.9267% on VSS. Power, timing, cells and wire length are those of
the first layout: 74.5303 mW against 74.531, +72.2 ps of setup, +5.2 ps of
hold at FF and +22.4 ps at SS, 7,217.65 um2 of cells and 484,187 um of
wire. The release run Q rebuilt the layout from a fresh clone of 06353fb
and read every figure of run P again (*Release 1.3, release sign-off runs N
and Q*).

6 Map over the bump origins
===========================

``make drop-map`` re-ran the drop scripts of a whole run's ``ir`` check at
every band of the pitch (``DROP_IR`` at the run's ``ir`` folder,
``MAP_FLAGS`` given below), with the sources of each origin from the
corrected generator and its 1.776 um least overlap. The figures below come
from the script of commit 4561042 on run R, a rebuild of commit 06353fb in a
clone with an empty build folder (``make release``, ``SIGNOFF PASS`` with 30
checks under the release bars in 21 minutes), whose sign-off ``record``
check found every recorded figure equal to run Q's. These lines are from
run R's summary.

.. code-block:: text

   PASS  power        5 of 5 items passed, 544 s
   PASS  ir           2 of 2 items passed, 694 s
   PASS  drc          3 of 3 items passed, 829 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS monetite_sch: 30 passed; not applicable: frozen, antenna, levels, faults

A strap now enters or
leaves a pad 7.112 um from its centre, so the x bands are 2.43 um wide where
they were 2.26 um, and the y band edges lie at 13.024 and 19.276 um for VSS
and 38.024 and 44.276 um for VDD (specification 10.3). Of the 76 x bands of
each rail, 67 hold the straps of another band and are skipped by the bound,
and 9 are solved.

The first pass and its refinement took 261 origins, the design origin
among them, and gave 1.9516% (VDD) and 1.9267% (VSS) at the design origin,
equal to sign-off's. The bands were then solved on both sides of each of
their 144 V8 link edges, 288 more origins a band, in the order of their
first-pass worst. Maps with ``--reuse`` and ``--window`` from 0 to 0.098
took in VDD-62, VSS-55, VSS-46, VSS-64, VSS-37 and VSS-20, and maps with
``--reuse`` and ``--bands``, each in a folder of its own that links the
solved origins, took in VDD-12, VSS-04, VSS-12, VSS-29 and VSS-72. These
are the 11 bands whose first pass plus the bound's 0.25 point (below)
exceeds 2.3%. The map then held 3,429 origins. On this machine a solve
took about 50 seconds at one thread, and 12 to 15 ran side by side. A map
over all 11 bands at once stopped when the solver's current files filled
the disk. The 15 empty results that it left were deleted and solved again,
every other result then in the folder held all 119,920 nodes, and the later
solves ran with the disk a third full.

The link edges rest on the solver's nodes along each M9 strap. The network
that the solver writes for run Q's database, with VDD at the design origin,
holds those nodes 0.8 um apart from 0.9 um up, half a spacing above the
strap's south end, which lies 0.5 um inside the die. An earlier map of this
record counted them from the die's south edge, at 0.4 um and up, as on
release 1.2, whose straps reach that edge. Each of its link edges lay
0.3 um from the two origins solved beside it, so its steps went unsampled.
It read 2.2334% at (43.064, 43.462) um and solved the link edges of VDD-62,
VSS-55 and VSS-46 only, and its figures are replaced by those below. The
corrected script counts the nodes from each strap's own end (review
row 46).

The map's bound for a band left out of the link edges is its first-pass
worst plus 0.25 point: up to 0.17 point of step where a source square
gains or loses its V8 array, and about 0.08 point of spread between the
link edges. The following table gives every solved band, its worst in the
first pass, and its worst with the link edges where they were solved, or
else the bound.

=====  =======  ====================  ===========  ===============  ==========
Rail   Band     VDD origin x, um      First pass   With link edges  Bound
=====  =======  ====================  ===========  ===============  ==========
VDD    VDD-04   2.960 to 5.388        2.0446%                       2.2946%
VDD    VDD-12   8.516 to 10.944       2.0526%      2.0780%
VDD    VDD-22   14.072 to 16.500      2.0486%                       2.2986%
VDD    VDD-30   19.624 to 22.056      2.0317%                       2.2817%
VDD    VDD-38   25.180 to 27.612      2.0124%                       2.2624%
VDD    VDD-46   30.736 to 33.168      2.0039%                       2.2539%
VDD    VDD-54   36.292 to 38.724      2.0189%                       2.2689%
VDD    VDD-62   41.848 to 44.280      2.1933%      2.2340%
VDD    VDD-71   47.404 to 49.832      2.0341%                       2.2841%
VSS    VSS-04   2.958 to 5.390        2.0780%      2.0780%
VSS    VSS-12   8.514 to 10.946       2.0774%      2.0774%
VSS    VSS-20   14.070 to 16.502      2.0956%      2.1076%
VSS    VSS-29   19.626 to 22.058      2.0900%      2.0900%
VSS    VSS-37   25.182 to 27.610      2.1080%      2.1140%
VSS    VSS-46   30.738 to 33.166      2.1149%      2.1206%
VSS    VSS-55   36.294 to 38.722      2.1167%      2.1220%
VSS    VSS-64   42.458 to 44.278      2.1084%      2.1089%
VSS    VSS-72   47.402 to 49.834      2.0931%      2.0931%
=====  =======  ====================  ===========  ===============  ==========

The worst origins are in VDD-62, where the west VDD column stands just off
the die and only two VDD rows reach it, the corner that held the box of the
first release 1.3 layout. There the map reads 2.2340% at (43.064, 43.438) um
against 2.3369% before, so the wider M9 straps took about 0.10 point off the
worst origin, more than the 0.07 point that section 2 gave for M9 alone. The
link edges raised VDD-62 by 0.041 point, VDD-12 by 0.025 point and the VSS
bands by 0.012 point at most (VSS-20), and the worst VSS origin reads
2.1220% at (37.508, 14.438) um in VSS-55. Every origin solved reads at most
2.2340%, and the bound of each of the seven bands left at their first pass,
all of VDD, is at most 2.2986% (VDD-22). Every origin of the pitch is
therefore held to the 2.3% that leaves 0.1 point of the specification's
2.4% for the origins between samples, and the block needs no bump rule.

7 Sign-off's drop at the worst origins
======================================

Sign-off's own ``ir`` check (``make ir-origin``) ran at the three worst
origins of the corrected map on run R's layout, with the sources that its
configuration copy takes from the same generator.

=====================  ===========  ===========  ===========  ==========
VDD origin             Map, VDD     VDD          VSS          Verdict
=====================  ===========  ===========  ===========  ==========
(43.064, 43.438) um    2.2340%      2.2339%      2.0210%      pass
(43.064, 43.562) um    2.2327%      2.2327%      2.0229%      pass
(43.064, 43.838) um    2.2080%      2.2080%      2.0169%      pass
(12.5, 6.5) um, run R  1.9516%      1.9516%      1.9267%      pass
=====================  ===========  ===========  ===========  ==========

Each run took about 9 minutes at two jobs and put the worst VDD node at the
demand table's supply pin, (6.625, 23.328) um, and the worst VSS node at the
clock buffer at (88.776, 80.46) um. The map's figure and sign-off's differ
by 0.0001 point at most. The earlier map's worst origins, (43.064, 43.462)
and (43.064, 43.862) um, read 2.2336% and 2.2079% in the same check on run
Q's layout, and the first layout's worst origin, (43.064, 43.55) um, read
2.2329% on the build of whole run P.

8 DRC over the edge windows
===========================

The 22 seeds of the search in run record *Grid at the die edges and SRAM
clock latency, release 1.3*, section 9, were drawn in full on run Q's GDS,
one job each, up to nine at a time, each in about 67 minutes. The search
was made on the GDS of the grid-only build, and there the 22 seeds reached
all 68 edge windows. The following lines are from ``make drc-windows`` over
run Q's own draw (row 1, in its clone) and the 22 further draws.

.. code-block:: text

     # run                                      status windows markers  stock straps  new covered
     1 build/signoff/monetite_sch               pass        62       0  82950      0   62      62
     2 build/signoff/drc14/drc-seed117          pass        62       0  82080      0   42     104
     3 build/signoff/drc14/drc-seed116          pass        62       0  82420      0   37     141
     4 build/signoff/drc14/drc-seed77           pass        62       0  83531      0   17     158
     5 build/signoff/drc14/drc-seed169          pass        62       0  81693      0   13     171
     6 build/signoff/drc14/drc-seed170          pass        62       0  79289      0   14     185
     7 build/signoff/drc14/drc-seed49           pass        62       0  81653      0   14     199
     8 build/signoff/drc14/drc-seed145          pass        62       0  84430      0    8     207
     9 build/signoff/drc14/drc-seed24           pass        62       0  77770      0   10     217
    10 build/signoff/drc14/drc-seed20           pass        62       0  79881      0    7     224
    11 build/signoff/drc14/drc-seed4            pass        62       0  83277      0    6     230
    12 build/signoff/drc14/drc-seed42           pass        62       0  83007      0    6     236
    13 build/signoff/drc14/drc-seed66           pass        62       0  82015      0    4     240
    14 build/signoff/drc14/drc-seed11           pass        62       0  82107      0    3     243
    15 build/signoff/drc14/drc-seed39           pass        62       0  81542      0    5     248
    16 build/signoff/drc14/drc-seed41           pass        62       0  82150      0    2     250
    17 build/signoff/drc14/drc-seed69           pass        62       0  82799      0    4     254
    18 build/signoff/drc14/drc-seed46           pass        62       0  86147      0    3     257
    19 build/signoff/drc14/drc-seed52           pass        62       0  81060      0    3     260
    20 build/signoff/drc14/drc-seed62           pass        62       0  82079      0    3     263
    21 build/signoff/drc14/drc-seed57           pass        62       0  82026      0    2     265
    22 build/signoff/drc14/drc-seed74           pass        62       0  84644      0    2     267
    23 build/signoff/drc14/drc-seed156          pass        62       0  80974      0    1     268

No draw reported a judged marker, and none a marker of an M8, M9, V8 or V9
rule. The stock markers, 77,770 to 86,147 a draw, lie in the 14 rules of
the first layout's draws and in LIG.LISD.S.7, which four draws (seeds 49,
52, 62 and 156) showed with 4 markers in one cell at (2.3, 57.6) um, in
window (0, 6). Both edges of each of the four lie inside the outline of
the design's only tie cell, the TIELOx1 at (2.268, 57.51) um that drives
bit 0 of ``axi_bresp`` and ``axi_rresp``, so they come from the cell's own
layout. Sign-off counts that rule among those that stock blocks break too
and does not judge it.

The 23 draws covered 268 of the 308 windows and 67 of the 68 edge windows.
On this GDS no seed of the 22 drew window (11, 0), x 105.87 to 115.49 um
and y 0 to 9.45 um, which holds the south core margin with the M9 strap
ends and part of the black box of egress bank 1, its pin channel and the
M8 straps at y 5.700 to 7.300 um (VDD) and 8.478 to 10.078 um (VSS). A
further search of ``make drc-seeds`` on this GDS placed seeds 171 to 218
without reaching it. Run R, ``make release`` on commit 06353fb in a clone
with an empty build folder, rebuilt the release layout equal to run Q's
(section 6). A search of seeds 219 to 400 on its GDS, two short starts at a
time, reached 66 of the 68 edge windows, and (11, 0) with seeds 281, 307, 334 and 379. Seed 334,
which the search's greedy cover chose first, was then drawn in full on
run R's GDS in 28 minutes at one job. The following lines are from
``make drc-windows`` over run R's own draw, the same 62 windows as run Q's,
and that draw.

.. code-block:: text

     # run                                      status windows markers  stock straps  new covered
     1 /work/rel13q/build/signoff/monetite_sch  pass        62       0  82950      0   62      62
     2 /work/rel13q/build/signoff/drc-seed334   pass        62       0  80249      0   44     106

The draw's own summary read as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1659 s
           note: the deck ran on 62 of the die's 308 windows; --seed draws others
           note: 80249 markers lie in 13 rules that stock blocks break too, and are not judged

Seed 334 reported no judged marker and none of an M8, M9, V8 or V9 rule.
Its 80,249 stock markers lie in 13 of the 14 rules of the earlier draws.
It drew (11, 0), (10, 3) and (11, 4), which no earlier draw had reached, so
the 24 draws cover 271 of the 308 windows and all 68 edge windows. The 37
windows never drawn are these, as (column, row).

.. code-block:: text

   (2,2) (3,4) (6,1) (6,2) (7,10) (7,12) (8,6) (8,12) (10,2) (10,5) (10,6) (10,8) (11,1) (11,2)
   (13,2) (13,4) (13,6) (13,8) (14,2) (17,2) (17,3) (17,5) (18,1) (18,3) (18,6) (19,3) (19,4)
   (20,1) (20,2) (20,3) (20,4) (20,5) (20,6) (20,7) (20,8) (20,10) (20,12)

Of these, 29 lie in the columns of the map and egress banks (10, 11, 13,
14 and 17 to 20), most of them over the banks' black boxes, which hold no
shape that the deck reads, and 8 over standard cells further west. The
widened M9 straps cross them as they cross the windows drawn, where no M9
or V8 rule gave a marker.

9 Before and after
==================

The following table compares release 1.2 (release run K), the first release
1.3 layout (release run N) and release 1.3 (release run Q). Figures that
rest on the typical-only SRAM views are estimates. The drop over the bump
origins in the last column comes from run R, whose layout equals run Q's.

=========================================  ======================  =======================  =======================
Figure                                     Release 1.2, run K      First 1.3 layout, run N  Release 1.3, run Q
=========================================  ======================  =======================  =======================
Width of the M8 / M9 straps                1.6 / 1.6 um            1.6 / 1.6 um             1.6 / 1.776 um
Drop at the design origin, VDD / VSS       1.9131% / 1.7817%       1.9657% / 1.9287%        1.9516% / 1.9267%
Worst drop over the bump origins           2.7143% (VSS) at (26,   2.3369% (VDD) at         2.2339% (VDD) at
                                           16) um                  (43.064, 43.55) um       (43.064, 43.438) um
Bump rule on the VDD origin                x outside 19.7 to       not in 41.9 <= x <=      none
                                           27.6 um at any y        46.9 um with 42.0 <= y
                                                                   <= 44.1 um
SRAM clock pins within their targets       7 of 21                 21 of 21                 21 of 21
Map bank clocks, offset SS / FF            -199 to -21 / -121 to   -132 to -96 / -92 to     -132 to -96 / -92 to
                                           -13 ps                  -56 ps                   -56 ps
Worst hold at SRAM inputs, FF              8.4 ps                  33.7 ps                  33.7 ps
Hold cells on SRAM inputs                  3                       0                        0
Enable setup at the gates, SS              180.5 ps                149.4 ps                 149.4 ps
Worst setup, SS                            +79.1 ps                +72.2 ps                 +72.2 ps
Worst hold, FF / SS                        +4.9 / +24.4 ps         +5.1 / +22.4 ps          +5.2 / +22.4 ps
Power over the rebuild (goal 74.7 mW)      74.547 mW               74.531 mW                74.530 mW
Cells placed                               45,113                  44,524                   44,523
SLVT share                                 3.17%                   0.96%                    0.96%
Cell area                                  7,233.98 um2            7,217.71 um2             7,217.65 um2
Wire length                                489,384 um              484,188 um               484,187 um
=========================================  ======================  =======================  =======================

The SRAM clock figures of run Q come from ``make macro-clock-report`` on its
final database, the enable setup at SS and the input hold at FF among
them.

10 Not checked
==============

The V8 link edges of the seven bands whose bound stays under 2.3% were not
solved (section 6). The solver's node spacing and first node along M9, on
which the link edges rest, were read from its written network on release
1.2 and on run Q's database only. Of the inner DRC windows, 37 were not drawn
(section 8), and no DRC ran across the outline with a neighbour in place.
The drop and power rest on the typical-only SRAM views and are estimates.
