.. ----------------------------------------------------------------------------
.. signoff_runs.rst
.. Whole sign-off runs D and E
.. ----------------------------------------------------------------------------

===========================
Whole sign-off runs D and E
===========================

1 Runs
======

Both runs are whole runs of ``signoff run signoff/monetite_sch.toml -j 8`` on
a layout rebuilt by ``make final`` from the committed scripts, in every mode
(func, shift, mbist) at the SS, TT and FF corners. Runs A to C are recorded in
``backend_first.rst``.

* Run D: layout of commit deeeae6 (RTL of 57fbefc), with the [[allow]] entries
  for the AXI response bit and write bytes and without the crossing entries of
  ``mbist_mode``.
* Run E: layout of commit 2257d7a, with the power grid and bump rows of
  section 3, recorded with ``--record`` into ``runs/signoff.csv``.

2 Run D
=======

Run D ended ``SIGNOFF FAIL`` with 27 checks passed. Structure and crossings,
which had failed in run C, passed. The drop failed on VSS, and record had no
row yet. These lines are from the run's summary::

    FAIL  ir           1 of 2 items passed, 1291 s
            fail drop/VSS: 3.7401 % (at most 2.4), 26.2 mV at g_ingress[0].u_ram.u_ram (22.756, 18.72)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL monetite_sch (not signed off): 27 passed; failed: ir, record

VDD dropped 2.28%, just inside the limit. The worst points of both rails were
the supply pins of the two-port banks along the south edge, where each bank
draws 7.45 mW in the sign-off power analysis (its macro figure and its
activity in the workload run).

3 Diagnosis of the drop
=======================

The run's own drop script for VSS was run again on the same database with one
group of layers at a time made nearly lossless. The following table gives the
worst VSS drop of each case.

=================================================  ============
Case                                               VSS drop
=================================================  ============
as signed off                                      3.74%
M4, V4 and M5 (the SRAM grid) nearly lossless      2.30%
V5 and M6 nearly lossless                          1.59%
V6 and M7 nearly lossless                          1.90%
V7 to M9 (the bump mesh) nearly lossless           1.79%
VSS bump rows moved to 31.5, 81.5 and 131.5 um     3.21%
=================================================  ============

Most of the drop lay in M6, M7 and their vias, between the SRAM grid and the
mesh: over a 8.4 um wide bank, a 10.8 um pitch gives at most one M7 strap of
each net. VSS also had only two bump rows (8 bumps against 12 for VDD), the
nearer 18.5 um above the middle of the SRAM row.

The grid was changed in three ways (commit 2257d7a), each from the table
above:

* the bump rows start at 6.5 um, so both rails have three rows and 12 bumps,
  and a row of each lies 12.5 um from the middle of the SRAM row;
* M6 straps are 0.416 um wide (from 0.288), and M7 straps stand every 5.4 um
  (from 10.8) at 0.544 um, the widest width the rules allow on M7;
* the SRAM grid's M5 straps are 0.216 um wide (from 0.120).

On the rebuilt layout, the same script with the new source points gave VDD
1.50% and VSS 1.86%. The layout routed with no overflow and no violation, and
setup slack in func at SS stayed at +130 ps in the flow.

4 Run E
=======

Run E ended ``SIGNOFF PASS`` with 28 checks passed and none failed. Frozen,
antenna (the kit has no antenna rules), rebuilt, levels and faults had nothing
to judge, and record wrote its first row. These lines are from the run's
summary::

    PASS  ir           2 of 2 items passed, 1380 s
            drop/VDD: 1.5124 % (at most 2.4), 10.6 mV at g_ingress[1].u_ram.u_ram (31.396, 19.104)
            drop/VSS: 1.8699 % (at most 2.4), 13.1 mV at g_ingress[0].u_ram.u_ram (22.756, 18.72)
    PASS  slack        54 of 54 items passed, 448 s
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS monetite_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares the two runs.

=============================  ==================  ==================
Figure                         Run D               Run E
=============================  ==================  ==================
VDD drop                       2.28%               1.51%
VSS drop                       3.74%               1.87%
Setup slack (func, SS)         +134.0 ps           +136.0 ps
Hold slack (worst, FF)         +0.8 ps             +2.4 ps
Clock skew                     51.0 ps             59.4 ps
Port skew                      26.2 ps             28.0 ps
Power at the workload          106.1 mW            106.2 mW
Wire length                    506,544 um          483,749 um
Cells placed                   44,909              45,109
Router and DRC violations      0, 0                0, 0
Lines, branches covered        100%, 100%          100%, 100%
Mutants caught                 29 of 30, 19 of 20  29 of 30, 19 of 20
=============================  ==================  ==================

At 1.25 times the workload's power the drops scale to 1.89% (VDD) and 2.34%
(VSS), against the specification's 3%. The drop rests on the typical-only
SRAM views, so it is an estimate. The hold margin of 2.4 ps at the fast
corner is small: a change to the layout should be judged by a whole run
before it lands.
