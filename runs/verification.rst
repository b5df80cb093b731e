.. ----------------------------------------------------------------------------
.. verification.rst
.. Bench runs, coverage, mutant draws and proofs
.. ----------------------------------------------------------------------------

=======================================
Bench, coverage and mutants of the RTL
=======================================

1 Runs
======

The twelve runs of ``tb/monetite_sch_tb.sv`` were run by
``signoff run signoff/monetite_sch.toml --only lock,design,bench -j 2 --out build/bench1``
on commit 53760cb, the RTL of commit 1e1517d, and every run ended with
``BENCH PASS``. The following table gives the cycles of each run, its
simulated time and the wall time of the simulator on the shared machine.

============================================  =======  =========  ========
Run                                           Cycles   Simulated  Wall
============================================  =======  =========  ========
``test=workload``                             31,855   36 us      0.67 s
``test=latency``                              22,392   25 us      0.30 s
``test=random +seed=1``                       18,119   20 us      0.36 s
``test=random +seed=2``                       13,703   15 us      0.29 s
``test=rearrange``                            51,739   58 us      1.00 s
``test=release``                              7,839    9 us       0.16 s
``test=reset_core``                           15,443   17 us      0.28 s
``test=reset_ctl``                            12,630   14 us      0.23 s
``test=registers``                            6,919    8 us       0.13 s
``test=bist``                                 7,085    8 us       0.13 s
``test=bist_fault`` (all 13 macros faulty)    6,941    8 us       0.12 s
``test=order``                                49,027   55 us      0.89 s
Total                                                  273 us     4.56 s
============================================  =======  =========  ========

Before these changes the runs took 224 us of simulated time. The bench check
took 145 s, most of it in building the bench, and ``make bench`` on commit
c7e44b8, held to four cores, took 129 s and passed. The figures printed by
the runs did not change. Every rate run gives 500 operations per thousand
cycles but the single bank, which gives 376, and the idle latency is 7
cycles.

2 Core reset sequence
=====================

The interface description now gives the core reset sequence edge by edge
(section 5), and ``test=reset_core`` checks it from the ports alone, so that
it also runs on netlists. The bench knows edge E1 from the cycle in which it
drives ``core_rst_n`` low, and R1 likewise.

The run keeps its three resets in mid-traffic, idle and with a beat waiting
for the sweep, and then makes 129 more. In each, CM_DISABLE is first written
with a value of its own, and then one access is presented so that it first
reaches the slave at one ctl_clk edge, from E1-4 to the first edge after the
readies rise. The access is a write of CM_DISABLE, a read of CM_DISABLE or a
read of an address that no register decodes. Each kind is tried at every
such edge with E1 on a ctl_clk edge and between two, and with R1 on and
between. The following table gives what is checked.

========================================  ===================================================
Check                                     Expected
========================================  ===================================================
``req_ready``                             high in the cycle before E2, low from E2 until
                                          the sweep ends
readies, slave idle                       high at every ctl_clk edge up to the first at or
                                          after E3 (Ec)
readies                                   low at every ctl_clk edge after Ec up to the first
                                          at or after R6 (Rc), high at Rc + 2
handshake                                 none from Ec + 2 to Rc, so none whose transfer
                                          would act at E6 to R5
access presented at or before Ec          taken at the edge it is presented
access presented after Ec                 held, and taken at Rc + 2
response                                  ``OKAY`` for CM_DISABLE, ``SLVERR`` with data 0
                                          for the unmapped read
read of CM_DISABLE taken at Ec or before  the value written before the reset
CM_DISABLE after the reset                0, or the written value for a write taken at Rc + 2
========================================  ===================================================

The reworked run was seen to fail on the RTL of commit bf5fa29, before the
change, where the last transfer ended with ``SLVERR`` and the readies rose
early::

    BENCH FAIL core reset: an AXI transfer was taken between edges 715 and 743, where the readies are low (cycle 748)
    BENCH FAIL reset sweep: AXI ready high at edge 6443, between E1 6430 and R1 6438 (cycle 6443)
    BENCH FAIL reset sweep: write taken at edge 6519 (E1 6518) gives 0x00000000 response 2, expected 0x00000000 response 0 (cycle 6533)

