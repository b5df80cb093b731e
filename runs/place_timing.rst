.. ----------------------------------------------------------------------------
.. place_timing.rst
.. Placed timing at the slow corner in func
.. ----------------------------------------------------------------------------

====================
Placed timing (func)
====================

1 Run
=====

The flow was run from a clean build at commit 62cfb85 (``make ci``) with
``QUEUE_DEPTH`` 6. Timing is the router's, after global placement, scan
stitching, design repair and legalization, at the SS corner with
``constraints/func.sdc``: scan flops in place, clock gates and muxes as cells,
5% derates on cells and nets (10% on the SRAMs), 35 ps setup and 8 ps hold
uncertainty, and ideal clocks. The following table gives the figures.

======================  ===========================
Figure                  Value
======================  ===========================
Cells after synthesis   39,338 (9,570 registers)
Setup WNS               +60.8 ps
Setup TNS               0 ps
Hold WNS                -7.3 ps (no tree, no repair)
Design area             15,334 um2, 58% of the core
Scan chains             16 of 598 to 599 flops
======================  ===========================

The target of -56 ps is met with 117 ps to spare. Hold is left to the clock
tree stage, where it is repaired against propagated clocks.

2 Worst paths
=============

The worst paths all belong to the select and rearrangement cycle, the loop
that the plan names as critical, and to the issue arbiter, as the following
table shows.

=======================================  ===================================  ======  ======
Start                                    End                                  Levels  Slack
=======================================  ===================================  ======  ======
``u_select.op_egress_odd[1]``            ``u_select.move_target[31]``         28      +60.8
``u_select.*``                           ``u_select.move_target[127]``        28      +61.0
``u_intake.g_queue[*].head``             ``u_intake.issue_slot[0]``           --      +66.8
``u_intake.g_queue[*].head``             ``u_intake.issue_egress[1]``         --      +72.2
=======================================  ===================================  ======  ======

The worst path runs from the registered egress field through the OR of the
busy links (fanouts of 15 and 21), a rotating priority written as a chain of
AO21 stages, and the one-hot choice of the move target. These lines are from
``build/monetite_sch/place/timing.rpt``::

     8   17.4  115.9   84.5  200.9 ^ _43753_/Y (AO32x2_ASAP7_75t_L)
    15   13.4   70.2   56.9  295.1 v _61058_/Y (OR2x2_ASAP7_75t_L)
    21   12.4   62.4   72.3  367.5 v _61066_/Y (OR2x2_ASAP7_75t_L)
     2    1.2   18.8   28.9  534.9 v _66096_/Y (AO21x1_ASAP7_75t_L)
     2    1.3   19.5   30.2  565.2 v _66097_/Y (AO21x1_ASAP7_75t_L)
     2    1.2   19.0   30.0  595.2 v _66098_/Y (AO21x1_ASAP7_75t_L)
                             995.8   data arrival time
                            1056.6   data required time
                              60.8   slack (MET)

No path is limited by the RTL at this stage. The rearrangement stage
(``u_select``, ``u_rearrange``) is the first place to look once the clock tree
takes its latency and skew.

3 Notes
=======

The reset input reaches logic beyond its synchronizer in the timing graph
(``core_rst_n`` to ``req_ready`` and to broadcaster registers, timed by the
set_max_delay bound with 205 ps of slack). Synthesis merged the test_mode
bypass of ``sync_reset`` into complex gates (an OA222 with ``test_mode`` on
one input), so case analysis cannot block the raw reset there, although the
logic does. The crossing check of sign-off may report it as a reset that
reaches more than its synchronizer. Keeping the bypass as a fixed cell, as
``cell_clock_mux`` does for the clocks, would remove the doubt.

Nothing after placement was run: no clock tree, global route, extraction or
sign-off timing.
