.. ----------------------------------------------------------------------------
.. floorplan_drop.rst
.. Static drop estimate of the floorplan grid
.. ----------------------------------------------------------------------------

=======================
Floorplan drop estimate
=======================

1 Estimate
==========

The static drop of each rail was estimated on the placed design before the
outline is frozen (``make drop``, ``flow/drop.tcl``), with the bumps of the
specification: VDD on a 50 um grid from (12.5, 12.5) um, VSS offset by half a
pitch in both directions, 12 VDD and 8 VSS bumps on the 210.9 x 131.8 um die.
The power is that of the following table, at the typical corner (0.7 V),
times 1.25.

==========================================  =========  =============
Load                                        Count      Power x 1.25
==========================================  =========  =============
``fakeregfile_128x64`` at 2.5 mW            8          25.00 mW
``fakeram_256x128`` at 5 mW                 4          25.00 mW
``fakeram7_256x34`` at 3 mW                 1          3.75 mW
Logic, vectorless, 0.1 input activity       42,100     5.78 mW
==========================================  =========  =============

The logic figure is an estimate: 4.6 mW from propagated default activity at
the typical corner. Before the clock tree is built the whole clock load
hangs on the two clock muxes, so the power of every cell driving more than
500 pins is spread over the registers (0.13 mW). The SRAMs are 90% of the
total, so the estimate depends little on the logic figure. Each bump is taken
as a 16 um pad that feeds the M9 straps of its net under it (three straps,
four points on each), which is an assumption of this estimate. The same
points stand as ``[power] sources`` in ``signoff/monetite_sch.toml``.

2 Grid iterations
=================

The grid was designed by these runs. The following table gives the worst
drop of each rail at 1.25 times the power, against the specification's 3%.

=====  ====================================================  =======  =======
Run    Grid                                                  VDD      VSS
=====  ====================================================  =======  =======
A      M7 0.544 um every 21.6 um; M8, M9 1.6 um only under   27.7%    27.3%
       the bump rows and columns; one point a bump
A'     as A, fed over every M9 strap                         12.4%    --
B      M7 every 10.8 um; M8, M9 1.6 um every 10 um a net     6.7%     8.2%
C      M8, M9 every 5.556 um a net; 16 um pads               4.7%     4.9%
D      as C, core straps run up to the macros                4.8%     4.9%
E      as D, pre-tree clock load spread over the registers   1.92%    2.27%
=====  ====================================================  =======  =======

Run A' showed that the mesh below M8 was also too weak, not only the bump
spacing: the SRAM row draws 77 mA along the south edge, up to 16 uA/um2 over
a two-port bank, and the M7 straps carried it for up to 25 um to the next M8
strap of its net. Run B closed M7 to 10.8 um and made M8 and M9 a mesh of
their own, since they carry no signals. Run C tightened that mesh to a ninth
of the bump pitch, the closest pitch that still puts both VDD and VSS bumps
on straps of their net, and fed each bump over its pad.

In runs C and D a few cells at the west core edge just above the demand
table showed 33 mV while the 99.9th percentile was under 10 mV. They are the
two clock muxes, which carry the pre-tree clock load, on the ends of rows
that reach their straps only along the rails. Run E lines from
``build/monetite_sch/drop/drop.log``::

    drop: clock load of 0.13 mW spread over 9572 registers
    drop: logic 5.78 mW, SRAMs 53.75 mW, margin 1.25 included
    Worstcase IR drop: 1.34e-02 V
    Percentage drop  : 1.92 %
    Worstcase IR drop: 1.59e-02 V
    Percentage drop  : 2.27 %

The 99th percentile is 5.4 mV on VDD and 9.5 mV on VSS. VSS is worse
because it has 8 bumps on this die against 12 for VDD.

3 Not checked
=============

The SRAM figures are estimates on typical-only views, and the logic power
rests on default activity, not on the workload. Current density and the
drop inside the macros are not judged. M8 and M9 take the sign-off
resistance of 0.01 kohm/um at minimum width, since the platform gives them
none.
