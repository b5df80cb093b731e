.. ----------------------------------------------------------------------------
.. backend_first.rst
.. First clock trees, routes and whole sign-off runs
.. ----------------------------------------------------------------------------

================================
Back end and first sign-off runs
================================

1 Runs
======

The back end (``make final views``, ``flow/backend.mk``) was first built on a
copy of the placed database in ``build/backend/``, then on
``build/monetite_sch/`` from the placement of commit 57fbefc. Every stage runs
on 8 threads with all six scenes loaded (func, shift and mbist at the SS and
FF corners). Three whole sign-off runs followed, each with ``-j 8`` into
``build/signoff-full``:

* run A on the layout of commit 3b31166,
* run B on the layout of commit 43c8351, which holds the fixes of section 5,
* run C on the layout of commit 04c487b, built afresh from the RTL of
  commit d02f496.

2 Clock trees
=============

Four causes of hold misses were found on the first trees, and each was
mended in ``flow/cts.tcl`` before the next run.

* ``ctl_clk`` is ``core_clk`` divided outside the block, but its 85-register
  tree came out 159 to 225 ps ahead of the core tree, which failed hold by up
  to 208 ps on every path from the control domain to the core. A chain of
  ``BUFx4`` cells behind the ``ctl_clk`` mux now delays the tree to within
  5 ps of the core tree's mean latency. The chain stands after the mux, so it
  serves ``scan_clk`` as well.
* A mode's port budgets were read before that mode had a scene, so they fell
  back to the ideal clock, and every input of shift mode missed hold by the
  full tree latency (320 ps). The scenes are now defined before each SDC is
  read.
* The SRAM write pins need 50 ps of hold. Fed one tree level above the
  register leaves, each SRAM takes its clock about one buffer earlier. At the
  tree stage this took the failing SRAM pins from 218 to 6, for 59 ps of
  setup slack into the SRAMs that remain.
* The router's own hold repair also pads ends that already meet the margin,
  which is now switched off (``tools/backend_hooks.tcl``).

The following table gives the hold cells of the tree stage after each step.

===================================================  ============
Step                                                 Hold cells
===================================================  ============
Chain on ``ctl_clk``, margin 10 ps                   7,235
Scenes before constraints                            5,745
SRAMs a level early, margin 5 ps                     4,263
Delay cells ``HB1xp67`` to ``HB4xp67`` allowed       3,640
Placement of 57fbefc                                 3,289
No padding of ends that meet the margin              1,943
===================================================  ============

Of the ends that hold repair takes on, nine in ten are scan inputs, since the
chains are stitched by place and not by clock leaf.

3 Routing
=========

Global routing first overflowed over the SRAM row. The congestion map
(``scripts/congestion_map.py``) showed the marked gcells over
``g_map[1]`` and ``g_egress[2]``, where the egress read buses cross the
macros on M6, the only horizontal layer above their M4 obstruction. The
following table gives the global route of the tree database with each
setting of the held-back track share.

======================================  ====================  ===============
Held-back share                         Gcell edges over      Die over 100%
======================================  ====================  ===============
0.25 on M2 to M7                        1,556                 0.5%
0.15 on M6 and M7, 0.25 below           33                    2.0%
0.10 on M6 and M7, 0.25 below           0                     6.1%
======================================  ====================  ===============

The last column is the router's own estimate of what detailed routing can
fill. Only the last setting left no overflow, and it is the one in use.

The first detailed route then ended at 673 violations, all at the west pin
columns of ``g_ingress[0]`` and ``g_ingress[2]``. These two macros stand
unmirrored, so their M4 pin column lies on an M5 track, and the router dropped
a via from each pin onto that one track (353 M4 spacing faults and 155
shorts). The M5 track over each such column is now blocked before global
routing, and the route closes with no violation.

4 Stage results
===============

The following table gives the worst slack of each scene, in ps, on
``build/monetite_sch/`` at commit 43c8351. Each stage reports on its own
estimates (placement or global routes) or extraction (route and ECO).

==========  ========  ======  ========  ======  ========  ======
Scene       Tree              Route             ECO
----------  ----------------  ----------------  ----------------
\           Setup     Hold    Setup     Hold    Setup     Hold
==========  ========  ======  ========  ======  ========  ======
func SS     +112.9    +11.2   +118.3    -0.3    +118.3    +7.0
func FF     +313.4    +5.1    +345.1    -2.0    +345.1    +2.9
shift SS    +2628.7   +15.4   +2676.3   -5.5    +2676.3   +11.4
shift FF    +2796.3   +5.1    +2826.4   -8.5    +2826.4   +2.9
mbist SS    +112.9    +11.2   +118.3    -0.3    +118.3    +7.0
mbist FF    +313.3    +5.1    +345.1    -2.0    +345.1    +2.9
==========  ========  ======  ========  ======  ========  ======

