.. ----------------------------------------------------------------------------
.. clean_rebuild.rst
.. Clean rebuild of run E and the ECO's extraction
.. ----------------------------------------------------------------------------

=================================
Clean rebuild and ECO extraction
=================================

1 Cause
=======

Up to commit 2f74a08 the ECO stage read sign-off's parasitics from
``build/signoff-full/parasitics`` wherever a SPEF there had as many nets as the
routed database. A net count does not identify a layout: a SPEF of an earlier
routing with the same signal nets would have been taken for a different one. A
clean checkout has no such folder, so its ECO ran on the router's own
extraction, and nothing showed that the layout it built was the one that run
E had judged.

2 Clean rebuild
===============

Commit bf5fa29 (commit 2f74a08 with the locked outline goal) was cloned into
an empty folder with an empty build folder, and ``make signoff`` was run at 8
threads. The ECO log says ``eco: parasitics from extraction``. The whole run
ended ``SIGNOFF PASS monetite_sch: 29 passed``, with the outline goal
(``die_area_um2`` 28,012.4) among them, and the project's own checks passed.
The following table compares the figures that ``runs/signoff.csv`` records
for run E with those of the clean rebuild.

================================  ============  ============
Figure                            Run E         Clean
================================  ============  ============
bench_ops_per_kcycle              500           500
bench_idle_latency_cycles         7             7
bench_one_group_ops_per_kcycle    500           500
bench_two_group_ops_per_kcycle    500           500
bench_one_bank_ops_per_kcycle     376           376
bench_mixed_bank_ops_per_kcycle   500           500
synth_cells                       40,226        40,226
cell_area_um2                     7,261.57      7,261.57
core_area_um2                     26,544.8      26,544.8
die_area_um2                      28,012.4      28,012.4
setup_slack_ns                    0.135972      0.135972
hold_slack_ns                     0.002418      0.002418
power_mw                          106.185       106.185
wire_length_um                    483,749       483,749
timed_endpoints                   64,231        64,231
excepted_endpoints                3,522         3,522
exceptions                        16            16
max_delays_ns                     6.12          6.12
period_ns                         1.12          1.12
================================  ============  ============

Every recorded figure agrees to the last digit that sign-off prints, and the
drop (VDD 1.51%, VSS 1.87%) is also the same. The layout that a clean checkout
builds therefore judges as run E's did. This shows equal figures, not an
equal database, since run E's database was not kept.

3 Extraction against sign-off's
===============================

``make compare-extraction`` times the final layout twice on each side of the
check, once on the router's own extraction and once on the SPEF of the whole
run, and compares every endpoint below a window (40 ps for hold at FF, 300 ps
for setup at SS). The run on the clean rebuild gave these lines::

    hold: 40800 endpoints in both lists (40806 router, 41568 sign-off)
    hold: router worst 3.10 ps, sign-off worst 2.46 ps
    hold: router minus sign-off, 50% of endpoints at most 0.57 ps
    hold: router minus sign-off, 90% of endpoints at most 1.18 ps
    hold: router minus sign-off, 99% of endpoints at most 2.53 ps
    hold: router minus sign-off, 100% of endpoints at most 4.13 ps
    hold: largest at func g_map[3].u_ram.u_ram/wd_in[47] (37.34 against 33.21 ps)
    setup: router worst 129.79 ps, sign-off worst 135.89 ps
    setup: router minus sign-off, 100% of endpoints at most -1.03 ps

Sign-off's extraction reads hold up to 4.1 ps worse than the router's at one
endpoint, and setup better at every endpoint. Sign-off's own timer gave
2.418 ps of hold at FF, against 2.46 ps from the router's timer on sign-off's
SPEF.

4 Fix
=====

The ECO now always reads the router's own extraction, and repairs hold to
5 ps (``ECO_HOLD_MARGIN``), which covers the largest difference measured above.
The round on sign-off's parasitics (``make eco-signoff``) is gone, so the
layout depends on the committed files alone. The margin rests on one layout;
the comparison is repeated on the final layout in the closure run record.
