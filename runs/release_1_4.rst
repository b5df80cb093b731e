.. ----------------------------------------------------------------------------
.. release_1_4.rst
.. Release 1.4: whole run S and release sign-off run T
.. ----------------------------------------------------------------------------

===================================================
Release 1.4, whole run S and release sign-off run T
===================================================

1 Run T
=======

Release 1.4 is commit 179a3e0. Its RTL is that of commit 0664688, which
repairs the faults of ``doc/design_review.rst``, Nos. 47 to 54, at the
register port, the BIST port and the request queues, with the constraints of
``mbist_mode``. The repairs add a late flag to each queue entry, a ninth bit
to each stamp and a clock gate to the flags of each queue, so the layout is
a new run of the whole flow from synthesis, with the floorplan, grid and
scripts of release 1.3.

The commit was cloned into an empty folder beside the project's own
checkout, with an empty build folder, and ``make release`` was run. It built
the block from synthesis to GDS and its views at the pinned 8 threads, ran a
whole sign-off run with ``--release``, under which nothing may be open, and
then the project's own checks and the floorplan checks on the final netlist
and DEF. The target took 24 minutes, while ``.ci/run`` on another clone of
the same commit shared the machine for its first 6.

2 Results
=========

The run ended ``SIGNOFF PASS`` with 30 checks, ``lock``, ``rebuilt``,
``goals`` and ``record`` among them. ``rebuilt`` found the LEF, the three
Liberty views and the pin order equal to those kept in ``views/``, which
come from the build of whole run S (section 3). ``record`` compared 21
figures with run S's row in ``runs/signoff.csv``, and every one equals it
to the digits recorded. The following lines are from the run's log.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  slack        54 of 54 items passed, 282 s
   PASS  crossings    7 of 7 items passed, 296 s
   PASS  bench        17 of 17 items passed, 738 s
   PASS  drc          3 of 3 items passed, 950 s
   PASS  gatesim      24 of 24 items passed, 962 s
   PASS  power        5 of 5 items passed, 1030 s
   PASS  mutants      2 of 2 items passed, 1044 s
   PASS  ir           2 of 2 items passed, 1105 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS monetite_sch: 30 passed; not applicable: frozen, antenna, levels, faults

The following lines are items of the ``power``, ``ir``, ``slack``,
``crossings``, ``coverage`` and ``goals`` checks, from the report.

.. code-block:: text

   pass total: 74.81 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 1.217 % (at most 2.4), 8.52 mV at clkbuf_2_0__f__10838_ (85.86, 65.61)
   pass drop/VSS: 1.4156 % (at most 2.4), 9.91 mV at u_demand_ram.u_ram (6.625, 22.944)
   pass setup/func/SS: 0.15233 ns (at least 0), u_select.op_egress_odd[6]$_DFFE_PP_/QN to u_select.move_target[107]$_DFFE_PP_/D
   pass hold/func/SS: 0.019771 ns (at least 0), u_csr.demand_addr[4]$_SDFFE_PP0P_/QN to u_intake.demand_pair[4]$_SDFFE_PP0P_/D
   pass hold/func/FF: 0.004572 ns (at least 0), u_broadcast.fill_om[7][10][2]$_DFFE_PP_/QN to u_broadcast.send_om[7][10][2]$_DFF_P_/D
   pass synchroniser/mbist_mode: 2 crossings
   pass lines: 100 % (at least 90), 851 of 851 covered
   pass branches: 100 % (at least 90), 376 of 376 covered
   pass power_mw: 74.813 (at most 75)

The ``crossings`` check judged ``mbist_mode`` through its own entry, which
release 1.3 lacked, and no case analysis holds the pin in any timed mode.
Coverage counts every line and branch with no exclusion; the exclusion of
release 1.3's queue read guard went with the guard. The mutant draw caught
29 of 30 (19 of 20 in control); its survivors are No. 16, the test enable
of an occupancy bank's read gate held at 1, and No. 102, the reset value of
the grant store's swap. The ``drc`` check drew 62 of the 308 windows with
the default seed, ran 258 rules and found no judged marker, and 83,175
markers in the 13 rules that stock blocks break too. The power note reads
that the activity is counted from 29227 to 32702.3 ns of the run's 35677,
the rebuild window of release 1.3, since the repairs leave
``test=workload`` unchanged pin for pin.

