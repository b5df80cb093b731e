.. ----------------------------------------------------------------------------
.. clock_gating.rst
.. SRAM clock gating of release 1.2
.. ----------------------------------------------------------------------------

===============================
SRAM clock gating, release 1.2
===============================

1 Cause
=======

In release 1.1 the 21 SRAM clock pins drew 50.44 mW of the 106.17 mW at the
workload (*SRAM power and drop*, section 2). The kit's Liberty model charges
1.345 pJ on both edges of each clock pin with no condition on the enable, and
every pin was clocked at every ``core_clk`` edge, so each drew 2.40 mW
whether its port was used or not. Most ports are used at a fraction of the
edges (specification 4.4). Release 1.2 puts a clock gate in front of every
macro clock pin, enabled by the port's own enable after the BIST selection
(specification 4.5).

The same release 1.1 run averaged power and drop over the whole
``test=workload`` run, which includes the reset, the load of the frame, the
rebuild and the waits. The specification's peak is the rebuild, and once the
clocks follow the enables, the quieter phases would pull the average down.

2 Power window
==============

``make power-window`` runs ``test=workload`` in the simulator on the RTL with
``tests/power_window_probe.sv`` bound into the testbench. The probe takes the
rebuild as the request stream that starts once a CM is disabled. It opens the
window at the edge that accepts the stream's first beat and closes it at the
edge that completes its last operation, and it counts the edges inside at
which each SRAM port's enable is set. The design is synchronous and the
testbench has no random input, so the netlist reaches each edge at the same
time as the RTL. The sign-off run of the final netlist printed the same
lines (``rebuild: 774 paths on CM 5``, ``ended after 31855 cycles``).

.. code-block:: text

   rebuild: 774 paths on CM 5
   ops_per_kcycle: 1000 operations in 2000 cycles
   WINDOW from_ns 29226.960 to_ns 32702.320 edges 26096 to 29199 (3103 edges)

``[power]`` in the shared configuration now sets ``from_ns = 29226.96`` and
``to_ns = 32702.32``, and sign-off's power check notes that the activity is
counted from 29227 to 32702.3 ns of the run's 35677.

3 Release 1.1 over the window
=============================

Sign-off's ``power`` and ``ir`` checks alone (``--only power,ir``, folder
``window-before``) were run on the release 1.1 layout with the window, from a
worktree of e101139 with only the window added. These are the figures that
release 1.2 is compared with.

=============================  ===================  ===================
Figure                         Whole run (run I)    Rebuild window
=============================  ===================  ===================
Power                          106.17 mW            107.64 mW
Kit model of the 13 SRAMs      52.48 mW             52.67 mW
Specification's SRAM estimate  43.00 mW             43.00 mW
Standard cells                 10.69 mW             11.96 mW
Drop, VDD, design origin       1.57%                1.61%
Drop, VSS, design origin       1.89%                1.90%
Drop, VSS, origin (25, 22.5)   3.78%                3.79% (estimate)
=============================  ===================  ===================

The worst-origin figure over the window comes from ``make drop-estimate`` on
the run's own drop scripts, which reproduce sign-off's figure at the design
origin.

4 Budget
========

The following table gives the enable duty of each port over the 3,103 edges
of the window (``make power-window``). The demand table is enabled at 3,096
of them, so a gate would save at most 0.02 mW against its own power, and it
stays ungated. The writes of ingress bank 2 are absent because no path of
the failed CM 5 starts at IM 8 to 11.

==================  ================================  ==============  ==============
Port                Enabled edges, banks 0 to 3       Duty            Clock power
==================  ================================  ==============  ==============
ingress read        1548, 1548, 1548, 1548            49.9% each      4.79 mW
ingress write       792, 704, 0, 52                   0% to 25.5%     1.20 mW
egress read         1172, 1160, 1154, 1166            37.2% to 37.8%  3.60 mW
egress write        396, 384, 378, 390                12.2% to 12.8%  1.20 mW
map                 1370, 1352, 1343, 1361            43.3% to 44.2%  4.20 mW
demand (ungated)    3096                              99.8%           2.40 mW
==================  ================================  ==============  ==============

