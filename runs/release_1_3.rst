.. ----------------------------------------------------------------------------
.. release_1_3.rst
.. Release 1.3: release sign-off runs N and Q
.. ----------------------------------------------------------------------------

==========================================
Release 1.3, release sign-off runs N and Q
==========================================

1 Run Q
=======

Release 1.3 is commit 06353fb, the layout with 1.776 um M9 straps and 1.6 um
M8 straps (run record *Wider M9 straps for every bump origin, release 1.3*).
The commit was cloned into an empty folder beside the project's own
checkout, with an empty build folder, and ``make release`` was run. It built
the block from synthesis to GDS and its views at the pinned 8 threads, ran a
whole sign-off run with ``--release``, under which nothing may be open, and
then the project's own checks and the floorplan checks on the final netlist
and DEF. The target took 54 minutes, the flow 6 of them, while six further
DRC draws shared the machine.

2 Results
=========

The run ended ``SIGNOFF PASS`` with 30 checks, ``lock``, ``rebuilt``,
``goals`` and ``record`` among them. ``rebuilt`` found the LEF, the three
Liberty views and the pin order equal to those kept in ``views/``, which
come from the build of whole run P. ``record`` compared 21 figures with run
P's row in ``runs/signoff.csv``, and every one equals it to the digits
recorded. The following lines are from the run's log.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 567 s
   PASS  slack        54 of 54 items passed, 938 s
   PASS  bench        17 of 17 items passed, 987 s
   PASS  power        5 of 5 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1699 s
   PASS  gatesim      24 of 24 items passed, 2041 s
   PASS  drc          3 of 3 items passed, 2056 s
   PASS  mutants      2 of 2 items passed, 2218 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS monetite_sch: 30 passed; not applicable: frozen, antenna, levels, faults

The following lines are items of the ``power``, ``ir``, ``slack`` and
``goals`` checks, from the report.

.. code-block:: text

   pass total: 74.53 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 1.9516 % (at most 2.4), 13.7 mV at clkbuf_leaf_0__10633_ (88.776, 80.73)
   pass drop/VSS: 1.9267 % (at most 2.4), 13.5 mV at clkbuf_leaf_0__10633_ (88.776, 80.46)
   pass setup/func/SS: 0.072203 ns (at least 0), u_csr.event_count[7][1]$_SDFFE_PP0P_/QN to u_csr.event_count[7][31]$_SDFFE_PP0P_/D
   pass hold/func/SS: 0.022381 ns (at least 0), u_intake.g_queue[12].g_entry[4].entry[20]$_DFF_P_/QN to u_intake.g_queue[11].g_entry[0].entry[21]$_DFF_P_/SI
   pass hold/func/FF: 0.005154 ns (at least 0), u_intake.issue_stamp[7]$_DFFE_PP_/QN to u_select.op_stamp[7]$_DFFE_PP_/D
   pass power_mw: 74.53 (at most 74.7)

The ``drc`` check drew 62 of the 308 windows with the default seed, ran 258
rules and found no judged marker, and 82,950 markers in the 13 rules that
stock blocks break too. The power note reads that the activity is counted
from 29227 to 32702.3 ns of the run's 35677, the rebuild window, and the drop
is judged at the design bump origin with 156 VDD and 132 VSS source points.

The project's checks passed on the release netlist and DEF: ``xprop-rtl``
and ``xprop-netlist`` (6,000 cycles), ``scan-shift`` (16 chains of 598 to 599
flops), ``slvt-share`` (0.96%, 426 of 44,523 cells), ``check-macro-clocks``
(20 of 20 pins) and the floorplan checks with the supply edges and pins
(222 of 222 M9 straps in their pins), and each of their damaged inputs
failed. ``make handoff`` then collected 104 files from the run. A clean
clone of commit 954915a, which adds only the layout pictures to 06353fb,
passed ``.ci/run`` with an empty home in 866 s.

3 Earlier release run N
=======================

Release 1.3 was first made from commit 23dab27, with 1.6 um straps on M8 and
M9. Its release run N, on a fresh clone in the same way, took 85 minutes
while the drop map and DRC draws shared the machine, and ended ``SIGNOFF
PASS`` with 30 checks. It read 74.531 mW, a drop of 1.9657% (VDD) and
1.9287% (VSS) at the design origin, +72.2 ps of setup and +5.1 ps of hold at
FF, the same timing as run Q. Its layout needed the VDD bump origin outside
a box near (44, 43) um, which the wider M9 straps were made to remove.
Commit 23dab27 stays buildable with ``make release``.

4 Not checked
=============

The drop was judged by sign-off at the design origin only. The map over the
bump origins ran on the drop scripts of run Q, and sign-off's ``ir`` at its
worst origins on run Q's layout (run record *Wider M9 straps for every bump
origin, release 1.3*). The DRC deck ran on 62 windows in this run, and the
further draws on the same GDS are recorded in the same run record. LVS
traced metal to the cells' pins, since the kit has no device-level deck.
The SRAM timing and power rest on typical-only stand-in views and are
estimates.
