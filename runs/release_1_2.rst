.. ----------------------------------------------------------------------------
.. release_1_2.rst
.. Release 1.2: release sign-off run K
.. ----------------------------------------------------------------------------

======================================
Release 1.2, release sign-off run K
======================================

1 Run
=====

Commit b7263d3 was cloned into an empty folder with an empty build folder,
and ``make release`` was run. It built the gated RTL from synthesis to GDS
and its views at the pinned 8 threads, ran a whole sign-off run with
``--release``, under which nothing may be open, and then the project's own
checks and the floorplan checks on the final netlist and DEF. The target took
62 minutes, of which the sign-off run took 53, while the mutant proofs and
the drop runs of the gating record shared the machine.

The final DEF and netlist equal, byte for byte, those of the working build
behind the ``grid-south`` power and drop run. That layout is run J's with the
M9 straps carried to the south die edge, and its netlist and signal wiring
are run J's (*SRAM clock gating, release 1.2*, section 8).

2 Results
=========

The run ended ``SIGNOFF PASS`` with 30 checks, ``rebuilt``, ``goals`` and
``record`` among them. ``record`` compared 21 figures with run J's row in
``runs/signoff.csv``, all within 2%. The following lines are from it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 699 s
   PASS  power        5 of 5 items passed, 1289 s
   PASS  bench        17 of 17 items passed, 1293 s
   PASS  ir           2 of 2 items passed, 1666 s
   PASS  gatesim      24 of 24 items passed, 1837 s
   PASS  slack        54 of 54 items passed, 1849 s
   PASS  drc          3 of 3 items passed, 1854 s
   PASS  mutants      2 of 2 items passed, 2016 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS monetite_sch: 30 passed; not applicable: frozen, antenna, levels, faults

The following lines are items of its ``power``, ``ir``, ``slack`` and
``goals`` checks, from its report.

.. code-block:: text

   pass total: 74.55 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 1.9131 % (at most 2.4), 13.4 mV at clkbuf_leaf_0__10633_ (88.776, 80.73)
   pass drop/VSS: 1.7817 % (at most 2.4), 12.5 mV at clkbuf_leaf_0__10633_ (88.776, 80.46)
   pass setup/func/SS: 0.079139 ns (at least 0), u_csr.event_count[4][1]$_SDFFE_PP0P_/QN to u_csr.event_count[4][31]$_SDFFE_PP0P_/D
   pass hold/func/FF: 0.004879 ns (at least 0), u_mapstore.map_word[46]$_DFFE_PP_/QN to u_mapstore.map_word[45]$_DFFE_PP_/SI
   pass hold/shift/FF: 0.004879 ns (at least 0), u_mapstore.map_word[46]$_DFFE_PP_/QN to u_mapstore.map_word[45]$_DFFE_PP_/SI
   pass power_mw: 74.547 (at most 74.7)

The power note reads that the activity is counted from 29227 to 32702.3 ns
of the run's 35677, the rebuild window. The drop is judged at the design
bump origin with the 288 source points of the configuration. The paths
between ``core_clk`` and ``ctl_clk`` keep +8.1 ps of hold from ``core_clk``
to ``ctl_clk`` and +32.3 ps back at FF, and 337.7 ps and 224.7 ps of setup at
SS, with the 20 ps skew budget counted (``make domain-slacks``).

The project's checks passed on the release netlist and DEF: ``xprop-rtl``
and ``xprop-netlist`` (6,000 cycles), ``scan-shift`` (16 chains of 598 to 599
flops), ``slvt-share`` (3.17%, 1,431 of 45,113 cells), ``check-macro-clocks``
(20 of 20 pins) and the floorplan checks, and each of their damaged inputs
failed. ``make handoff`` in the clone collected 104 files from the run and
its views. CI (``.ci/run`` with an empty home) passed on a clean clone of
cc607e3, which has the release's RTL, constraints and flow, in 804 s.

3 Not checked
=============

The DRC deck ran on 62 of the die's 308 windows, drawn by the run's seed.
The draws of the release 1.1 GDS (*DRC window coverage*) were not repeated
on this layout. LVS traced metal to the cells' pins, since the kit has no
device-level deck. The SRAM timing and power rest on typical-only stand-in
views and are estimates.
