.. ----------------------------------------------------------------------------
.. verification.rst
.. Bench runs, coverage and mutant draws
.. ----------------------------------------------------------------------------

=======================================
Bench, coverage and mutants of the RTL
=======================================

1 Runs
======

The twelve runs of ``tb/monetite_sch_tb.sv`` were run by
``signoff run signoff/monetite_sch.toml --only lock,design,bench,mutants,coverage -j 4``
on commit 913abe4, and every run ended with ``BENCH PASS``. The following
table gives the cycles of each run, its simulated time and the wall time of
the simulator.

==========================================  =======  =========  ========
Run                                         Cycles   Simulated  Wall
==========================================  =======  =========  ========
``test=workload``                           31,853   36 us      0.46 s
``test=latency``                            22,390   25 us      0.20 s
``test=random +seed=1``                     18,117   20 us      0.17 s
``test=random +seed=2``                     13,701   15 us      0.22 s
``test=rearrange``                          16,309   18 us      0.23 s
``test=release``                            7,837    9 us       0.11 s
``test=reset_core``                         6,785    8 us       0.06 s
``test=reset_ctl``                          12,628   14 us      0.15 s
``test=registers``                          6,917    8 us       0.07 s
``test=bist``                               7,059    8 us       0.09 s
``test=bist_fault`` (demand table, bit 5)   6,947    8 us       0.09 s
``test=order``                              49,015   55 us      0.67 s
Total                                                224 us     2.50 s
==========================================  =======  =========  ========

Before these changes the runs took 198 us of simulated time and 2.3 s of
wall time. The figures printed by the runs are listed below.

===================================  =====
Figure                               Value
===================================  =====
``ops_per_kcycle``                   500
``idle_latency_cycles``              7
``one_group_ops_per_kcycle``         500
``two_group_ops_per_kcycle``         500
``one_bank_ops_per_kcycle``          376
``mixed_bank_ops_per_kcycle``        500
===================================  =====

2 Added stimulus
================

All cases were written from the interface description and the
specification, and their expected results come from the model through
``tests/gen_cases.py``.

* ``test=reset_core`` presents a read that first reaches the slave at the
  ``ctl_clk`` edge after the core edge that sees a reset. It is taken and
  ends with ``SLVERR``, as the interface allows for a transfer taken in that
  cycle.
* ``test=reset_ctl`` ends with a stretch in test mode. Both resets are held
  while ``test_mode`` changes and the functional clocks stop, so only
  ``scan_clk`` runs. The AXI readies rise as soon as ``ctl_rst_n`` rises,
  register accesses and the sweep complete on ``scan_clk``, the first map
  bursts are for slots 2 and 3, and ``req_ready`` and the AXI readies fall
  as soon as their reset inputs fall. The run then leaves test mode through
  a core reset.
* ``test=latency`` sends a lone request of every IM on every lane.
* ``test=random +seed=1`` first places a path from each IM to every OM in
  one slot and from every IM to each OM in another, so every link of each
  IM and of each OM is busy, and releases them again.
* ``test=rearrange`` cancels the first of five waiting reserves for a full
  OM, adds two more, frees one link, and checks that the oldest remaining
  reserve takes it.
* ``test=order`` reads map words of one bank again while their writes wait
  in its buffer, and measures the rate with five of every eight reserves in
  bank 0 and three in bank 2. By the drain rule of the specification
  (section 4.3), bank 0 then drains faster than it fills, so the bar is 500.

3 Coverage
==========

Coverage was measured by ``signoff run ... --only coverage`` over all
twelve runs. The following table gives it before the added stimulus and
after it.

=========  ==================  ==================
Kind       Before              After
=========  ==================  ==================
Lines      100% (803 of 803)   100% (802 of 802)
Branches   99.4% (358 of 360)  100% (358 of 358)
=========  ==================  ==================

