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

Every row of both tables comes from the RTL of commit 6803c34, whose queue
head read had no guard, so those netlists read their queues at every depth.
Synthesis of that RTL with the flow of this record's own commit gives the
rows of depths 2 and 4 of the first table again, figure for figure. The guard
that made every head word 0 at depths 2 and 4 came later, with commit
57fbefc, and no netlist in this record was made from it. The RTL has changed
much since commit 6803c34, so these rows are kept for the decision of
section 3 alone, and section 4 gives the figures of the repaired RTL.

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

4 Repaired queue read
=====================

From commit 57fbefc on, the head read of each ingress queue was guarded by a
comparison with the depth cast to the pointer width. At depths 2 and 4 the
cast dropped the top bit, so the guard never passed, every head word read 0
and every request was carried out as a reserve for OM 0, slot 0. Commit
0664688 pads each queue's array to the range of its pointer with zero words
and reads the head without a guard.

The RTL of commit 0664688 was synthesized at depths 2, 4 and 6 with the
flow's own settings, each at the default draw on 4 threads. The estimate is
the one that the synthesis log gives for the layout, as in section 2. The
following table gives the figures.

=====  ======  =========  ===========  ===================
Depth  Cells   Registers  Area (um2)   Estimate at 1.12 ns
=====  ======  =========  ===========  ===================
2      36,946  8,163      13,494       met, 9 ps
4      38,900  8,979      13,859       met, 4 ps
6      40,754  9,779      14,243       met, 1 ps
=====  ======  =========  ===========  ===================

Each queue entry now holds a 23-bit word and a late flag, so a step of depth
adds 384 registers. The wider pointers add 48 more from depth 2 to 4 and 32
from depth 4 to 6. At depth 6 the count is within 2% of the 40,000 cells that
the specification now plans at that depth (section 10.5), so the decision of
section 3 stands.

``make bench-depths`` runs each of the testbench's twelve runs at depths 2
and 4 in the four-state simulator, with the testbench as it stood after
commit 0664688, which passes the define ``QUEUE_DEPTH`` to the design. On the
RTL of release 1.3 all 24 runs fail. On the RTL of commit 0664688, 23 of them
passed, and ``test=workload`` reached 500 operations per 1,000 cycles at both
depths. The run that failed was ``test=rearrange`` at depth 2, whose summary
line and last lines of log follow::

    depth2_run05   FAIL  +test=rearrange: BENCH FAIL planned beat edge 18672 already passed (cycle 18680)
    BENCH FAIL planned beat edge 19696 already passed (cycle 19704)
    BENCH FAIL stopped after 20 errors

Its retry race sends a load of 40 reserves, five to each of eight IMs, and
plans a release 52 to 58 cycles after the load starts. At depth 2 the queues
take 16 of them at once, and ``req_ready`` stays low while the intake issues
the others at one operation every two cycles. A probe bound into the
testbench for this diagnosis found the first load taken after 65 cycles, 55
of them with ``req_ready`` low, against 21 cycles at depth 4 and 10 at
depth 6. A lane waits while its queue is full (specification, section 7), so
the failure came from the timing plan of the testbench and not from the RTL.

Commit 179a3e0 changes that plan: a trial whose load is not taken before the
release's edge runs again with every later load started 32 edges earlier,
one bank rotation, and a load still late then fails the case. With it all 24
runs pass (``make bench-depths`` on the working tree of commit 179a3e0, 12
jobs). At depth 2 the log reads::

    retry race 0: load taken after the release's edge 18672, run again with loads 32 edges early
    retry race: 32 of 32 trials raced, loads 32 edges early

At depths 4 and 6 no trial is late (``make bench-depths DEPTHS="6 4"`` on the
same tree: 24 of 24 pass, and both logs read "32 of 32 trials raced, loads 0
edges early"), so at the default depth the case runs as before. That a load started 32 edges early still holds
its bank busy at the boundary rests on the broadcaster's fixed bank order;
the bench does not check it at depth 2.

Timing at depths 2 and 4 was estimated at synthesis alone, and no layout was
made at those depths. Sign-off's testbench runs, coverage and mutants still
run at depth 6 only.