It also failed on a copy of the present RTL whose core registers enter reset
one edge earlier (``DELAY`` 2), where a read taken at E4 acts in reset::

    BENCH FAIL reset sweep: read taken at edge 7245 (E1 7242) gives 0x00000000 response 0, expected 0x0000a00d response 0 (cycle 7258)

In the mid-traffic reset the write on its way to the core is taken before
E1, so it must now end with ``OKAY``, where ``SLVERR`` was accepted before.

``test=reset_ctl`` was checked against the new text. The held access must
now be taken exactly two ctl_clk edges after the edge at which the end of the
control reset is seen, and no handshake may come before that. The interface
does not give the edge at which the readies rise after a control reset. The
bench takes it from the slave's registers, which leave reset one ctl_clk
edge after the end is seen, as the text gives for their entry into reset.
The other runs needed no change.

3 Coverage
==========

Coverage was measured by ``signoff run ... --only mutants,coverage -j 4``
before the changes (commit a6daf43, ``--out build/mut1``) and with ``-j 3``
after them (commit 53760cb, ``--out build/mut3``). The following table gives
both.

=========  ==================  ==================
Kind       Before              After
=========  ==================  ==================
Lines      100% (805 of 805)   100% (805 of 805)
Branches   100% (356 of 356)   100% (356 of 356)
=========  ==================  ==================

The counts differ from those of commit 913abe4 (802 lines and 358 branches)
because of the RTL change of commit 1e1517d, which removed the reset arm of
the slave's response and parameterized the reset synchronizer. The one
exclusion stays. It covers the else arm of the queue head guard in
``sch_intake``, because the head pointer wraps at ``QUEUE_DEPTH - 1`` and
never holds 6 or 7 at a depth of 6.

4 Mutants
=========

The default draw was made with the coverage runs of section 3, and the second
by ``signoff run signoff/monetite_sch.toml --only mutants --seed 2 -j 4``
(``--out build/mut2``, before) and with ``-j 3`` (``--out build/mut4``,
after). The RTL change left every survivor under its old number. The
following table gives the scores against the bars of 85% (all) and 70%
(control).

=============  ==========  ==================  ==================
Draw           Group       Before              After
=============  ==========  ==================  ==================
default        all         29 of 30 (96.7%)    30 of 30 (100%)
default        control     19 of 20 (95.0%)    19 of 20 (95.0%)
``--seed 2``   all         28 of 30 (93.3%)    29 of 30 (96.7%)
``--seed 2``   control     19 of 20 (95.0%)    19 of 20 (95.0%)
=============  ==========  ==================  ==================

The following table gives the outcome for each of the five survivors.

=====  =======  ==========================================  =========================================
No.    Draw     Change                                      Outcome
=====  =======  ==========================================  =========================================
20     default  ``sch_mbist.sv:138``: the reset of the      caught by ``test=bist_fault``
                128-word sequencer's compare flag stuck at
                1, so the occupancy banks are never
                compared
101    default  ``sch_broadcast.sv:55``: the broadcaster's  proved to change no output,
                swap flag resets to 1                       ``make proof-swap-reset``
19     seed 2   ``sch_intake.sv:134``: retry entry 3 waits  caught by ``test=rearrange``
                on the full flag of the bank two away from
                its own
22     seed 2   ``sch_occupancy.sv:94``: ingress bank       proved to change no output but write
                writes enabled in every cycle, with the     enables under a zero mask,
                real write mask                             ``make proof-ingress-write``
90     seed 2   ``sch_occupancy.sv:71``: occupancy banks    proved to change no output,
                read for a demand-table read                ``make proof-occupancy-read``
=====  =======  ==========================================  =========================================

The sign-off check counts Nos. 101, 22 and 90 as survivors, because its own
proof did not decide them, so they stay listed. The new tests are these.

* ``test=bist_fault`` plants, beside the demand table's stuck bit, a cell
  stuck at 0 at word 126 of every occupancy and map bank
  (``+sram_cell_fault``, ``+sram_cell_word``, ``+sram_cell_bit`` in the SRAM
  models). The BIST must report all 13 macros, ``BIST_RESULT`` 0x1FFF. The
  run places no path in slots 126 and 63, so the cells are seen by the BIST
  alone. No. 20 now leaves bits 1 to 8 clear.