The reset arm of the slave's read data (``rtl/sch_csr.sv`` line 152) is now
reached by the read of ``test=reset_core``. The else arm of the queue head
guard in ``rtl/sch_intake.sv`` (line 294) is excluded, with both points of
that line, because the head pointer wraps at ``QUEUE_DEPTH - 1`` and never
holds 6 or 7 at a depth of 6. No RTL is held to toggle coverage.

4 Mutants
=========

The mutants were drawn by ``signoff run ... --only mutants``, with the
default draw and with ``--seed 2``. The second draw was first run after the
test-mode and reset cases, not on the bench before them. The following
table gives the scores against the bars of 85% (all) and 70% (control).

=============  ==========  ==================  ==================
Draw           Group       Before              After
=============  ==========  ==================  ==================
default        all         28 of 30 (93.3%)    29 of 30 (96.7%)
default        control     19 of 20 (95.0%)    19 of 20 (95.0%)
``--seed 2``   all         25 of 30 (83.3%)    28 of 30 (93.3%)
``--seed 2``   control     17 of 20 (85.0%)    19 of 20 (95.0%)
=============  ==========  ==================  ==================

The following table lists the survivors that the added cases catch.

=====  =======  ===============================================  ===================
No.    Draw     Change                                           Caught by
=====  =======  ===============================================  ===================
12     default  control reset bypass inverted in test mode       ``test=reset_ctl``
5      seed 2   entry 2 of bank 0's buffer missed on a read      ``test=order``
23     seed 2   link from IM 4 to CM 14 always seen busy         ``test=random``
30     seed 2   stamp bit of IM 14 on lane 1 inverted             ``test=latency``
102    seed 2   age of retry entry 0 against entry 4              ``test=rearrange``
107    seed 2   bank 0 not drained while another bank is read     ``test=order``
=====  =======  ===============================================  ===================

Five survivors remain. The first four cannot be shown by any run of the
present list, and the fifth was not shown.

* No. 20 (default) clears the BIST's compare flag of the 128-word
  sequencer, so the occupancy banks are never compared. The memory models
  inject a fault only where a run names the macro, and the one fault run
  names ``fakeram7_256x34``. A run with ``+sram_fault=fakeregfile_128x64``
  in ``design.json`` would show it.
* No. 101 (default) resets the broadcaster's swap flag to 1. The fill half
  that the early swap clears holds no entry before the first beat, and the
  send half that it loads stays masked by ``grant_on`` until the first whole
  burst replaces it, so no output changes. This was found by reading the
  RTL and was not proved with a tool.
* No. 22 (seed 2) enables the ingress bank writes in every cycle, with the
  real write mask, which is zero outside a write. A zero mask writes
  nothing, even where the read address matches.
* No. 90 (seed 2) reads the occupancy banks for a demand-table read. Its
  data is never captured, and the broadcaster uses the egress read data only
  in the cycle after its own odd-edge read.
* No. 19 (seed 2) makes retry entry 3 wait on the buffer flag of the bank
  two away from its own. This changes only when that entry may issue. The
  outcome differs only where its own bank's buffer is still full at its
  write edge, after the drains between its issue and write edges, and no
  run arranges that.

5 CI
====

``make ci`` now runs the sign-off call with
``--only lock,design,bench,mutants,coverage``, while ``make bench`` keeps
``lock,design,bench``. With ``-j 4`` on the shared machine the whole call
took 7 min 34 s (bench 213 s, coverage 215 s and mutants 451 s, side by
side), against 1 min 58 s for ``design,bench`` alone. The part added to CI
therefore costs about 5.5 minutes.

6 Not run
=========

The sign-off ``gatesim`` check was not run. The changed runs
(``reset_ctl``, ``reset_core``, ``latency``, ``order``, ``random +seed=1``
and ``rearrange``) passed by hand on the final netlist of an earlier
layout, from one random start and, for three of them, from all ones. Only
``reset_ctl`` and ``reset_core`` were run on the synthesized netlist. The
two mutant draws are the only ones made, and no other check of the
sign-off was run.