Against release 1.3 (run Q), setup rose from +72.2 to +152.3 ps and hold at
FF fell from +5.2 to +4.6 ps. The worst drop at the design origin fell from
1.95% to 1.22% (VDD) and from 1.93% to 1.42% (VSS): the worst VDD node moved
from a clock buffer at (88.776, 80.73) um to one at (85.86, 65.61) um, and
the worst VSS node to the demand table's supply pin.

After the run, on its database: ``make macro-clock-report`` found 21 of 21
SRAM clock pins within their targets at SS and FF, the nearest to its band
edge egress bank 1 at FF, 14.8 ps inside, and every SRAM clock driver on
``core_clk`` through buffers. ``make domain-slacks`` gave, with the 20 ps
skew budget counted, hold +10.9 ps from ``core_clk`` to ``ctl_clk`` and
+18.1 ps back at FF, and setup +400.1 and +423.7 ps at SS. ``make
port-slacks`` gave the worst port hold at FF as +13.4 ps on ``req_valid[0]``
and +13.8 ps on ``scan_in[9]``. ``make handoff`` collected 104 files.

The project's checks passed on the release netlist and DEF: ``xprop-rtl``
and ``xprop-netlist`` (6,000 cycles), ``scan-shift`` (16 chains of 611 to 612
flops, 9,777 in all), ``slvt-share`` (2.21%, 996 of 45,154 cells),
``check-macro-clocks`` (20 of 20 pins) and the floorplan checks with the
supply edges and pins (222 of 222 M9 straps in their pins, 54.29% at the
floorplan), and each of their damaged inputs failed. A clean clone of
commit 179a3e0 passed ``.ci/run`` with an empty home in 356 s, with
``make bench-depths`` at 24 of 24 runs (``runs/queue_depth.rst``,
section 4).

3 Whole run S and the power goal
================================

Whole run S, ``make signoff`` on a clone of commit 0664688, passed every
check but two: ``rebuilt``, which found the timing models of release 1.3 in
``views/``, and ``goals``, whose power read 74.813 mW against release 1.3's
goal of 74.7 mW. Its other figures are those of run T. Commit 239a56d keeps
its views and records its 21 figures in ``runs/signoff.csv``; the LEF and
the pin order did not change.

Run R13 built release 1.3 (commit 06353fb) afresh with the tools of run S, and
sign-off's power check read 74.530 mW on it, the figure of release run Q, so
the tools add nothing. The difference of 0.283 mW is +0.224 mW in the clock
tree (2.903 to 3.127 mW), +0.055 mW in the registers and +0.021 mW in the
logic, less about 0.02 mW in the SRAMs. The late flags are new registers on
the clock tree, with the nine-bit stamps and 16 flag clock gates, which open
at each 128-edge tick and at each push. The goal was set to 75.0 mW, the
measured figure with 0.19 mW to spare, and ``signoff/monetite_sch.toml`` gives
its derivation. It is the project's goal; the requirements set no power target
beyond the drop.

4 Drop at other bump origins
============================

Sign-off's own ``ir`` check (``make ir-origin``) ran on run T's layout at
the three worst origins of the release 1.3 map (run record *Wider M9 straps
for every bump origin, release 1.3*, section 7), each in about 10 minutes
at two jobs, three side by side.

=====================  ===============  ===========  ===========  ==========
VDD origin             Release 1.3,     VDD          VSS          Verdict
                       VDD (run R)
=====================  ===============  ===========  ===========  ==========
(43.064, 43.438) um    2.2339%          2.2317%      1.2654%      pass
(43.064, 43.562) um    2.2327%          2.2306%      1.2669%      pass
(43.064, 43.838) um    2.2080%          2.2059%      1.2634%      pass
(12.5, 6.5) um, run T  1.9516%          1.2170%      1.4156%      pass
=====================  ===============  ===========  ===========  ==========