A gated pin is charged 2.69 pJ in each enabled cycle, 2.40 mW times its
duty. The 20 gated pins then draw 14.99 mW in place of 48.04 mW, which
removes 33.05 mW. The other macro pins and the specification's estimates are
unchanged. The kit model of each macro kind becomes 12.04 mW for the eight
two-port banks (39.68 before), 5.04 mW for the map banks (10.45) and
2.55 mW for the demand table. With the standard cells as in release 1.1 and
about 0.1 mW for the gates themselves (Liberty energies of the ICGx8DC at its
duty), the block is expected at 74.7 mW, 69.4% of 107.64 mW. The
configuration's goal on ``power_mw`` is that figure.

5 Change
========

The memory wrappers hold a ``cell_macro_clock_gate`` in front of each clock
pin (RTL commit 644a79a). The testbench, locked for this change, passed all
17 runs on the new RTL unchanged. The 20 ps port skew budget of release 1.1
is now in ``constraints/clocks.sdc``, read by ``func`` and ``mbist``.

The clock tree stage takes the gates' own clock pins off the clock net before
the tree is built, in place of the macro clock pins, and after it connects
each gate to the net that fed the release 1.1 SRAM buffer, one level above
the nearest leaf, and places it at its macro's clock pin edge. The demand
table keeps its buffer. The gates are ``dont_touch`` from then on.

6 Clock budgets against release 1.1
===================================

``make macro-clock-report`` reads the final database with the router's
extraction, one corner a session. The following table compares it with the
same report on the release 1.1 layout.

==================================  ==========================  ==========================
Figure                              Release 1.1                 Release 1.2
==================================  ==========================  ==========================
Slew at a macro clock pin, SS       46.7 to 48.3 ps (two-port   32.5 to 35.2 ps (gated),
                                    banks), 25.2 to 27.7 ps     26.0 ps (demand)
                                    (others)
Insertion delay, two-port banks     300 to 390 ps SS,           306 to 408 ps SS,
                                    177 to 234 ps FF            185 to 247 ps FF
Insertion delay, map banks          174, 224, 359, 352 ps SS    184, 362, 358, 362 ps SS
                                    95, 128, 213, 208 ps FF     102, 208, 207, 210 ps FF
Enable setup slack, SS              295.3 ps worst (at the      180.5 ps worst (at the
                                    macro pins)                 gates)
Hold slack at SRAM inputs, FF       15.0 ps worst               8.4 ps worst
Hold cells on SRAM inputs           0                           3
==================================  ==========================  ==========================

The flow's clock slew limit is 40 ps. Release 1.1 drove both pins of a
two-port bank from one BUFx12f and was above it, and every gated pin is now
within it. The stated tolerance on insertion delay is 25 ps at each corner,
and 20 of the 21 pins keep it (ingress bank 0 at +20.1 ps SS is the largest
shift). Map bank 1 does not, and it stands as a row of the project's own in
``signoff/pending``. The flow feeds each gate one level above the
buffer nearest its pin that drives a clock sink, as release 1.1 fed the
buffer. The tree builder hangs the register clock gates high in the tree, so
such a buffer can stand near the root. In release 1.1 the rule fed map bank 1
from the first level of the tree, 138 ps (SS) and 80 ps (FF) ahead of the
other banks, and in the new tree it feeds it from the fourth level, within
4 ps of map banks 2 and 3. Map bank 0 is fed from the root in both trees.
The hold of the SRAM inputs is what the tolerance protects, and
the worst is 8.4 ps at FF (map bank 2, 15.0 ps in release 1.1), above the
flow's 5 ps margin, with three hold cells added.