* ``test=rearrange`` ends with 32 trials in which a lone retry, whose map bank
  is idle, must issue at its frame boundary ahead of a release of its own pair
  sent two cycles before. The release then frees the placed path, and
  ``CANCELLED`` must not count it. Eight reserves enter the retry queue one at
  a time and seven are cancelled, so every queue entry is the lone waiter in
  four trials, whatever the allocation order. The bank two away is loaded with
  reserves of distinct words, starting at four phases two cycles apart, and
  the waiter's slot (21 or 22) puts that bank among those the broadcaster reads
  at the frame's last edge. No. 19, tried by hand on a mutated copy, failed
  two of the 32 trials (19 and 27), and the draw confirms it.

Both tests are weaker than they look. The race catches No. 19 only where the
loaded bank's buffer could be full at the one edge that decides the retry,
which depends on the drain timing inside the map store. A change there could
leave every trial passing with the mutant in place, and the bench cannot see
that. With every bank of a kind faulty, ``test=bist_fault`` shows that each
bank is compared, but a BIST that reports one bank's result under another
bank's bit would still pass.

5 Proofs
========

``make proofs`` runs SymbiYosys jobs from ``tests/mutant_proofs.sby``. A
miter compares a module with a copy carrying the mutant, made by sed with one
line changed, from a start of zeros with every other input free, and a clock
gate model with its latch. Each job has a ``-bad`` target with a change that
it must reject. The following table gives the jobs and the results of
``make -k proofs`` on commit c7e44b8, which ended with exit status 0 after
37 minutes.

========================  ===============================================  ==========  ===============
Target                    Claim                                            Engine      Result
========================  ===============================================  ==========  ===============
``proof-swap-reset``      with one time base, the broadcaster and its      induction   pass, 630 s
                          copy with the swap flag reset to 1 give the
                          same outputs in every cycle
``proof-ingress-write``   with the real ``sch_rearrange`` in front, the    PDR         pass, 64 s
                          copy drives the same bank pins except write
                          enables of banks whose mask is 0
``proof-occupancy-read``  the copy drives the same bank pins except read   induction   pass, 15 s
                          enables, captures the same busy words and gives
                          the broadcaster the same egress word after each
                          of its reads
``proof-issue-hold``      the issued operation keeps its fields across an  PDR         pass, 7 s
                          even edge, and its valid bit does not rise
``proof-broadcast-read``  the broadcaster's outputs do not depend on the   induction   pass, 474 s
                          egress read data outside the cycle after its
                          own read
========================  ===============================================  ==========  ===============

The following table gives the damaged copies, each of which its job
rejected with a failed assertion (status 2).

============================  ===============================================  ========
Target                        Change                                           Time
============================  ===============================================  ========
``proof-swap-reset-bad``      ``map_start`` set by reset                       35 s
``proof-ingress-write-bad``   the sweep no longer enables the ingress writes   4 s
``proof-occupancy-read-bad``  the egress banks no longer read for the          2 s
                              broadcaster
``proof-issue-hold-bad``      the issue register also loads at even edges      932 s
``proof-broadcast-read-bad``  the held second beat loaded outside its read     34 s
                              cycle
============================  ===============================================  ========

The three induction jobs carry their own invariants. Property directed
reachability had not closed the swap miter after 30 minutes, nor the
occupancy read miter after 40. Before the sweep ends no output of the
broadcaster can differ, and the jobs look only a few cycles deep, so
``proof-broadcast-read-bad`` fails on the held word, not at an output.
``proof-occupancy-read`` assumes the two lemmas below it and ``scan_en`` at
0, because at 1 the capture gate opens at every edge and the extra read data
would be captured (functional operation requires 0, interface description
section 1.1). ``proof-ingress-write`` ends at the bank pins. That a write
with an all-zero bit mask stores nothing rests on the macro's bit write mask,
as the SRAM model writes it, and is not proved.

6 Not run
=========

The sign-off ``gatesim`` check was not run, so the changed runs have not run
on the synthesized or the final netlist. ``make ci`` was not run as a whole,
and the project's own checks were not run. The proofs are not part of
``make ci``, which would take about 37 minutes longer with them. The bench
and the draws of sections 1 to 4 shared the machine's cores with the proofs,
so their times are not comparable with earlier CI times.

