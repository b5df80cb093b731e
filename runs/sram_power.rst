.. ----------------------------------------------------------------------------
.. sram_power.rst
.. SRAM share of the power and its drop
.. ----------------------------------------------------------------------------

=====================
SRAM power and drop
=====================

1 Cause
=======

Run F on commit f9f8b60 (*Closure sign-off run F*) drew 106.17 mW at the
workload, and its 13 SRAMs drew 95.48 mW of it. The specification's
estimates for 13 macros accessed every cycle add up to 43.0 mW, and the
closure and release records called the SRAM power the specification's
estimate. Sign-off in fact adds that estimate to the power that the kit's
Liberty model of each macro gives at the workload, so the drop that it judged
rests on more than twice the SRAM power of the specification. This record
gives the split and a diagnostic estimate of the drop with each SRAM at the
specification's estimate alone.

2 Split of the power
====================

The kit's Liberty models of the three macros charge 1.345 pJ on the rise and
on the fall of each clock pin, the same for every size, 0.013 pJ on each
toggle of another input, and 128.9 uW of leakage. In the workload the clock
pins toggle on both edges of every ``core_clk`` cycle (1.12 ns), so each clock
pin draws 2.40 mW. The two-port banks have two clock pins (``rclk`` and
``wclk``). Sign-off reports this model's power of each instance in its power
table and adds the figure of ``[power] macro_mw`` in the limits, which are the
specification's estimates, to form the power of each SRAM in its drop script.
The following table gives the split in run F, from the copy of that run's
power table, drop scripts and report.

==========================  =====  ==========  ==============  ==========  ==========
Load                        Count  Kit model   Specification   Sign-off,   Sign-off,
                                   each        each            each        all
==========================  =====  ==========  ==============  ==========  ==========
``fakeregfile_128x64``      8      4.95 mW     2.5 mW          7.45 mW     59.61 mW
``fakeram_256x128``         4      2.58 mW     5.0 mW          7.58 mW     30.32 mW
``fakeram7_256x34``         1      2.54 mW     3.0 mW          5.54 mW     5.54 mW
SRAMs, all                  13     52.48 mW    43.00 mW                    95.48 mW
Standard cells                                                             10.69 mW
Block                                                                      106.17 mW
==========================  =====  ==========  ==============  ==========  ==========

The two-port banks range from 4.946 to 4.964 mW and the map banks from 2.574
to 2.592 mW in the kit model, with the switching of each bank's outputs. Of
the kit model's 52.48 mW, the 21 clock pins draw 50.44 mW and the leakage is
1.68 mW. The total and the SRAM figure equal the report's ``power_mw`` and
``macro_power_mw``. The 10.69 mW of the standard cells is the power table's
figure of every other instance, which the drop scripts use unchanged.

3 Re-runs of sign-off's drop scripts
====================================

``make drop-estimate`` copies the VDD and VSS drop scripts that sign-off's
``ir`` check generated in a whole run, points them at the run's own database,
and runs them as sign-off did, on one thread each. With ``DROP_POWER=limits``
it replaces the power of the 13 SRAMs in the scripts' power lists with the
limits' figure of each macro. With ``DROP_ORIGIN`` it replaces the source
points with those that ``scripts/bump_sources.py`` gives for that VDD origin,
with the mesh where it was built. Each source is a square of the strap's width
round its point, moved along the strap so that it ends with the strap. At the
design origin this rule gives all 252 boxes of run F's scripts, and the
database has 1,000 units per um. The layer resistances, the database and the
power of every other instance stay as sign-off generated them. The results
are diagnostic estimates, not sign-off results.

All runs of this record used the copy of run F's ir folder, database and
power table. Unchanged, the copies gave voltage files equal to run F's byte
for byte. At the worst origin with the power as run they gave the items of
sign-off's own check at that origin on the same layout (*Drop against the
bump origin*, section 5), whose final DEF has the same checksum as run F's.
The following lines compare sign-off's items with the re-runs.

.. code-block:: text

   run F             drop/VDD 1.5676 % (at most 2.4), 11 mV at clkbuf_leaf_99__10633_ (118.044, 33.75)
   re-run            VDD 1.5676% (10.97 mV) at clkbuf_leaf_99__10633_ (118.044, 33.750) um
   run F             drop/VSS 1.8911 % (at most 2.4), 13.2 mV at g_ingress[0].u_ram.u_ram (22.486, 18.72)
   re-run            VSS 1.8911% (13.24 mV) at g_ingress[0].u_ram.u_ram (22.486, 18.720) um
   ir-origin         drop/VDD 1.4726 % (at most 2.4), 10.3 mV at g_ingress[2].u_ram.u_ram (54.454, 19.104)
   re-run            VDD 1.4726% (10.31 mV) at g_ingress[2].u_ram.u_ram (54.454, 19.104) um
   ir-origin         drop/VSS 3.7794 % (at most 2.4), 26.5 mV at g_ingress[0].u_ram.u_ram (22.486, 18.72)
   re-run            VSS 3.7794% (26.46 mV) at g_ingress[0].u_ram.u_ram (22.486, 18.720) um