TNS of setup is 0 in every scene at every stage. The other figures of the
run are in the following table.

=======================================  ==================================
Figure                                   Value
=======================================  ==================================
Port buffers                             180
Delay chain on ``ctl_clk``               10 cells
Hold cells                               1,943 (tree), 745 (global routes),
                                         63 cells changed by the ECO
Global-route overflow                    0
Router violations after detailed route   0 (0 after the ECO)
Antenna violations                       0 (the kit has no antenna rules)
Design area                              15,710 um2, 59% of the core
Stage times                              tree 53 s, route 58 s, ECO 26 s,
                                         final 17 s, GDS merge 60 s
Peak memory                              4.6 GB (tree stage)
=======================================  ==================================

5 Sign-off run A
================

Run A took 26 minutes and ended ``SIGNOFF FAIL``, with 15 checks passed
(among them timing's clocks, sdc, constrained and exceptions, and routing,
drc, lvs, grid and macros). Sign-off's slack was within 10 ps of the flow's:
setup +137.8 ps against +128.0 ps, and hold at shift FF -0.6 ps against
+2.5 ps. The following items failed because of the back end.

* equiv, rtl and structure: 54 output ports had two drivers and a loop
  through their buffer. The output's buffer drove a new net while the old
  net, which the netlist names after the port, kept the port and the
  original driver. The port now keeps its own net, and the logic moves to
  the new one.
* electrical: ``ctl_rst_n``, ``mbist_mode`` and ``mbist_start`` met logic,
  because setup repair had taken out their buffers. Port buffers and port
  nets are now dont_touch.
* slack: hold at shift FF, -0.6 ps from ``axi_awaddr[2]`` to
  ``u_csr.write_address[2]``. Global routes and the ECO now keep 3 ps of
  hold margin, which is the gap seen between the two extractions.

These lines are from the run's summary::

    FAIL  equiv        4 of 7 items passed, 262 s
    FAIL  electrical   18 of 19 items passed, 701 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: ctl_rst_n, mbist_mode, mbist_start
    FAIL  slack        53 of 54 items passed, 704 s
            fail hold/shift/FF: -0.000649 ns (at least 0), axi_awaddr[2] to u_csr.write_address[2]$_DFFE_PP_/D; 1 of 21012 endpoints miss, by 0.000649 ns in all

The bench failed all twelve runs on the RTL itself, so bench, gatesim,
coverage, mutants, power, ir and goals failed or could not run, and record
had no figures to compare. Crossings failed on ``mbist_mode`` and on
``core_rst_n`` reaching the intake clock gate and the broadcaster registers,
and structure also failed on two constant outputs and 18 unread inputs of
the RTL.

6 Sign-off run B
================

Run B took 24 minutes and ended ``SIGNOFF FAIL`` with 20 checks passed. The
fixes of section 5 held: equiv, electrical and slack now pass, and structure
has lost its loops and fighting drivers. The following table compares the
two runs.

===================  ==========================  ==========================
Item                 Run A                       Run B
===================  ==========================  ==========================
Setup slack          +137.8 ps (func SS)         +126.9 ps (func SS)
Hold slack           -0.6 ps (shift FF)          +2.3 ps
Outputs unequal      56 of 380                   0
Loops, two drivers   54, 54                      0, 0
Bare ports           3                           0
Clock skew, slew     49.8 ps, 29.1 ps            47.1 ps, 29.0 ps
Port skew            30.1 ps                     25.2 ps
Power                not run                     106.2 mW
===================  ==========================  ==========================

Run B timed a layout of the RTL before commit 57fbefc, because the clock
tree stage did not wait for the placed database, so make never brought the
placement up to date. The rtl check therefore found 121 registers of the
intake queues whose next state differs from the RTL. The stage now depends
on the placed database (commit fe25123).

The drop could not run. Its sources put the VDD bumps on M9 straps of VSS,
as these lines of the run and of ``build/monetite_sch/final/final.def``
show::

    error drop/VDD: power.sources: ['M9', 6.944, 6.5] lies on no wire of VDD
    error drop/VSS: power.sources: ['M9', 31.944, 31.5] lies on no wire of VSS

    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      NEW M9 1600 + SHAPE STRIPE ( 6944 2151 ) ( 6944 129976 )

