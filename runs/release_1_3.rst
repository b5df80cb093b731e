.. ----------------------------------------------------------------------------
.. release_1_3.rst
.. Release 1.3: release sign-off run N
.. ----------------------------------------------------------------------------

======================================
Release 1.3, release sign-off run N
======================================

1 Run
=====

Commit 23dab27 was cloned into an empty folder beside the project's own
checkout, with an empty build folder, and ``make release`` was run. It built
the block from synthesis to GDS and its views at the pinned 8 threads, ran a
whole sign-off run with ``--release``, under which nothing may be open, and
then the project's own checks and the floorplan checks on the final netlist
and DEF. The target took 85 minutes while the drop map and further
DRC draws shared the machine.

An earlier release run, M, on the same commit in a folder elsewhere, took 70
minutes and ended ``SIGNOFF PASS`` with 29 checks. Its ``lock`` check found
no locked copy of the limits beside that folder and was not applicable, so
run N was made in a folder where it applies. Both rebuilt the final DEF and
netlist of the working build of whole run L byte for byte.

2 Results
=========

The run ended ``SIGNOFF PASS`` with 30 checks, ``lock``, ``rebuilt``,
``goals`` and ``record`` among them. ``record`` compared 21 figures with run
L's row in ``runs/signoff.csv``, all within 2%. The following lines are from
it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      5 of 5 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 700 s
   PASS  slack        54 of 54 items passed, 2106 s
   PASS  bench        17 of 17 items passed, 2688 s
   PASS  gatesim      24 of 24 items passed, 3170 s
   PASS  power        5 of 5 items passed, 3365 s
   PASS  drc          3 of 3 items passed, 3442 s
   PASS  ir           2 of 2 items passed, 3556 s
   PASS  mutants      2 of 2 items passed, 3600 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS monetite_sch: 30 passed; not applicable: frozen, antenna, levels, faults

The following lines are items of the ``power``, ``ir``, ``slack`` and
``goals`` checks, from the report.

.. code-block:: text

   pass total: 74.53 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 1.9657 % (at most 2.4), 13.8 mV at clkbuf_leaf_0__10633_ (88.776, 80.73)
   pass drop/VSS: 1.9287 % (at most 2.4), 13.5 mV at clkbuf_leaf_0__10633_ (88.776, 80.46)
   pass setup/func/SS: 0.072207 ns (at least 0), u_csr.event_count[7][1]$_SDFFE_PP0P_/QN to u_csr.event_count[7][31]$_SDFFE_PP0P_/D
   pass hold/func/SS: 0.022383 ns (at least 0), u_intake.g_queue[12].g_entry[4].entry[20]$_DFF_P_/QN to u_intake.g_queue[11].g_entry[0].entry[21]$_DFF_P_/SI
   pass hold/func/FF: 0.00514 ns (at least 0), u_intake.issue_stamp[7]$_DFFE_PP_/QN to u_select.op_stamp[7]$_DFFE_PP_/D
   pass power_mw: 74.531 (at most 74.7)

The ``drc`` check drew 62 of the 308 windows with the default seed, ran 258
rules and found no judged marker, and 82,950 markers in the 13 rules that
stock blocks break too. The power note reads that the activity is counted
from 29227 to 32702.3 ns of the run's 35677, the rebuild window, and the drop
is judged at the design bump origin with 156 VDD and 132 VSS source points.

The project's checks passed on the release netlist and DEF: ``xprop-rtl``
and ``xprop-netlist`` (6,000 cycles), ``scan-shift`` (16 chains of 598 to 599
flops), ``slvt-share`` (0.96%, 426 of 44,524 cells), ``check-macro-clocks``
(20 of 20 pins) and the floorplan checks with the supply edges and pins, and
each of their damaged inputs failed.

3 Not checked
=============

The drop was judged by sign-off at the design origin only. The map over the
bump origins and sign-off's ``ir`` at its worst origin ran on the layout of
whole run L and on the power and drop run before the port hold cells
(``runs/grid_edges.rst``). The DRC deck ran on 62 windows in this run, and
further draws on the same GDS are recorded in ``runs/grid_edges.rst``,
section 9. LVS traced metal to the cells' pins, since the kit has no
device-level deck. The SRAM timing and power rest on typical-only stand-in
views and are estimates.
