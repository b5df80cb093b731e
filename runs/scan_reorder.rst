.. ----------------------------------------------------------------------------
.. scan_reorder.rst
.. Scan chains stitched again in clock tree order
.. ----------------------------------------------------------------------------

================================
Scan chains in clock tree order
================================

1 Cause
=======

The 16 scan chains are stitched by location after global placement, along a
serpentine over bands of the core, and the clock tree is built later. Two
neighbours in a band often hang on different branches of the tree, whose
arrivals differ by tens of picoseconds with the derates, and hold repair at
the tree stage pays for that skew on the scan inputs. Of the 9,556 links of
the placed chains at commit 7c1baf9, 2,596 join two flops on one clock net,
1,661 join flops on sibling nets (one driver above both) and 5,299 join
flops whose nets part higher in the tree.

A hold buffer is counted as a scan buffer when every pin that it reaches
through repeaters is a scan input (SI) or a scan output port, as a
functional buffer when none is, and as mixed otherwise. On the unchanged
flow, 1,814 of the 2,004 hold cells of the tree database and 1,986 of the
2,187 hold cells of the final database are scan buffers.

2 Fix
=====

The tree stage now stitches the chains again once the tree stands, after the
``ctl_clk`` latency balance and before timing and hold repair
(``flow/scan_reorder.tcl``). The clock pin of each scan flop is traced up
through repeaters and clock gates to its clock mux, which gives a tree of
drivers with the flops on each driver's own net. The tree is walked depth
first from the ``scan_in[0]`` pin. At each driver, its own flops and the
drivers below it are taken nearest first from the last place reached, and
the flops of one net follow one another nearest first. The order is cut into
16 chains of equal length.

Each chain runs between the same ports as before: from the end of the
repeaters after ``scan_in`` (the port buffer) to the repeater that feeds
``scan_out``, which is moved beside the new last flop. Repeaters that fed
only old links are removed. The excluded reset synchronizer stages stay
plain flops off the chains, and a chain that would end on a bit
synchronizer's first stage swaps its last two flops, as at placement. A
chain can now start or end far from its port on the west edge, so the stage
runs a design repair on the new chain ends before timing repair.

The stitch at placement is kept. CI checks the chains on the placed DEF,
the early sign-off run reads that DEF, and the placed netlist must have
chains for the project's checks before the back end has run.

3 Runs
======

Both runs are ``make THREADS=4 final``, followed by ``make hold-census``
and the scan shift check on the final netlist:

* before: commit 7c1baf9, the parent of the change, from a clean build
  folder through synthesis, floorplan and placement to the final stage;
* after: commit c9db11f, from the tree stage on, on the same synthesized
  netlist, floorplan and placement, which the change does not touch. The
  project's own checks and ``make check-floorplan-final`` ran on this
  layout. The tree stage was run again at the later commits of the branch,
  which change comments and the script's bookkeeping only, and wrote the
  same tree database byte for byte.

The ECO stage found no sign-off parasitics in either run and worked on the
router's extraction. A layout of commit bf5fa29 at 8 threads, with the RTL
before the reset sequence change, was also counted for scale. Its tree log
gives 1,824 hold buffers, and its databases hold 1,654 of 1,854 (tree) and
1,727 of 1,929 (final) hold cells as scan buffers. It is not compared
further, since its RTL and thread count differ.

4 Results
=========

The following table gives the figures of both runs. Hold cells are those of
each database, including those of the setup repair's own hold pass, and
their leakage is the router's at the SS and FF corners in func.

=========================================  =====================  =====================
Figure                                     Before (7c1baf9)       After (c9db11f)
=========================================  =====================  =====================
Links on one clock net                     2,596                  9,165
Links between sibling nets                 1,661                  305
Links across the tree                      5,299                  86
Hold cells, tree database                  2,004                  218
of which scan, functional, mixed           1,814, 189, 1          16, 202, 0
Hold cells, final database                 2,187                  397
of which scan, functional, mixed           1,986, 200, 1          25, 372, 0
Hold cell area, final                      153.2 um2              32.0 um2
Hold cell leakage, final, SS and FF        5.48 uW, 0.32 uW       0.91 uW, 0.05 uW
Hold cell power, final, FF (section 6)     150.4 uW               47.4 uW
Hold cell power at the workload, TT        17.1 uW                2.9 uW
Design area, final                         15,660 um2             15,536 um2
Setup WNS, func SS, final                  +99.7 ps               +109.9 ps
Hold WNS at FF, final (func, shift)        +3.1 ps, +3.1 ps       +5.3 ps, +5.3 ps
Hold WNS at SS, final (func, shift)        +6.7 ps, +12.8 ps      +18.4 ps, +12.3 ps
Tree stage time                            136 s                  165 s
=========================================  =====================  =====================

The FF hold margin of each stage is given in the following table, in ps.
The mbist scenes equal func in every stage of both runs, and setup TNS is 0
everywhere.

===================================  ================  ================
Stage                                Before            After
-----------------------------------  ----------------  ----------------
\                                    func    shift     func    shift
===================================  ================  ================
Tree, before repair                  -37.7   -40.0     -37.7   -40.0
Tree, after repair                   +5.1    +5.1      +5.3    +5.3
Global routes                        -6.6    -6.6      -27.5   -9.4
Global routes, after repair          +3.3    +3.3      +3.5    +3.5
Detailed route, extracted            -3.2    +1.1      +1.0    +5.3
ECO and final                        +3.1    +3.1      +5.3    +5.3
===================================  ================  ================