7 LATENCY between 128 and 255 edges
===================================

A change of one line in ``sch_intake`` passed every check of ``make ci`` on
commit 4201e55. The late-flag tick compared the edge count with 127 instead
of 126, so it came one edge late, at counts ending in 0. A request is then
marked late by the tick that opens the second 128-edge period after its
arrival, and a wait of 129 to 255 edges can read 255. The only case of
``test=latency`` with waits past 128 edges was the long-wait case, in which
both fields read 255 with or without the change. Sign-off's mutant draw does
not contain this line (52 mutants drawn in ``make ci`` on commit 985c42c, none
at ``sch_intake.sv:178``).

``test=latency_queue`` (commit 9de75d6, case file ``tests/cases/latency_queue.hex``)
covers these waits with the testbench's existing commands, so it needs no
change of the testbench or of the other case files. Each of its eight
bursts writes ``CONTROL`` bit 1 and reads ``LATENCY`` as 0, waits for a frame
and then 64 to 176 cycles in steps of 16, and sends 24 full beats at once.
They carry six requests for each IM, three reserves and then their releases,
each IM on slots of its own. Once ``COMPLETED`` reaches the model's count,
bits 31:16 of ``LATENCY`` must read 0 and each field 64 to 254. A frame is
1,024 edges, so the bursts start at eight phases of the 128-edge period,
16 edges apart. A field of 255 is a saturated count, while the waits at
depth 6 stay near 175 edges. A field under 64 shows that the queues did not
fill.

The bench allows twelve runs, so the case is a second bench of the same
files in the sign-off configuration (``extra_bench``). Sign-off runs it in
``coverage`` and ``mutants``, and so in ``make ci``, but not in ``bench``,
``gatesim`` or at a release. ``make bench-depths`` runs it at depths 2 and 4
with the other runs.

The following table gives the case in the four-state simulator with the RTL
unchanged and with the change on a copy of ``sch_intake``. The fields were
read by a copy of the case that expects all 32 bits of ``LATENCY`` to be 0
in place of bits 31:16, so that the simulator prints each value it reads.

=========  =====  ================================================  ===============
RTL        Depth  ``LATENCY`` by burst                              Result
=========  =====  ================================================  ===============
unchanged  6      0x0000AEAE (174) at all eight                     ``BENCH PASS``
unchanged  4      0x00008B8B (139) at all eight                     ``BENCH PASS``
unchanged  2      0x00004B4B (75) at all eight                      ``BENCH PASS``
changed    6      0x0000FFFF at the first three, 0x0000AEAE after   6 failures
changed    4      0x0000FFFF at the first, 0x0000FF8B at the        4 failures
                  second and third, 0x00008B8B after
=========  =====  ================================================  ===============

The lower limit was seen to fail on a copy of the case with one reserve and
its release for each IM in a burst: every field read under 64, and all 16
reads of the limit failed.

Whole run V, ``make signoff`` on a clean clone of commit 1a66527 with an
empty build folder and the lock beside it, ended ``SIGNOFF PASS`` with 30
checks in 31 minutes. Its ``record`` check matched run T's 21 figures, so
the layout is release 1.4's. The mutant draw was 29 of 30 and 19 of 20 with
the same two survivors as run T, and ``gatesim`` ran the twelve runs of
``design.json`` alone. The project's checks and the floorplan checks passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 700 s
   PASS  bench        17 of 17 items passed, 958 s
   PASS  gatesim      24 of 24 items passed, 1093 s
   PASS  mutants      2 of 2 items passed, 1191 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS monetite_sch: 30 passed; not applicable: frozen, antenna, levels, faults

``make ci`` on a clean clone of commit 1a66527 with the lock beside it passed
in 546 s, with ``make bench-depths`` at 26 of 26.

Run U and the probe at commit 985c42c in ``runs/runs.csv`` judged an earlier
form of this case, which needed a testbench command of its own. Commit
9de75d6 replaces it, so their figures do not describe the case above.

The limits are loose. At depth 6 a count up to 80 edges too long would pass,
and the case does not check that the waits pass 128 edges, which the change
needs in order to show. At depth 2 no wait of the case passes 128 edges, so
the change is judged at depths 4 and 6 only.
