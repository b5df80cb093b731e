.. ----------------------------------------------------------------------------
.. release.rst
.. Release 1.0: release sign-off run G
.. ----------------------------------------------------------------------------

======================================
Release 1.0, release sign-off run G
======================================

1 Run
=====

Commit 1545953 was cloned into an empty folder with an empty build folder,
and ``make release`` was run: the whole build from synthesis to GDS and the
hand-off views at the pinned 8 threads, then the whole sign-off run with
``--release``, under which nothing may be open, then the project's own checks
and the floorplan checks on the final DEF. The run took 35 minutes.

2 Results
=========

The run ended ``SIGNOFF PASS`` with 30 checks passed, ``record`` among them.
The following lines are its summary.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  crossings    7 of 7 items passed, 354 s
   PASS  electrical   19 of 19 items passed, 512 s
   PASS  parasitics   3 of 3 items passed, 513 s
   PASS  slack        54 of 54 items passed, 515 s
   PASS  corners      14 of 14 items passed, 516 s
   PASS  coverage     4 of 4 items passed, 891 s
   PASS  routing      6 of 6 items passed, 1045 s
   PASS  macros       15 of 15 items passed, 1085 s
   PASS  rtl          6 of 6 items passed, 1197 s
   PASS  bench        17 of 17 items passed, 1245 s
   PASS  power        5 of 5 items passed, 1409 s
   PASS  ir           2 of 2 items passed, 1552 s
   PASS  gatesim      24 of 24 items passed, 1586 s
   PASS  drc          3 of 3 items passed, 1596 s
   PASS  exceptions   3 of 3 items passed, 1704 s
   PASS  constrained  26 of 26 items passed, 1704 s
   PASS  clocks       21 of 21 items passed, 1704 s
   PASS  mutants      2 of 2 items passed, 1704 s
   PASS  sdc          31 of 31 items passed, 1705 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS monetite_sch: 30 passed; not applicable: frozen, antenna, levels, faults

Of the 116 figures that the run measured, 115 equal those of run F
(*Closure sign-off run F*) to the last digit, and the one that differs is the
wall time of the RTL simulation. The views that ``rebuilt`` compares (the LEF
abstract, the three timing models and the pin table) equal those kept in
``views/``. Memory BIST passed on the final netlist in sign-off's gate
simulation, with and without planted faults (``test=bist``,
``test=bist_fault``, from four initial states each).

The project's checks passed on the final netlist and DEF:

.. code-block:: text

   xprop-rtl        PASS 6000 cycles, 361 map and 359 grant bursts, 88 map and 85 grant entries known
   xprop-netlist    PASS 6000 cycles, 361 map and 359 grant bursts, 88 map and 85 grant entries known
   scan-shift       PASS 16 chains of 598 to 599 flops, 9572 in all, 3120 shifts
   slvt-share       PASS SLVT 1.30% of 43181 cells (561 SLVT, 42620 LVT, 0 RVT, 13 macros), limit 32%
   check_floorplan: all floorplan and scan targets met

Each damaged input of those checks failed as it must.

3 Hand-off package
==================

``make handoff`` in the same build collected the package from the release
run::

    handoff: 104 files, 516.2 MB, commit 154595394ced, sign-off PASS, in build/handoff/monetite_sch

It holds the GDS, the LEF abstract, the netlist, the timing models and SPEF at
SS, TT and FF, the SDC of the three modes, the pin table, the port timing of
the models, and the run's timing, drop, DRC and LVS reports, each with its
size, checksum, the target that made it and the commit.

4 Figures against run E
=======================

The figures of run G are those of run F, so the table of
*Closure sign-off run F*, section 2, compares them with run E.

5 Not checked
=============

DRC ran on 62 of the die's 308 windows drawn by the run's seed. The kit has no
device-level LVS deck, so LVS traced the metal to the cells' pins. The SRAM
views are typical only, so the SRAM paths are estimates. The SRAM power is
the kit model's power of each macro at the workload with the specification's
estimate added, 52.48 mW and 43.00 mW of the 95.48 mW that the SRAMs draw in
run F, whose power figures run G equals (*SRAM power and drop*), so the
power and the drop are estimates. The drop was judged at the design bump
origin; other origins are in *Drop against the bump origin*.
