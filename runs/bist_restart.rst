.. ----------------------------------------------------------------------------
.. bist_restart.rst
.. BIST restart and map buffer hold count, document corrections
.. ----------------------------------------------------------------------------

=======================================================
BIST restart and map buffer hold count, document checks
=======================================================

1 Cause
=======

Two statements of release 1.4's documents did not match the block. The
``mbist_done`` row of interface 1.1 said the pin stays 1 until
``mbist_mode`` falls, while the BIST controller clears its session flag at
every start, so a restart in the mode drops both BIST pins. Specification 4.3
left the buffer's entry order open and did not say whether the hold count
takes the buffer before or after a drain at the counting edge. The RTL and
the testbench were left as they are, and the documents were corrected in
commit a9d4f1e (design review Nos. 55 and 56).

2 BIST restart run
==================

The RTL testbench of commit 9f23e7f (RTL equal to release 1.4's) was run in
the four-state simulator at ``QUEUE_DEPTH`` 6, in a copy that was not
committed. The copy adds one restart to the BIST task after the first run's
hold check, where ``mbist_start`` has been 0 for more than 20 cycles: 4
further cycles at 0, then ``mbist_start`` at 1 until ``mbist_done`` has
fallen and risen again. The
following table gives the edges, in testbench cycles from the rise of
``mbist_start`` that each row names.

===============  =====================  ===========================  ===========================
Test             First run, done rises  Restart, done falls          Restart, done rises
===============  =====================  ===========================  ===========================
``bist``         2,566, fail 0          4, fail 0                    2,566, fail 0
``bist_fault``   2,566, fail 1          4, fail 0                    2,566, fail 1
===============  =====================  ===========================  ===========================

``test=bist_fault`` ran with the fault arguments of ``design.json``. With
faults, ``mbist_fail`` was 0 throughout the restarted run and rose with
``mbist_done``. Both runs ended ``BENCH PASS``. The four cycles include the
testbench's own offset of two cycles between driving a pin and sampling one.

3 Map buffer hold count
=======================

No run was made. The statements of specification 4.3 were read from
``rtl/sch_mapstore.sv``: the entry picks ``free_pick`` and ``drain_pick``
(lowest free, lowest occupied), the valid register, whose load comes before
the drain, and ``bank_full``, registered at the even edge from the valid bits
before that edge.

4 Not checked
=============

Neither rule has a check in the committed testbench. It judges the map
buffers only by the rates of its one-group and one-bank runs, and runs no
BIST restart. The restart was not run on a netlist.
