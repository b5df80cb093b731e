.. ----------------------------------------------------------------------------
.. skew_eco.rst
.. Port skew budget between core_clk and ctl_clk, as an ECO
.. ----------------------------------------------------------------------------

=====================================
Port skew ECO and sign-off run H
=====================================

1 Cause
=======

Release 1.0 times the paths between ``core_clk`` and ``ctl_clk`` with the two
clock edges aligned at their ports. Its hold margin on those paths was
+4.1 ps from ``core_clk`` to ``ctl_clk`` at FF, so the integration notes asked
the level above to align the two ports within 4.1 ps, which no chip clock
network can promise at every corner. The timing models describe only the
paths through the ports, so the level above would not see such a miss.

Release 1.1 allows the ``ctl_clk`` edge to reach its port up to 20 ps before
or after the ``core_clk`` edge that it is aligned with, at every corner, in
``func`` and ``mbist``. The release 1.0 design stays as it is, and the repair
is an ECO on its routed database.

2 Constraints
=============

``constraints/skew`` holds mode files that read the release 1.0 mode files
and add ``budget.sdc``. It raises the uncertainty of every path between the
two clocks, in both directions, by the 20 ps budget: 55 ps for setup and
28 ps for hold, against 35 ps and 8 ps within each clock. The 5% OCV derate
is unchanged. Shift mode has neither clock, so its file only reads the
release 1.0 one. The ECO stage, its final stage, its views and its sign-off
configuration (``signoff/monetite_sch-skew.toml``) all read these files.

3 Bite run
==========

Sign-off's ``slack`` check was run alone on the release 1.0 layout (commit
22e27f5 flow, the layout of runs F and G) with the ECO's constraints
(``--only slack -D layout=build/monetite_sch/final/final``, its own folder).
It failed in ``func`` and ``mbist`` at all three corners, on hold only.

.. code-block:: text

   FAIL  slack        48 of 54 items passed, 888 s
     fail hold/func/SS: -0.001867 ns (at least 0), u_csr.core_read_data[7]$_SDFFE_PP0P_/QN to u_csr.read_data[7]$_SDFFE_PP0P_/D; 2 of 21015 endpoints miss
     fail hold/func/TT: -0.010653 ns (at least 0), u_csr.core_read_data[21]$_SDFFE_PP0P_/QN to u_csr.read_data[21]$_SDFFE_PP0P_/D; 13 of 21015 endpoints miss
     fail hold/func/FF: -0.015398 ns (at least 0), u_csr.core_read_data[21]$_SDFFE_PP0P_/QN to u_csr.read_data[21]$_SDFFE_PP0P_/D; 40 of 21015 endpoints miss

The following table splits the failing endpoints by direction, from the
run's endpoint tables (``scripts/domain_slacks.py``, which takes the clock of
each endpoint's worst path from its start and end registers). ``mbist``
gives the same figures.

=======  ====================  ===================  ====================  ===================
Corner   core_clk to ctl_clk   worst hold           ctl_clk to core_clk   worst hold
=======  ====================  ===================  ====================  ===================
SS       2 endpoints fail      -1.9 ps              none                  +37.7 ps
TT       13 endpoints fail     -10.7 ps             none                  +14.9 ps
FF       35 endpoints fail     -15.4 ps             5 endpoints fail      -0.8 ps
=======  ====================  ===================  ====================  ===================

The endpoints from ``core_clk`` are the AXI read data and response registers
(``u_csr.read_data``, ``read_error``, ``write_error``) and two scan inputs
that ``func`` times against ``core_clk``. Those from ``ctl_clk`` are core
registers loaded from the AXI write data (``retry_limit``, ``cm_disable``,
``demand_addr``). Setup kept at least 397 ps in both directions.

4 ECO
=====

``make skew`` runs ``flow/skew_eco.tcl`` on the release 1.0 final database.
It reads the router's own extraction, as the flow's ECO round does, lists the
endpoints between the two clocks below the 5 ps hold margin, and repairs hold
with delay cells. Every start cell is locked while the new cells are
legalized, and the stage stops if a start cell changes its master. Only the
nets whose pins changed are routed again. ``flow/final.tcl`` and the GDS
merge then write the final files, and ``make skew-views`` the views.

.. code-block:: text

   before: func_fast    hold  core_clk to ctl_clk  worst   -14.3 ps,   35 of   39 endpoints below 5 ps
   before: func_fast    hold  ctl_clk  to core_clk worst    -0.8 ps,   13 of  404 endpoints below 5 ps
   eco: 46 cells added, 91 nets touched
   eco: 0 router violations, 0 antenna violations
   eco: func_fast    hold  core_clk to ctl_clk  worst     9.5 ps,    0 of   39 endpoints below 5 ps
   eco: func_fast    hold  ctl_clk  to core_clk worst     5.3 ps,    0 of  404 endpoints below 5 ps