The hold TNS before repair at the tree stage fell from -7,302 to -3,006 ps
(func FF) and from -7,315 to -3,078 ps (shift FF). Its worst ends are the
same in both runs, the intake's beat registers behind the request inputs,
which repair mends with functional buffers.

These lines are from the tree stage's log of each run::

    cts: 1986 hold buffers

    scan reorder: links before, 2596 on one clock net, 1661 between siblings, 5299 across the tree
    scan reorder: links after, 9165 on one clock net, 305 between siblings, 86 across the tree
    scan reorder: 9572 flops on 16 chains of 598 to 599
    scan reorder: 392 clock nets, 4 repeaters of the old links removed
    cts: 218 hold buffers

These are from ``build/monetite_sch/census/final.txt`` of each run::

    kind         cells       um2   leak_ss_nW   leak_ff_nW  total_ss_uW  total_ff_uW
    scan          1986    135.56      5008.15       291.46        85.33       134.84
    functional     200     17.55       471.66        23.71         9.58        15.22

    scan            25      1.79        52.95         3.09         0.80         1.25
    functional     372     30.24       859.01        44.84        28.29        46.17

5 Functional hold after the change
==================================

The stages after the tree add about as many hold cells in both runs (183
before, 179 after), but after the change they go to functional ends: 11
functional and 172 scan cells before, 170 functional and 9 scan cells
after. Most of the new functional cells lead to D pins of
``u_broadcast.send_om``. A flop's QN net now carries the scan input of a
neighbour on its own clock net, a shorter wire than before, so the
launching flop is faster. Timed on each tree database with global routes,
as the route stage's first report does, the path from
``u_broadcast.fill_om[9][0][1]`` to ``u_broadcast.send_om[9][0][1]`` at func
FF reads::

    before   1.6   16.3   32.3  209.4 ^ u_broadcast.fill_om[9][0][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                                 -3.0   slack (VIOLATED)
    after    1.2   13.8   31.0  207.5 ^ u_broadcast.fill_om[9][0][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                                 -4.7   slack (VIOLATED)

The send paths end behind the broadcaster's clock gate, about 45 ps later
in the tree than their launching flops, and many of them met the tree
stage's 5 ps margin at placement estimates but fall below the route stage's
3 ps at global routes. Net of this, the final database holds 1,790 fewer
hold cells.

6 Power
=======

Sign-off's power check ran on each final layout
(``signoff run ... --only power -j 4``, each into its own folder), with the
workload bench on the final netlist at the TT corner. The following table
gives its figures. The hold cells' figures are the sums of their rows in the
check's ``power/instances.tsv``.

==============================  ==================  ==================
Figure                          Before (7c1baf9)    After (c9db11f)
==============================  ==================  ==================
Design power at the workload    106.204 mW          106.194 mW
Design leakage                  1.749 mW            1.747 mW
Hold cells, total               17.13 uW            2.92 uW
Hold cells, leakage             0.82 uW             0.11 uW
==============================  ==================  ==================

The hold cells saved 14 uW in a design of 106 mW, of which the SRAMs draw
95.5 mW, so the change pays in area and hold margin rather than in power.

The router's dynamic figures in section 4 rest on the timer's default
activity, which it carries through the scan multiplexers as if ``scan_en``
toggled. The chain order therefore changes the default activity of every
flop (the mean QN activity rose from 1.16e8 to 1.41e8 transitions per
second), and with it the design's total at FF, from 42.0 to 47.8 mW. That is
no change of the functional power, as the workload figures show.

7 Checks
========

The following table gives the checks run on the layout after the change.

==================================  ==================================================
Check                               Result
==================================  ==================================================
``scan-shift`` (final netlist)      pass, 16 chains of 598 to 599 flops, 9,572 in all,
                                    3,120 shifts
``scan-bad``                        cut chain caught (chain 4, ``scan_out`` unknown)
other own checks                    pass, and every damaged input caught
``check-floorplan-final``           pass, 16 chains of 598 to 599 flops, and each of
                                    the three damaged copies fails
tail rule of the restitch           fails as it must on the before run's tree
                                    database with every flop named in
                                    ``SCAN_NO_TAIL``: chain 0 ends on two
                                    synchronizer first stages
==================================  ==================================================

The census stops on a hold buffer that drives nothing and on a power row it
cannot read. Neither case was met, so those guards were not seen to fail.

8 Not checked
=============

* No whole sign-off run judged the layout after the change. Its timing,
  crossings (a chain's last flop), equivalence, gate simulation, DRC and
  LVS are known only from the flow's own reports and the project's checks.
* The hold margins are the router's, on its own extraction. Sign-off read
  hold up to 3 ps worse than that extraction in earlier runs.
* CI does not build the back end, so it checks the placed chains only. The
  restitched chains are checked by ``make check-floorplan-final`` and the
  scan shift on the final netlist.
* The functional hold cells nearly doubled (section 5). The route stage's
  margin or the tree stage's padding were not changed to win them back.
* The floorplan of commit 7c1baf9 gives a die of 211.302 x 132.030 um, not
  the frozen 211.734 x 132.300 um. Both runs share it, and it is outside
  this change.
