.. ----------------------------------------------------------------------------
.. queue_depth.rst
.. Synthesis cell counts against QUEUE_DEPTH
.. ----------------------------------------------------------------------------

==========================
Queue depth and cell count
==========================

1 Purpose
=========

``QUEUE_DEPTH`` sets the depth of the 16 ingress queues and is the one
sizing parameter of the block. These runs synthesized the complete RTL at
every allowed depth to find the one that comes nearest the planned size of
49,000 cells.

2 Runs
======

All runs synthesized the RTL of commit 6803c34 (the first commit with every
file of ``design.json``) at the slow corner, with the flow's own settings
(LVT base with SLVT, registers kept, scan-less flops barred). The first
table gives the counts at the default draw.

=====  ======  =========  ===========  ===================
Depth  Cells   Registers  Area (um2)   Estimate at 1.12 ns
=====  ======  =========  ===========  ===================
2      36,418  8,088      13,370       met, 1 ps
3      36,608  8,440      13,486       met, 5 ps
4      38,767  8,776      13,692       met, 4 ps
5      38,188  9,128      13,784       met, 3 ps
6      38,762  9,448      13,912       met, 3 ps
=====  ======  =========  ===========  ===================

The area includes the 13 macros (8,240 um2). Each step of depth adds 336
registers (16 queues of 21 bits), but the cell count moves by up to 2% with
the synthesis draw, so depths 4 and 6 tie at the default draw. Three further
draws of each separated them, as the following table shows.

=====  =======================  ============
Depth  Cells at draws 1, 2, 3   Mean
=====  =======================  ============
4      37,938  37,561  37,742   37,747
6      38,900  39,105  38,931   38,979
=====  =======================  ============

3 Decision
==========

Depth 6 is chosen. It comes nearest 49,000 cells in every draw, about 1,200
cells above depth 4. The planned size is out of reach inside the allowed
range: the RTL at its deepest queues gives about 39,000 cells, 20% under
the plan, which leaves that much more room in the 54% floorplan for the
clock tree, hold buffers and repair.

The RTL default is still 4. The flow passes 6 to synthesis and to the
equivalence reference (``QUEUE_DEPTH`` in ``flow/config.mk``) until the
default is changed, and until then the simulated and the synthesized
designs differ in queue depth.