The repair added 46 delay cells (22 HB3xp67, 13 HB2xp67, 11 HB1xp67) on
3.5 um2 for the 48 endpoints below the margin. The cell count goal of the
ECO's configuration is derived from the same figures: one HB4xp67 adds at
least 28.5 ps at FF, more than the 19.3 ps that the worst endpoint lacks,
so the repair needs at most one cell for each of the 48 endpoints. The
stage takes under a minute at 8 threads.

5 Sign-off run H
================

Run H is a whole run of the ECO configuration with ``--record`` on the ECO
layout of commit 78126db. It ended ``SIGNOFF PASS`` with 30 checks passed,
and wrote the configuration's first rows in ``runs/signoff.csv``. The
following lines are from its summary and from ``frozen`` with ``-v``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 400 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass logic: 0 changes
           pass placement: 0 changes
   figures: cells_added=46 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=93
   PASS  equiv        6 of 6 items passed, 770 s
   PASS  slack        54 of 54 items passed, 1410 s
   PASS  ir           2 of 2 items passed, 2330 s
           pass drop/VDD: 1.5676 % (at most 2.4), 11 mV at clkbuf_leaf_99__10633_ (118.044, 33.75)
           pass drop/VSS: 1.8911 % (at most 2.4), 13.2 mV at g_ingress[0].u_ram.u_ram (22.486, 18.72)
   PASS  gatesim      24 of 24 items passed, 2522 s
   PASS  drc          3 of 3 items passed, 2642 s
   PASS  goals        6 of 6 items passed, 0 s
           pass cells_moved: 0 (at most 0)
           pass cells_added: 46 (at most 48)
   SIGNOFF PASS monetite_sch-skew: 30 passed; not applicable: antenna, levels, faults, record

Equivalence compared the ECO netlist with the synthesized one, and gate
simulation ran the bench, memory BIST among it, on the ECO netlist. The
project's own checks passed on the ECO netlist (``xprop-rtl``,
``xprop-netlist``, ``scan-shift`` with 16 chains of 598 to 599 flops,
``slvt-share`` at 1.30% of 43,227 cells), each damaged input failed as it
must, and ``check-floorplan-skew`` met every floorplan and scan target on the
ECO DEF.

6 Before and after
==================

The following table compares the release 1.0 layout with the ECO's
constraints (bite run) and the ECO layout (run H), both on sign-off's
extraction.

======================================  ======================  ======================
Figure                                  Release 1.0 layout      ECO layout (run H)
======================================  ======================  ======================
Setup, core_clk to ctl_clk, SS          +423.5 ps               +382.5 ps
Setup, ctl_clk to core_clk, SS          +397.4 ps               +397.4 ps
Setup, core_clk to ctl_clk, FF          +512.9 ps               +492.4 ps
Setup, ctl_clk to core_clk, FF          +702.3 ps               +702.3 ps
Hold, core_clk to ctl_clk, SS           -1.9 ps                 +42.0 ps
Hold, ctl_clk to core_clk, SS           +37.7 ps                +46.7 ps
Hold, core_clk to ctl_clk, FF           -15.4 ps                +7.0 ps
Hold, ctl_clk to core_clk, FF           -0.8 ps                 +3.9 ps
Worst hold, FF, all paths               -15.4 ps                +3.9 ps
Cells added                             none                    46 (3.5 um2)
Power at the workload                   106.17 mW               106.17 mW
Drop at the workload, VDD and VSS       1.57%, 1.89%            1.57%, 1.89%
======================================  ======================  ======================

The worst hold slack of the ECO layout, +3.9 ps at FF, is on a path from the
AXI write data to the disabled-CM mask (``u_csr.write_data[12]`` to
``u_csr.cm_disable[12]``), with the 20 ps budget counted. The router's
extraction read +5.3 ps there, 1.4 ps more than sign-off, which is within the
5 ps margin. The worst hold inside one clock domain is +4.7 ps (from
``scan_in[7]``, which ``func`` times against ``core_clk``), unchanged by the
ECO. In release 1.0, without the budget, the worst hold slack was +4.6 ps on
the read data path above (-15.4 ps with the budget).

7 Not checked
=============

Setup between the clocks in the table is the worst endpoint whose worst path
crosses between them, so an endpoint whose worst path stays in one domain
is not counted there. The ECO stage's report times every path between the
two clocks directly, on the router's extraction, and reads setup 5 to 13 ps
below the table. The DRC of
the ECO's GDS in further windows is recorded in ``runs/drc_windows.rst``.
