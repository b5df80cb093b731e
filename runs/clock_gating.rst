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
shift). Map bank 1 does not. The flow feeds each gate one level above the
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