4 Drop with the estimate alone
==============================

With each SRAM at the specification's estimate alone the block draws
53.69 mW, 43.00 mW of it in the SRAMs. The following table gives the worst
drop of each rail at the workload, against 2.4%, at the design origin and at
the worst origin found before, VDD bumps at (25, 22.5) um.

===============  ==============  ========  ========  ==============================
VDD origin (um)  SRAM power      VDD       VSS       Worst point
===============  ==============  ========  ========  ==============================
(12.5, 6.5)      as run          1.57%     1.89%     VSS at ``g_ingress[0]``
(12.5, 6.5)      estimate alone  1.35%     1.09%     VDD at a clock buffer
                                                     (118.0, 33.8)
(25, 22.5)       as run          1.47%     3.78%     VSS at ``g_ingress[0]``
(25, 22.5)       estimate alone  1.21%     1.49%     VSS at ``u_demand_ram``
                                                     (6.6, 22.9)
===============  ==============  ========  ========  ==============================

Without the kit model's share the two-port banks draw a third of their power
in the run, so the VSS drop at ingress bank 0 falls by more than half. The
VDD drop changes less, because its worst point is a clock buffer of the
standard cells near the egress banks, whose power stays.

5 Origins with the estimate alone
=================================

With each SRAM at the specification's estimate alone, the VDD origin was
run over one pitch in 5 um steps (100 origins), then along a row at
y = 47.5 um, and at 26 origins near the two highest points, with 1 um steps
in x and down to 0.1 um in y. The following table gives the worst rail at
the workload for the coarse grid and the added row, by VDD origin, with the
VSS bumps 25 um further in both directions. An asterisk marks VSS, and the
other figures are VDD.

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
y, x   0       5       10      15      20      25      30      35      40      45
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
0      1.40    1.45    1.43    1.42    1.43    1.38    1.39    1.41    1.42    1.42
5      1.41    1.46    1.44    1.44    1.45    1.40    1.41    1.42    1.43    1.43
10     1.37    1.42    1.40    1.38    1.39    1.34    1.36    1.38    1.39    1.39
15     1.35    1.40    1.36    1.33    1.42*   1.38*   1.33    1.36    1.38    1.38
20     1.35    1.40    1.35    1.42*   1.55*   1.50*   1.31    1.35    1.38    1.38
25     1.34    1.38    1.33    1.26    1.27*   1.23*   1.29    1.34    1.36    1.36
30     1.35    1.40    1.34    1.25    1.24    1.22    1.30    1.35    1.38    1.38
35     1.38    1.43    1.37    1.29    1.28    1.25    1.33    1.38    1.41    1.41
40     1.46    1.51    1.47    1.44    1.43    1.38    1.42    1.46    1.48    1.48
45     1.54    1.60    1.58    1.57    1.57    1.50    1.52    1.54    1.56    1.56
47.5   1.59    1.66    1.65    1.65    1.65    1.57    1.58    1.59    1.60    1.60
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

VDD is the worse rail at most origins, and its worst point stays at the
clock buffer ``clkbuf_leaf_99__10633_`` (118.0, 33.8) um. It is highest with
the VDD rows between y = 40 and 50 um, where the die holds two VDD rows
instead of three and the nearest row lies 6 to 16 um north of that buffer.
The highest figure found is 1.71% on VDD at (5, 49) um, with 1.69% to 1.70%
along y = 49.9 um from x = 5 to 20 um. VSS is the worse rail only round the
earlier worst origin, with its worst point at the demand table, and reaches
1.55% at (20, 20) and (21, 20) um. No refined point reads more than these
two.

Every one of the 138 origins judged with the estimate alone stays within
2.4% at the workload, with 0.69 points left at the highest. The window of
VDD origins, modulo 50 um, is therefore the whole pitch as far as it was
judged, against x from 10 to 14 um and y from 3.5 to 7.5 um with the SRAM
power as run (*Drop against the bump origin*, section 4).

6 Not checked
=============

These figures are diagnostic estimates from re-running sign-off's generated
drop scripts, not sign-off results. Sign-off's configuration judges the SRAMs
with the kit model's power added, and the bump rule in force stays the one
that it judges (specification, section 10.3, and integration notes,
section 7.1). The limits, the sign-off configuration, the flow and the RTL
were not changed. Sign-off's own ``ir`` check did not run with the estimate
alone. Only run F's layout was judged, and only the origins of sections 4
and 5. The drop changes in steps as a pad gains or loses a strap, so an
origin between those judged can read more than its neighbours. The table of
runs lists the four re-runs of sections 3 and 4. The 136 re-runs of
section 5 are given here only, because that table has no column for the
drop. The kit model of the macros is that of the kit's stand-ins, so the power of
a real macro, and which of the two figures comes nearer to it, is unknown.
