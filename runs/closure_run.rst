.. ----------------------------------------------------------------------------
.. closure_run.rst
.. Whole sign-off run F on the closure layout
.. ----------------------------------------------------------------------------

==========================
Closure sign-off run F
==========================

1 Run
=====

Run F is a whole run of ``make signoff`` with ``--record`` on commit f9f8b60,
which brings together the changes after run E:

* the core registers enter reset three core edges after the early reset, so
  that the AXI readies fall first (specification 2.2),
* the frozen die and core boxes stand in the flow settings, and the
  floorplan check holds the starting utilization to 54% (specification 10.1),
* the six unmirrored SRAMs stand five sites west, so that no pin column lies
  on an M5 track, and the M5 blockage is gone (``macro_tracks.rst``),
* the scan chains are stitched again in clock tree order after the tree is
  built (``scan_reorder.rst``),
* the ECO repairs hold to 5 ps on the router's own extraction
  (``clean_rebuild.rst``),
* the testbench checks the core reset edge by edge and plants faults in every
  macro kind (``verification.rst``).

A fresh clone of commit 4f96c0d, built with ``make final views`` in an empty
build folder, gave the same final DEF, netlist, LEF abstract, timing models
and pin table, byte for byte, as the build of run F. Only the GDS differs,
in its time stamps.

2 Results
=========

The run ended ``SIGNOFF PASS``. The following lines are from its summary.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 4 s
   PASS  lvs          7 of 7 items passed, 370 s
   PASS  slack        54 of 54 items passed, 622 s
   PASS  ir           2 of 2 items passed, 1320 s
   PASS  bench        17 of 17 items passed, 1524 s
   PASS  coverage     4 of 4 items passed, 1638 s
   PASS  gatesim      24 of 24 items passed, 1665 s
   PASS  drc          3 of 3 items passed, 1694 s
   PASS  mutants      2 of 2 items passed, 1805 s
   PASS  clocks       21 of 21 items passed, 1818 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS monetite_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed on the final netlist (``xprop-rtl``,
``xprop-netlist``, ``scan-shift`` with 16 chains of 598 to 599 flops,
``slvt-share`` at 1.30%), each damaged input failed as it must, and
``check-floorplan-final`` met every floorplan and scan target on the final
DEF (53.73% starting utilization).

The following table compares run F with run E.

==================================  ==============  ==============
Figure                              Run E           Run F
==================================  ==============  ==============
Worst setup slack (func, SS)        +136.0 ps       +168.2 ps
Worst hold slack (FF)               +2.4 ps         +4.6 ps
Clock skew                          59.4 ps         37.5 ps
Port skew                           28.0 ps         24.7 ps
Clock latency (``ctl_clk``, SS)     309 ps          383 ps
Power at the workload (TT)          106.18 mW       106.17 mW
Drop, VDD / VSS                     1.51% / 1.87%   1.57% / 1.89%
Synthesized cells                   40,226          39,988
Placed cells                        45,109          43,181
Cell area                           7,261.6 um2     7,146.9 um2
Utilization, final                  59.0%           58.5%
Wire length                         483,749 um      493,529 um
Mutants caught, all / control       29 of 30 /      30 of 30 /
                                    19 of 20        19 of 20
Lines / branches covered            100% / 100%     100% / 100%
DRC violations (62 windows)         0               0
==================================  ==============  ==============

3 Timing
========

The worst paths of each mode at its worst corner were:

* func and mbist, setup at SS: +168.2 ps, ``u_csr.event_count[5][0]`` to
  ``u_csr.event_count[5][31]`` (a counter's carry chain),
* func and mbist, hold at FF: +4.6 ps, ``u_csr.core_read_data[21]`` to
  ``u_csr.read_data[21]`` (core to control domain),
* shift, setup at SS: +2.73 ns, ``core_rst_n`` to ``req_ready``,
* shift, hold at FF: +5.3 ps, a scan link into ``u_intake.beat_data[49]``,
* outputs: +216.1 ps setup at SS into ``req_ready``, +35.4 ps hold at FF at
  ``map_data[15]``.

The hold buffers of the final database fell from 1,929 (1,727 on scan
inputs, 124.5 um2) in the clean rebuild of run E to 253 (22 on scan inputs,
20.5 um2), by ``make hold-census`` on both layouts at 8 threads. The other
changes of the list above also move this count, so it is not the restitch's
alone. The hold margin at FF rose from +2.4 ps to +4.6 ps.

On this layout ``make compare-extraction`` against run F's parasitics read
sign-off's hold at most 4.66 ps below the router's at one endpoint
(``u_occupancy.bc_override_data[63]`` scan input) and 2.29 ps at 99 in 100,
within the ECO's 5 ps. Sign-off read setup 2.1 to 10 ps better at every
compared endpoint.

The worst hold paths between the two clock domains at FF, timed by the
router's timer on run F's parasitics, had +4.1 ps (``core_clk`` to
``ctl_clk``, into ``u_csr.read_data[27]``) and +19.1 ps (``ctl_clk`` to
``core_clk``), with the 8 ps hold uncertainty included.

4 Drop
======

The drop at the workload was 1.57% on VDD (11.0 mV, at a clock buffer near
the egress banks) and 1.89% on VSS (13.2 mV, at ingress bank 0) at run E's
bump origin, 1.96% and 2.36% at 1.25 times the power. The drop at other origins is in ``bump_origins.rst``.

5 Not checked
=============

DRC ran on 62 of the die's 308 windows drawn by the run's seed. The kit has no
device-level LVS deck, so LVS traced the metal to the cells' pins. The SRAM
views are typical only, so the SRAM paths are estimates.

The SRAM power is not the specification's estimate alone. Sign-off gives each
SRAM the power of the kit's Liberty model of the macro at the workload and
adds the specification's estimate for a macro accessed every cycle. Of the
106.17 mW of run F the 13 SRAMs draw 95.48 mW, which is 52.48 mW from the kit
model and 43.00 mW from the specification's estimates, and the rest of the
block draws 10.69 mW. Both SRAM parts are estimates, so the power and the
drop are estimates too. The split by macro and the drop with the
specification's estimate alone are in *SRAM power and drop*.