The enables keep at least 180.5 ps of setup slack at the gates at SS. The
gate needs its enable about 90 to 120 ps ahead of its clock edge (the kit's
setup time at the slow corner), against the macro's 50 ps, which is most of
the 115 ps lost against release 1.1.

7 Whole run J
=============

The first build of the gated RTL (commit 99f5bf4 flow) reached the final
database with +66.1 ps of setup slack at SS and +5.1 ps of hold at FF on the
router's extraction, no overflow and no router violation. Whole run J
(``--record``, commit f4f3406, views of that build in ``views/``) ended
``SIGNOFF PASS`` with 29 checks. The following lines are from it.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  slack        54 of 54 items passed, 1229 s
   PASS  power        5 of 5 items passed, 1579 s
   PASS  ir           2 of 2 items passed, 1774 s
   PASS  gatesim      24 of 24 items passed, 1851 s
   PASS  drc          3 of 3 items passed, 1972 s
   PASS  mutants      2 of 2 items passed, 2079 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS monetite_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record

   pass setup/func/SS: 0.079139 ns (at least 0), u_csr.event_count[4][1]$_SDFFE_PP0P_/QN to u_csr.event_count[4][31]$_SDFFE_PP0P_/D
   pass hold/func/FF: 0.004879 ns (at least 0), u_mapstore.map_word[46]$_DFFE_PP_/QN to u_mapstore.map_word[45]$_DFFE_PP_/SI
   pass drop/VDD: 1.9136 % (at most 2.4), 13.4 mV at clkbuf_leaf_0__10633_ (88.776, 80.73)
   pass drop/VSS: 1.7837 % (at most 2.4), 12.5 mV at clkbuf_leaf_0__10633_ (88.776, 80.46)
   pass power_mw: 74.547 (at most 74.7)

The power is 74.55 mW against the 74.7 mW of the budget. The kit model of
the two-port banks reads 12.04 mW and that of the map banks 5.02 mW, against
12.04 and 5.04 expected, and the 20 gates draw 0.13 mW. The standard cells
draw 11.94 mW (11.96 in release 1.1 over the same window).

The paths between ``core_clk`` and ``ctl_clk`` meet the 20 ps skew budget
without an ECO (``make domain-slacks``). The worst is +8.1 ps of hold from
``core_clk`` to ``ctl_clk`` at FF (+32.3 ps back), and setup keeps 337.7 ps
and 224.7 ps at SS.

Gate simulation of both netlists passed all 24 runs, memory BIST with and
without planted faults among them, with the gated clocks modelled by the
kit cells without delay. The mutant draws caught 29 of 30 and 19 of 20.
The survivor of the first draw is new: the test enable of ingress bank 3's
read gate held at 1, which clocks that port at every edge and changes no
output, because the macro does nothing without its read enable. It has a
proof in ``make proofs`` (section 9).

8 Drop over the bump origins
============================

``make drop-map`` re-runs sign-off's own drop scripts of a whole run with the
bumps moved to another VDD origin, over every origin of one 50 um pitch on a
5 um grid, and then at 1 um within 2 um of every origin within 0.3 points of
the worst, in rounds until no such origin has an unsolved neighbour. The
design origin is always solved and must reproduce the run's own figures.
The SRAM power is the run's, over the rebuild window.

On the layout of run J the 5 um map read 2.68% on VSS at (20, 20) um, and
5 of its 100 origins were above 2.4% (none on VDD above 2.32%). At those
origins the VSS bump row falls just south of the die. With its 16 um pad
centred 5 um south of the die edge, the row at (20, 20) reaches 3 um over the
SRAM row, but the M9 straps stopped 2.15 um inside the die and the source
lists counted only pads centred on the die, so that row fed nothing and the
SRAM row drew its VSS current from the row 45 um north. The one grid change
tried carries every M9 strap of both nets down to the south die edge, and
the source generator now counts every pad that reaches over the die edge
(commit b2477c4). The netlist, placement and signal wiring are unchanged,
and the design origin gains 36 source points. At (20, 20) the drop fell to
2.41%, and 95 of the 100 first origins now meet 2.3%.