The grid centres VSS, not VDD, on the bump offset of 12.5 um, so either the
grid or the source list must change.

The other failures lie outside the back end: crossings (``core_rst_n`` through
the reset bypass to the intake clock gate and the broadcaster registers, and
no crossing found for ``mbist_mode``), structure (two constant outputs and
18 unread inputs of the RTL), mutants (25 of 30 caught), coverage and goals
(the workload run fails on the RTL), and record (no row in
``runs/signoff.csv`` yet).

7 Sign-off run C
================

The layout of run C was built from synthesis on, through every stage of
the back end. Its first global route left two gcell edges one track over,
just above the north-east corner of ``g_map[0]``, where routes round the
macro on M2 and M4. Holding back 0.20 of M2 and M4 instead of 0.25 cleared
them, and the route stage now also routes in full once more where the
incremental route leaves overflow. The following table gives the stage
results of this layout, in ps.

==========  ========  ======  ========  ======  ========  ======
Scene       Tree              Route             ECO
----------  ----------------  ----------------  ----------------
\           Setup     Hold    Setup     Hold    Setup     Hold
==========  ========  ======  ========  ======  ========  ======
func SS     +134.9    +6.7    +128.4    -4.0    +128.4    +5.0
func FF     +315.3    +5.1    +359.3    -1.5    +359.3    +3.1
shift SS    +2648.1   +11.8   +2692.7   +2.1    +2692.7   +11.0
shift FF    +2810.5   +5.1    +2834.9   +1.4    +2834.9   +3.1
==========  ========  ======  ========  ======  ========  ======

mbist has the slack of func in every stage. The tree took 1,595 hold cells
and an 8-cell chain on ``ctl_clk``, the repair on global routes 166 cells,
and the ECO changed 19 cells and rerouted 38 nets, with no router violation
before or after. The stages took 55 s, 70 s, 32 s and 21 s, in at most
4.5 GB.

Run C took 25 minutes and ended ``SIGNOFF FAIL`` with 25 checks passed,
among them every timing check, routing, drc, lvs, equiv, rtl, gatesim,
power (106.1 mW) and goals. The following table gives sign-off's slack, in
ps, setup over hold.

=====  ==============  ==============  ==============
Mode   SS              TT              FF
=====  ==============  ==============  ==============
func   +134.5 / +1.7   +313.0 / +2.0   +379.6 / +2.3
shift  +2700.1 / +7.1  +2788.3 / +5.9  +2838.7 / +2.3
mbist  +134.5 / +1.7   +313.0 / +2.0   +379.6 / +2.3
=====  ==============  ==============  ==============

Sign-off read setup 6 ps better and hold up to 3 ps worse than the flow's
own extraction. Clock skew was 52 ps, port skew 27 ps, clock latency
311 ps and the worst clock-pin slew at TT 30.1 ps.

The four checks that failed lie outside the back end:

* structure, the two constant outputs and 18 unread inputs of the RTL,
* crossings, where no crossing is found for ``mbist_mode`` and
  ``mbist_start``,
* ir, whose sources still fall on straps of the other rail (section 6),
* record, since ``runs/signoff.csv`` has no row yet.

8 Checks seen to fail
=====================

Each check that the back end adds was seen to fail once:

* The overflow gate of the route stage stopped the first build of run C
  with 2 gcells over capacity.
* With ``ROUTE_GATE=-500`` the route stage stopped on func SS setup slack
  of +110.9 ps.
* ``scripts/merge_gds.py`` without the SLVT cell GDS stopped on each SLVT
  cell that had no layout.
* ``scripts/pin_order.py`` stopped on a DEF with a pin that has no place.

9 ECO on sign-off's parasitics
==============================

The ECO stage reads sign-off's SPEF only where its count of nets equals the
database's routed nets, since sign-off extracts the layout after the ECO and
not the routed database before it. On the final database of run C with run
C's parasitics (``make eco-signoff``, tried in ``build/backend/ecotest``) it
read hold at func SS as +3.5 ps and at FF as +2.2 ps, against sign-off's
+1.7 ps and +2.3 ps, and with its 3 ps margin it changed 10 cells and
rerouted 20 nets with no router violation. That result was not judged by a
further sign-off run.