At each of the three the worst VDD node is the demand table's supply pin,
(6.625, 23.328) um, as on release 1.3, and the worst VSS node a cell at
(121.905, 72.9) um. The VDD figures lie 0.002 point under release 1.3's;
the demand table's current in the analysis is the specification's estimate
in both releases.

``make drop-map`` then mapped the drop of run T over every VDD bump origin
of the pitch, from copies of run T's own drop scripts, at 12 solves at a
time (``MAP_FLAGS="--window 0"``, 42 minutes, 702 solves). The bands and
the bound are those of release 1.3 (run record *Wider M9 straps for every
bump origin, release 1.3*, section 6): of the 76 x bands of each rail, 67
hold the straps of another band, and 9 are solved, each on a y grid refined
to 0.1 point. The worst band, VDD-62, was solved at its 144 V8 link edges
in the same map. VSS-20, whose first-pass worst plus the bound's 0.25 point
exceeded 2.3%, was solved at its link edges in a second map (``--reuse
--bands VSS-20 --window 0``, in a folder of its own that links the first
map's results, 290 solves). The following table gives every solved band.

=====  =======  ====================  ===========  ===============  ==========
Rail   Band     VDD origin x, um      First pass   With link edges  Bound
=====  =======  ====================  ===========  ===============  ==========
VDD    VDD-04   2.960 to 5.388        1.6327%                       1.8827%
VDD    VDD-12   8.516 to 10.944       1.5637%                       1.8137%
VDD    VDD-22   14.072 to 16.500      1.5857%                       1.8357%
VDD    VDD-30   19.624 to 22.056      1.6230%                       1.8730%
VDD    VDD-38   25.180 to 27.612      1.7021%                       1.9521%
VDD    VDD-46   30.736 to 33.168      1.8197%                       2.0697%
VDD    VDD-54   36.292 to 38.724      1.9993%                       2.2493%
VDD    VDD-62   41.848 to 44.280      2.1914%      2.2317%
VDD    VDD-71   47.404 to 49.832      1.6569%                       1.9069%
VSS    VSS-04   2.958 to 5.390        1.6471%                       1.8971%
VSS    VSS-12   8.514 to 10.946       1.8370%                       2.0870%
VSS    VSS-20   14.070 to 16.502      2.0606%      2.1051%
VSS    VSS-29   19.626 to 22.058      1.6149%                       1.8649%
VSS    VSS-37   25.182 to 27.610      1.6849%                       1.9349%
VSS    VSS-46   30.738 to 33.166      1.4910%                       1.7410%
VSS    VSS-55   36.294 to 38.722      1.4813%                       1.7313%
VSS    VSS-64   42.458 to 44.278      1.4970%                       1.7470%
VSS    VSS-72   47.402 to 49.834      1.5384%                       1.7884%
=====  =======  ====================  ===========  ===============  ==========

The map reads 1.2170% (VDD) and 1.4156% (VSS) at the design origin, equal
to sign-off's, and its three worst origins, in VDD-62, agree with
sign-off's ``ir`` above to 0.0002 point. The link edges raised VDD-62 by
0.040 point and VSS-20 by 0.045 point, within the bound's 0.25 point. Every
origin solved reads at most 2.2317%, and every band left at its first pass
is bounded by at most 2.2493% (VDD-54), so every origin of the pitch is
held to the 2.3% that leaves 0.1 point of the specification's 2.4%, and
the block still needs no bump rule. Against release 1.3 the VDD bands
other than VDD-62 read 0.02 to 0.49 point lower and the VSS bands 0.04 to
0.64 point lower in the first pass, and VDD-62, whose worst node is the
demand table's supply pin, 0.002 point lower.

5 Further DRC draws
===================

26 further seeds of the ``drc`` check were drawn in full on run T's GDS,
one job each, up to 16 at a time, each in 28 to 36 minutes. The first ten
were the first nine that the greedy cover chose on release 1.3's GDS and
seed 334, which reached window (11, 0) there (run record *Wider M9 straps
for every bump origin, release 1.3*, section 8); together with run T's draw
they reached 47 of the 68 edge windows. ``make drc-seeds`` then searched
seeds 1 to 171 on run T's GDS, from short starts, and reached all 68. The
short starts of seeds 20, 24 and 49 drew the same windows as their full
draws. The other 16 seeds were chosen from the search's table, greedily,
for the 21 edge windows not yet drawn. The following lines are from ``make
drc-windows`` over run T's own draw (row 1) and the 26 further draws.

.. code-block:: text

     # run                                      status windows markers  stock straps  new covered
     1 build/signoff/monetite_sch               pass        62       0  83175      0   62      62
     2 build/signoff/drc-seed117                pass        62       0  82702      0   40     102
     3 build/signoff/drc-seed116                pass        62       0  82719      0   39     141
     4 build/signoff/drc-seed77                 pass        62       0  83779      0   20     161
     5 build/signoff/drc-seed169                pass        62       0  85079      0   13     174
     6 build/signoff/drc-seed170                pass        62       0  81146      0   12     186
     7 build/signoff/drc-seed49                 pass        62       0  84584      0    9     195
     8 build/signoff/drc-seed145                pass        62       0  84488      0   11     206
     9 build/signoff/drc-seed24                 pass        62       0  79877      0    8     214
    10 build/signoff/drc-seed20                 pass        62       0  81305      0    8     222
    11 build/signoff/drc-seed334                pass        62       0  81654      0    3     225
    12 build/signoff/drc-seed52                 pass        62       0  82521      0    6     231
    13 build/signoff/drc-seed12                 pass        62       0  82254      0    6     237
    14 build/signoff/drc-seed57                 pass        62       0  83867      0    5     242
    15 build/signoff/drc-seed4                  pass        62       0  86497      0    2     244
    16 build/signoff/drc-seed10                 pass        62       0  89083      0    1     245
    17 build/signoff/drc-seed11                 pass        62       0  82316      0    4     249
    18 build/signoff/drc-seed15                 pass        62       0  83507      0    1     250
    19 build/signoff/drc-seed23                 pass        62       0  85909      0    1     251
    20 build/signoff/drc-seed26                 pass        62       0  85018      0    4     255
    21 build/signoff/drc-seed42                 pass        62       0  85497      0    2     257
    22 build/signoff/drc-seed46                 pass        62       0  85960      0    2     259
    23 build/signoff/drc-seed62                 pass        62       0  84424      0    1     260
    24 build/signoff/drc-seed66                 pass        62       0  84977      0    3     263
    25 build/signoff/drc-seed69                 pass        62       0  84615      0    3     266
    26 build/signoff/drc-seed74                 pass        62       0  86090      0    2     268
    27 build/signoff/drc-seed156                pass        62       0  83727      0    1     269

No draw reported a judged marker, and none a marker of an M8, M9, V8 or V9
rule (column ``straps``). The stock markers, 79,877 to 89,083 a draw, lie in
the 14 rules of the release 1.3 draws, LIG.LISD.S.7 among them with 4
markers in five draws, and in V1.S.4, which five draws showed with 2
markers each; sign-off counts it among the rules that stock blocks break
too. The 27 draws cover 269 of the 308 windows and all 68 edge
windows. The 39 windows never drawn are inner windows, 36 of them in rows
1 to 8, the band of the SRAM row:

.. code-block:: text

   (1,5) (2,5) (3,4) (6,1) (6,2) (8,11) (8,12) (10,2) (10,3) (10,4) (10,6)
   (10,8) (11,1) (11,2) (13,2) (13,3) (13,6) (13,8) (14,2) (16,2) (17,2)
   (17,3) (17,7) (18,1) (18,3) (18,4) (18,6) (19,2) (19,3) (19,4) (19,8)
   (20,1) (20,2) (20,3) (20,4) (20,5) (20,7) (20,8) (20,10)

6 Not checked
=============

The map of the drop solved the V8 link edges of two of its 18 bands, and
bounds the others (section 4). The 39 inner DRC windows of section 5 were not
drawn. The mutant proofs (``make proofs``) are not part of the run; they
passed, 12 of 12 jobs, on the working tree of commit 179a3e0 beside it. The
testbench at queue depths 2 and 4 ran in the four-state simulator alone
(``runs/queue_depth.rst``, section 4). LVS traced metal to the cells' pins,
since the kit has no device-level deck. The SRAM timing and power rest on
typical-only stand-in views and are estimates.