The released layout's map is summarised below (``make drop-map`` on the
``grid-south`` run, taken up with ``--reuse`` after the build disk filled
during its second round). The first
refinement round took the 264 points at 1 um round the 11 origins within
0.3 point of the first worst, 2.47% at (20, 15) um, and found 2.7143% on VSS
at (26, 16) um. Two more rounds round the origins within 0.3 point of that
added 63 points, none worse.

.. code-block:: text

   drop-map: 100 origins at 5 um, 327 more at 1 um in 3 rounds, until the 46 origins within 0.3 point of the worst had every neighbour solved, 428 origins in all
   drop-map: worst origin (26, 16) um: VDD 1.8997%, VSS 2.7143%, worse 2.7143%
   drop-map: three worst origins: (26, 16) um 2.7143%, (27, 16) um 2.7143%, (26, 15) um 2.6773%
   drop-map: design origin (12.5, 6.5) um: VDD 1.9131%, VSS 1.7817%, worse 1.9131%
   drop-map: 342 of 428 origins meet 2.4% with a 0.1 point margin (worse <= 2.3%), x 0 to 45 um, y 0 to 45 um

The drop moves in steps as a strap enters or leaves a pad's reach, so in x
the origins fall into bands about 2 um wide. At y = 16 um the bands of x from
18 to 19, 20 to 21, 22 to 25, 26 to 27 and from 28 um read 2.22%, 2.51%,
2.45%, 2.71% and 1.91%. Of the 428 origins, the 86 above 2.3% all lie
between 20 and 27 um in x (and between 7 and 30 um in y), and the worst
outside that band is 2.28% at (15, 16) um. VDD stays between 1.82% and
2.09% everywhere. The band from 26 to 27 um reads about 0.27 point above the
5 um origins at 25 um wherever both were solved, and it was solved only
between 7 and 30 um in y, so the band is excluded at every y.

Sign-off's own ``ir`` check was run by ``make ir-origin`` at the three worst
origins of the map and at the design origin. It gave the map's figures to
the last digit.

=====================  ===================  ===================  ==========
VDD origin             VDD                  VSS                  Verdict
=====================  ===================  ===================  ==========
(26, 16) um            1.90%                2.7143%              fail
(27, 16) um            1.90%                2.7143%              fail
(26, 15) um            1.91%                2.6773%              fail
(12.5, 6.5) um         1.9131%              1.7817%              pass
=====================  ===================  ===================  ==========

The worst point at the worst origins is the demand table in the south-west
corner, at (6.6, 22.9) um. At VDD origin (26, 16) the VSS row south of the
block lies 9 um off the die, where no pad covers it, and the VSS column at
x = 1 um feeds nothing either, because the first VSS strap of the mesh stands
at 9.7 um, 1.5 um beyond the reach of that column's pads. The nearest VSS
bumps that feed the block stand at (51, 41) um, about 48 um from the demand
table. A VSS strap near the west die edge would catch that column. It would
be a second grid change, which this release does not make, and its gain was
not estimated. The worst origin does not meet 2.4%, so the window of the
integration notes is not withdrawn. It is stated anew from
this map (integration notes 7.1, specification 10.3). The VDD bump origin, taken modulo 50 um, must lie outside 19.5 to 27.5 um in x, at any y.
In release 1.1 the rule was 10 to 14 um in x and 3.5 to 7.5 um in y, a
window of 16 um2 of the 2,500 um2 pitch. The new rule allows 42 of the 50 um
in x at every y, and the design origin (12.5, 6.5) um lies in it.

