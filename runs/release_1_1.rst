.. ----------------------------------------------------------------------------
.. release_1_1.rst
.. Release 1.1: release sign-off run I
.. ----------------------------------------------------------------------------

======================================
Release 1.1, release sign-off run I
======================================

1 Run
=====

Commit a008df8 was cloned into an empty folder with an empty build folder,
and ``make release`` was run. It built release 1.0 from synthesis to GDS and
its views at the pinned 8 threads, then the port skew ECO on the routed
release 1.0 database and the ECO's views (``runs/skew_eco.rst``). It then ran
a whole sign-off run of each configuration with ``--release``, under which
nothing may be open, and the project's own checks and the floorplan checks on
both final netlists and DEFs. The build took 10 minutes, the two runs 48 and
44 minutes, while DRC draws of ``runs/drc_windows.rst`` shared the machine,
and the whole target 112 minutes.

Both final DEFs equal, byte for byte, those of the working build behind runs
F and H, and the ECO configuration's figures equal run H's, but for the wall
time of one simulation.

2 Results
=========

Both runs ended ``SIGNOFF PASS``: release 1.0 with 29 checks, ``record``
among them, and the ECO with 31, ``frozen``, ``rebuilt``, ``goals`` and
``record`` among them. Release 1.0 keeps no views in the repository any more,
so its ``rebuilt`` check has nothing to judge. The following lines are from
the ECO run.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  frozen       7 of 7 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 401 s
   PASS  slack        54 of 54 items passed, 1376 s
   PASS  ir           2 of 2 items passed, 1984 s
   PASS  bench        17 of 17 items passed, 2059 s
   PASS  drc          3 of 3 items passed, 2138 s
   PASS  gatesim      24 of 24 items passed, 2145 s
   PASS  mutants      2 of 2 items passed, 2316 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS monetite_sch-skew: 31 passed; not applicable: antenna, levels, faults

   SIGNOFF PASS monetite_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following lines are items of the ECO run's ``frozen``, ``slack`` and
``ir`` checks, from its report.

.. code-block:: text

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass clock_tree: 0 changes
   pass logic: 0 changes
   pass placement: 0 changes
   figures: cells_added=46 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=93
   pass hold/func/FF: 0.003905 ns (at least 0), u_csr.write_data[12]$_DFFE_PP_/QN to u_csr.cm_disable[12]$_SDFFE_PP0P_/D
   pass setup/func/SS: 0.16817 ns (at least 0), u_csr.event_count[5][0]$_SDFFE_PP0P_/QN to u_csr.event_count[5][31]$_SDFFE_PP0P_/D
   pass drop/VDD: 1.5676 % (at most 2.4), 11 mV at clkbuf_leaf_99__10633_ (118.044, 33.75)
   pass drop/VSS: 1.8911 % (at most 2.4), 13.2 mV at g_ingress[0].u_ram.u_ram (22.486, 18.72)

The following table gives the worst slack between the two clocks in the ECO
run, with the 20 ps budget counted, beside release 1.0 in the same run with
its own constraints (``make domain-slacks``).

=======================================  ======================  ======================
Figure                                   Release 1.0             Release 1.1 (ECO)
=======================================  ======================  ======================
Setup, core_clk to ctl_clk, SS           +443.5 ps (no budget)   +382.5 ps
Setup, ctl_clk to core_clk, SS           +419.1 ps (no budget)   +397.4 ps
Hold, core_clk to ctl_clk, FF            +4.6 ps (no budget)     +7.0 ps
Hold, ctl_clk to core_clk, FF            +19.2 ps (no budget)    +3.9 ps
Worst hold, FF                           +4.6 ps                 +3.9 ps
Worst setup, SS                          +168.2 ps               +168.2 ps
Cells placed                             43,181                  43,227
Power at the workload                    106.17 mW               106.17 mW
Drop, VDD and VSS                        1.57%, 1.89%            1.57%, 1.89%
=======================================  ======================  ======================

The project's own checks passed on both netlists (``xprop-rtl``,
``xprop-netlist``, ``scan-shift`` with 16 chains of 598 to 599 flops,
``slvt-share`` at 1.30%), each damaged input failed as it must, and the
floorplan checks met every target on both final DEFs (53.73% starting
utilization). ``make handoff`` collected 104 files of the ECO with a
manifest.

3 Not checked
=============

Sign-off's DRC deck ran on 62 of the die's 308 windows in each run. Further
draws on the ECO's GDS are recorded in ``runs/drc_windows.rst``. The kit has
no device-level LVS deck, so LVS traced the metal to the cells' pins. The
SRAM views are typical only, so the SRAM paths, the power and the drop are
estimates (``runs/sram_power.rst``).
