.. ----------------------------------------------------------------------------
.. bump_origins.rst
.. Static drop against the origin of the chip's bump grid
.. ----------------------------------------------------------------------------

==============================
Drop against the bump origin
==============================

1 Cause
=======

The drop of run E passed at one bump origin, VDD bumps from (12.5, 6.5) um
and VSS bumps half a pitch further, which was chosen so that every pad lands
on three M9 straps of its net and a row of each rail stands 12.5 um from the
middle of the SRAM row. The chip places the block on its own 50 um bump grid,
so the origin is not the block's to choose. This record finds the worst
origin within one pitch, tries to make the grid meet the specification's 3% at
1.25 times the workload power (2.4% at the workload) there, and states the
origins that the block needs.

2 Map of the origins
====================

Each origin was judged on the layout of the clean rebuild of run E
(``runs/clean_rebuild.rst``) by running the drop script that sign-off's
``ir`` check had generated for that layout again, with only its source points
changed to those that ``scripts/bump_sources.py`` gives for the origin (the
same power of every instance and the same database). This is a diagnostic
estimate. Selected origins were then judged by sign-off's own check on the
final layout (section 4). The following table gives the worst rail at the
origins of the coarse search, by the VDD origin (the VSS bumps lie 25 um
further in both directions).

=====================  ========  ==========================================
VDD origin (um)        Rail      Drop at the workload
=====================  ========  ==========================================
(12.5, 6.5)            VSS       1.87% (run E's origin)
(25, 22.5)             VSS       3.77%, worst found
(15, 22.5)             VSS       3.60%
(25, 15)               VSS       3.41%
(40, 47.5)             VDD       3.32%, worst of VDD
(40, 44)               VDD       3.15%
(20, 47.5)             VDD       3.07%
(0, 44)                VDD       2.75%
(25, 0)                VSS       2.64%
=====================  ========  ==========================================

The worst origin puts the VSS bumps at (0, 47.5) um. Their first column lies
on the west edge, where no VSS strap runs under the pad (the first VSS strap
is at 9.722 um), so the nearest VSS feed of ingress bank 0 is the column at
50 um and the row at 47.5 um, 27 um and 28 um away. Every failing origin has
its worst point on an ingress bank, like run E.

3 Grid attempts
===============

Three changes of the grid were judged at the worst origins. Each was a
change of ``MESH_PITCH`` and the strap width in a scratch copy of the flow at
commit 3eecf59, built through placement or routing and never committed; the
table of runs lists them as ``scratch``. The DRC run on the finer mesh was
stopped once its first 14 windows showed M8.S.8 and M9.S.8 markers, which
the grid as built does not have.

* Wider M8 and M9 straps. Sign-off's drop script with lower M8, M9 and V8
  resistance, as straps of 2.4 um and 2.7 um would give, read 2.66% and 2.48%
  at the origin (25, 15), which reads 3.41% as built, and 2.43% with M7 twice
  as dense as well. The deck allows no such straps: M8 and M9 are at most
  2.0 um wide, and edges longer than 1 um need 1 um of spacing (M8.S.8,
  M9.S.8), so a VDD and VSS pair at the 5.556 um pitch takes at most 1.78 um
  straps.
* A finer mesh, 0.85 um straps at a seventeenth of the bump pitch
  (2.941 um), so that every pad meets five or six straps of its net. It
  routed with no violation and cut the worst origin from 3.77% to 2.87%
  (3.33% at (15, 22.5), 3.20% for VDD at (40, 47.5)), but its 0.62 um spacing
  breaks M8.S.8 and M9.S.8, which the deck reported in the first windows.
* An eleventh of the bump pitch (4.546 um) with 1.26 um straps, which keeps
  1 um of spacing. It read 4.07% at the worst origin and 2.12% on VSS at run
  E's origin, worse than the grid as built.

Layer by layer, with one group of layers at a time made nearly lossless at
the origin (25, 15), the drop fell from 3.41% to 1.33% (M8, V8, M9), 1.50%
(M7, V7), 1.31% (M5 to M6 and their vias) and 2.59% (M1 to V4). The lateral
path from a distant bump is shared by every upper layer, so no single layer
within the deck's rules removes the third of the drop that the worst origin
needs. The SRAMs' own M5 straps (0.216 um every 2.16 um) were not changed and
not judged at the worst origin, since they carry the current only over the
banks. The grid therefore stays as built, and the block needs its bump
origin.

4 Origins the block needs
=========================

The following table gives the worst rail near run E's origin, from the same
diagnostic map, by VDD origin.

======  ======  ======  ======  ======  ======  ======  ======
y, x    10      11      12      12.5    13      14      15
======  ======  ======  ======  ======  ======  ======  ======
3.5     2.00    1.89    1.89    1.89    1.89    1.89    2.47
4.5     2.08    2.01    2.01    2.01    2.01    2.01    2.55
5.5     1.97    1.88    1.88    1.88    1.88    1.88    2.43
6.5     1.96    1.87    1.87    1.87    1.87    1.87    2.43
7.5     1.96    1.86    1.86    1.86    1.86    1.86    2.42
8.5     2.43    2.34    2.34    2.34    .       .       .
9.5     2.47    .       .       2.38    .       .       2.84
======  ======  ======  ======  ======  ======  ======  ======

The drop meets 2.4% at the workload wherever the VDD bump origin, taken
modulo 50 um in the block's coordinates, lies between 10 and 14 um in x and
between 3.5 and 7.5 um in y, with the VSS bumps 25 um further in both
directions. That window is the integration rule of the block (integration
notes, section 7).

5 Sign-off's check on the final layout
======================================

Sign-off's own ``ir`` check judged the final layout of commit 4f96c0d at three
origins, each with ``make ir-origin`` on a copy of the configuration that
differs only in its sources. The following table gives its items.

=================  ========  ========  ====================================
VDD origin (um)    VDD       VSS       Worst point
=================  ========  ========  ====================================
(10, 4.5)          1.79%     2.10%     VSS at ``g_ingress[0]`` (22.5, 18.7)
(14, 7.5)          1.58%     1.89%     VSS at ``g_ingress[0]`` (22.5, 18.7)
(25, 22.5)         1.47%     3.78%     VSS at ``g_ingress[0]`` (22.5, 18.7)
=================  ========  ========  ====================================

The two corners of the window pass, and the worst origin fails on VSS by
1.38 points at the workload (4.72% at 1.25 times). The diagnostic map agreed
with sign-off within 0.03 points at all three. The corners (10, 7.5) and
(14, 3.5) and the inside of the window were judged by the map alone. The
drop at run E's origin on this layout is in the closure run record.