That upper edge is wrong. The band of x that reads 2.71% runs from 25.270 to
27.522 um, and the slivers up to 27.534 um hold no strap that it lacks, so
the origin (27.51, 16) um, which the rule allows, reads 2.71% as well. The
band map of release 1.3 (*Grid at the die edges and SRAM clock latency,
release 1.3*, section 6) computed the band edges of this layout from its
strap positions. On them the rule of release 1.2 reads: outside 19.7 to
27.6 um in x, at any y, rounded outward from 19.702 and 27.534 um. The bands
from 16.426 to 19.702 um hold every strap of a band that reads at most 2.24%
in the first pass of that map.

9 Mutant proof
==============

The surviving mutant No. 16 holds the test enable of ingress bank 3's read
gate at 1. ``make proof-read-gate`` proves on a miter of the occupancy
wrapper and its changed copy, with every input free, that the read data of
the two never differ. The macro is replaced by a formal model of the
register file with the same ports, which loads its read register only at a
read clock edge with the read enable set and returns the old word on a read
of the word written at the same edge. The two arrays of 128 x 64 bits are
too large for induction or reachability alone, so the job first merges the
flops that stay equal in both copies (signal correspondence over two frames)
and then runs reachability, which closed in 5 minutes. ``make
proof-read-gate-bad`` ties the read gate's enable to 0 and fails at step 3.
``make proofs`` ran all 12 jobs with their expected results in 36 minutes on
the working tree of commit b7263d3.

10 Before and after
===================

The following table compares release 1.1, over the rebuild window (section
3) or from its release run I, with release 1.2 from the release run K. Power
and drop rest on the typical-only SRAM model and the specification's SRAM
estimates, so they are estimates.

=========================================  ==========================  ==========================
Figure                                     Release 1.1                 Release 1.2
=========================================  ==========================  ==========================
Power over the rebuild                     107.64 mW                   74.55 mW
Kit model, two-port banks (8)              39.68 mW                    12.04 mW
Kit model, map banks (4)                   10.45 mW                    5.02 mW
Kit model, demand table                    2.55 mW                     2.55 mW
Specification's SRAM estimates             43.00 mW                    43.00 mW
Standard cells                             11.96 mW                    11.94 mW (gates 0.13 mW)
Clock tree (sign-off's clock group)        2.91 mW                     2.89 mW
Drop at the design origin, VDD / VSS       1.61% / 1.90%               1.91% / 1.78%
Drop at the worst origin                   3.79% at (25, 22.5),        2.71% at (26, 16),
                                           estimate                    sign-off
Bump origin rule                           x 10 to 14, y 3.5 to        x outside 19.5 to
                                           7.5 um                      27.5 um
Worst setup slack, SS                      +168.2 ps                   +79.1 ps
Worst hold slack, FF                       +3.9 ps                     +4.9 ps
Hold, core_clk to ctl_clk, FF (budget)     +7.0 ps                     +8.1 ps
Hold, ctl_clk to core_clk, FF (budget)     +3.9 ps                     +32.3 ps
Cells placed                               43,227                      45,113
Cell area                                  7,150 um2                   7,234 um2
SLVT share                                 1.30%                       3.17%
Clock gates added                          none                        20 (ICGx8DC)
Insertion delay, gated SRAM clock pins     300 to 390 ps SS            306 to 408 ps SS
(map banks 0 and 1 apart)                  177 to 234 ps FF            185 to 247 ps FF
Skew, registers / port registers           37.5 ps / 24.7 ps           59.2 ps / 29.9 ps
=========================================  ==========================  ==========================

The worst setup path of both runs is the carry of a 32-bit event counter in
``u_csr``, which the new synthesis mapped to other cells. It does not pass a
gate, and the gates' enables keep at least 180 ps at SS.

11 Not checked
==============

The power of a gated macro rests on the kit's Liberty model, which charges
only clock edges, and on the specification's estimate, which sign-off adds
as for an access at every cycle, so the real saving is not known. The drop
map is a diagnostic re-run of sign-off's own drop scripts, and sign-off's
check judged only the origins named in section 8. The whole run J was made
before the south-edge straps, and the release run K judged the layout with
them.
