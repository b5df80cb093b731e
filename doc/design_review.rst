.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings against the plan and their coverage
.. ----------------------------------------------------------------------------

==========================
Monetite-SCH design review
==========================

1 Findings
==========

The plan was worked through with concrete cases before the RTL was written,
and again in a second reading of the plan and the requirements. Each finding
below gives the failing case, its severity, the fix now in the specification,
and the testbench run or flow run that covers it. Runs named ``test=NAME`` are
runs of the top-level testbench.

.. list-table:: Findings of the first reading
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A reserve to OM group 0 taken at phase 3 could not read until the next
       slot, because broadcaster phases blocked its read and its map write; a
       reserve for the next slot was held for the broadcaster. Latency reached
       11 to 16 cycles against 8.
     - serious
     - The broadcaster reads only at odd edges; operations read at even edges
       and never wait for it; map words go through per-bank write buffers.
     - ``test=latency`` (every arrival phase and OM pair, slots next to the
       broadcast slot)
   * - 2
     - Reads barred on two of four issue phases per group gave 250 operations
       per thousand cycles for one group and 375 for two.
     - serious
     - Same as 1, with the map and egress banks interleaved by slot
       (specification 4.2) and buffered writes merged by word.
     - ``test=workload`` at 500 or more; ``test=order`` case (c)
   * - 3
     - The rearranger wrote after the bypass window, so a later reserve on the
       same map word could lose a path or book one output twice.
     - serious
     - The move is a pipeline stage; all writes of an operation land at one
       edge; the bypass covers every field of the previous operation.
     - ``test=rearrange`` back-to-back cases; ``test=random`` with burst
       checks every slot
   * - 4
     - A stale map entry of a disabled CM let a reserve "move" a released path
       onto a failed CM; an IM with every link busy gave an undefined
       candidate set.
     - serious
     - Move candidates are enabled CMs, free from IM i and busy into OM j; an
       empty set goes to retry.
     - ``test=workload`` (no valid entry on the failed CM); ``test=rearrange``
   * - 5
     - A pair with paths through CM 6 and a disabled CM 15 in one slot: a
       lowest-index match freed CM 6 and left CM 15 in every burst; a two-hot
       match freed both.
     - serious
     - One-hot match: the lowest disabled CM first, otherwise the lowest CM.
     - ``test=release``
   * - 6
     - A control reset alone cleared the disabled-CM mask while the core ran,
       so the next reserve took the failed CM.
     - serious
     - Registers that steer or report the core are core-domain flip-flops
       reset by ``core_rst_n`` alone.
     - ``test=reset_ctl``
   * - 7
     - A ready output stayed high for one edge after its reset asserted, so a
       beat or AXI write was taken and lost.
     - serious
     - Ready outputs are gated by the second synchronizer stage, one edge
       before the registers reset (see also 15).
     - ``test=reset_core``, ``test=reset_ctl``
   * - 8
     - A rearranged reserve had no demand-table cycle, costing issue slots
       (444 per thousand cycles with a quarter of reserves moved).
     - serious
     - The move is resolved in the pipeline, and the demand word is written
       at the operation's own edge.
     - ``test=workload``; ``test=rearrange`` demand words against the model
   * - 9
     - The grid was planned for the map banks, but the two-port banks draw
       8.9 W/mm2 and the demand table 8.0; clustered, they were estimated
       near 5.5% drop.
     - serious
     - Ingress banks split two and two; the mesh over the two-port banks is
       planned first; bumps stated; a drop estimate on the floorplan.
     - floorplan drop estimate in runs/; sign-off ``ir``
   * - 10
     - Needed and allocated wrapped at 8 bits, though one pair can hold up to
       2,048 paths.
     - minor
     - 12-bit needed and allocated, 4-bit saturating retries and moves, 2
       parity bits.
     - ``test=release`` (a pair with more than 256 paths)
   * - 11
     - Event pulses into control-domain counters could be missed, depending on
       the reset phase.
     - minor
     - Counters are in the core domain.
     - ``test=workload`` and ``test=random`` counter read-back
   * - 12
     - About 1,748 SRAM inputs, each needing 50 ps of hold, were missing from
       the area budget.
     - minor
     - Budgeted in the floorplan; SRAM clock pins on the register tree.
     - hold-buffer count after the clock tree, in runs/

.. list-table:: Findings of the second reading
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Slot 20 holds IM 3 through CM 5 to OM 1. The broadcaster shows OM 1's
       word, a release of (3, 1) and a reserve of (3, 14) through CM 5 follow,
       and a later beat shows OM 14's word. One burst then connects IM 3's link
       into CM 5 to two outputs, and the grant field gets two OMs.
     - serious
     - The broadcaster keeps the IM-to-CM links shown in the burst being read
       and sends a later entry on a shown link as invalid, in the map and the
       grants; the path appears in the next frame (specification 8).
     - ``test=order`` case (a); the link check on every burst of every run
   * - 14
     - A reserve enters the retry queue unseen by its IM; the IM's release
       overtakes it, matches nothing and counts as an error; the retry then
       places a path that is never released.
     - serious
     - A release that matches no path cancels the oldest waiting reserve of
       the same pair and slot, also when that reserve is in the pipeline
       behind it, and corrects needed (specification 6.4).
     - ``test=release``; ``test=order`` case (b)
   * - 15
     - A reset that asserts asynchronously reaches some flip-flops of a
       register write before the clock edge and others after it, so a control
       reset can write a torn mask into the core, and a core reset can drop
       ``req_ready`` mid-cycle.
     - serious
     - Reset assertion is synchronized as well as release. The second stage
       gates the ready outputs, and a later stage drives the synchronous
       resets, the third in the control domain and the fifth in the core
       domain since finding 18 (specification 2.2).
     - ``test=reset_core``, ``test=reset_ctl``; sign-off ``crossings``
   * - 16
     - A rebuild by egress module sends up to 512 reserves in a row to one map
       bank: four reads, four writes and two broadcaster reads in eight
       cycles, so the buffer fills and the rate falls to 375.
     - serious
     - Map and egress banks interleaved by OM pair and slot; buffered writes
       merged by word; the rate of a single-bank run stated as 250
       (specification 4.3).
     - ``test=workload`` in OM order; ``test=order`` case (c)
   * - 17
     - The grants of slot s ended at or after the end of the period in which
       the CMs would apply its map, and the plan never said when a slot takes
       effect.
     - serious
     - Slot s takes effect 16 cycles after its ``map_start``; the last grant
       beat comes at 15 cycles; CMs hold a map until its slot ends (interface
       3.3).
     - ``test=order`` case (d); the burst monitor in every run

.. list-table:: Findings of the closure reading
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - ``core_rst_n`` is seen at a ``core_clk`` edge between two ``ctl_clk``
       edges. The core registers are reset from the next core edge, while the
       AXI readies, which the slave takes from the core's reset state at
       ``ctl_clk`` edges, are still 1 at the ``ctl_clk`` edge after it, so a
       write to ``CM_DISABLE`` is taken and lost.
     - serious
     - The core registers enter reset three core edges after the early reset
       that drops the readies, so a transfer taken before they fall acts on the
       core and ends with its own response (specification 2.2, interface 5).
     - ``test=reset_core``: an access at every ``ctl_clk`` edge around the
       assertion, with E1 on and between ``ctl_clk`` edges
   * - 19
     - The drop passed at the one bump origin chosen for the block. With the
       chip's 50 um grid elsewhere, a VSS row 28 um from the SRAM row and a
       west column that reaches no VSS strap gave 3.78% at the workload,
       against 2.4%.
     - serious
     - None in the grid: wider M8 and M9 straps are barred by the deck's
       spacing of long edges, and a finer mesh broke it too. The bump origin
       that the block needs is stated as an integration rule (integration
       notes, section 7.1).
     - ``runs/bump_origins.rst``; ``make ir-origin`` at the worst origin and
       at two corners of the window
   * - 20
     - SRAMs that stand unmirrored on the 0.432 um macro step have their M4
       pin column centred on an M5 track. Without an M5 blockage over it, the
       first route left 660 violations on the two ingress banks' columns.
     - minor
     - Those banks stand five sites west, so that the nearest M5 track lies
       0.018 um outside their pin edge, and the blockage is gone.
     - ``runs/macro_tracks.rst``; router violations of every route

The release review of release 1.0 read its integration notes and its run
records against the chip that receives the block.

.. list-table:: Findings of the release reading
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The integration notes asked the level above to align the ``ctl_clk``
       and ``core_clk`` ports within 4.1 ps, the hold margin left from
       ``core_clk`` to ``ctl_clk`` at FF. No chip clock network holds that at
       every corner, and the timing models, which describe only the paths
       through the ports, would not show the miss.
     - serious
     - Release 1.1: the paths between the two clocks carry a 20 ps port
       skew budget in both directions, and an ECO on the routed release 1.0
       layout adds 46 hold delay cells to meet it (specification 2.1,
       integration notes 4.1).
     - ``runs/skew_eco.rst``: the bite run fails 40 endpoints at FF on the
       release 1.0 layout; runs H and I pass with ``frozen``
   * - 22
     - The records called the SRAM power the specification's estimate, but
       sign-off adds that estimate to the kit model's own power, so the drop
       rests on 95.5 mW of SRAM power, not 43 mW.
     - minor
     - The split is stated in the records, the integration notes and the
       README, with the drop re-estimated for the estimate alone.
     - ``runs/sram_power.rst``; ``make drop-estimate``
   * - 23
     - Sign-off's DRC deck runs on a fifth of the die's windows in each run,
       so most windows of the released GDS had never been checked.
     - minor
     - Further draws of the ``drc`` check with other seeds on the release 1.1
       GDS.
     - ``runs/drc_windows.rst``; ``make drc-windows``

The SRAM clock gating of release 1.2 (specification 4.5) was worked through
against the release 1.1 reports, layout and kit Liberty, and the following
findings remain.

.. list-table:: Findings of the SRAM clock gating reading
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The clock tree stage takes every macro clock pin off its net and later
       searches for leaf buffers below the net that the pin came from. With
       the gates in, 20 of the 21 pins come off a gate output net, which holds
       no register and no repeater. The search therefore finds no leaf and the
       stage stops at the first gated bank. If the search started at the clock
       root instead, the 20 pins would be hung on buffers of their own and the
       gates would drive nothing. The release 1.0 log reads ``cts: 21 SRAM
       clock pins detached`` and ``cts: 13 SRAM leaf buffers added``.
     - serious
     - The gate's clock pin leaves the clock net in place of the macro pin.
       After the tree is built, the gate takes the place of the macro buffer,
       with its clock pin on the net that fed that buffer, and is placed at the
       macro's clock pin edge. Only the demand table keeps a buffer. The stage
       reports 20 gates and one buffer, and the macro clock check fails if a
       gated macro clock pin is driven by anything other than its own gate.
     - Clock tree stage log; ``make check-macro-clocks`` on the final DEF and
       ``make check-macro-clocks-bad`` on its damaged copy; sign-off
       ``power`` against the goal, ``clocks`` and ``gatesim``. Release run K:
       20 of 20 pins, 74.55 mW against 74.7 mW, gatesim 24 of 24
   * - 25
     - The plan keeps the release 1.1 insertion delay only if the gate
       replaces the macro buffer. If a buffer stays in front of each gate, the
       pin is about 18 ps later at FF. At FF the buffer of map bank 2 adds
       16.1 ps (176.9 ps in, 193.0 ps out) and the ICGx8DC adds 17.8 to
       19.2 ps into 25 fF. The worst hold at any SRAM input is 13.8 ps
       (``g_map[2]`` ``wd_in[31]`` from map write buffer entry 3), and 85
       SRAM inputs are below 30 ps. That hold would fall to about -4.7 ps.
       With the gate in place of the buffer, the pin of map bank 2 moves 1.7
       to 3.1 ps later. The two-port pins move 1 to 8 ps earlier at FF and 8
       to 11 ps earlier at SS, because today one buffer drives both of their
       pins (50 fF, 20.4 to 25.4 ps at FF and 43.8 ps at SS).
     - serious
     - The plan states that the gate replaces the buffer and is fed from that
       buffer's input net. It also gives the pin shift per bank type in place
       of the claim that the delay is unchanged.
     - Sign-off ``slack`` hold at FF in ``func``, ``mbist`` and ``shift`` on
       the rebuilt layout, with the worst SRAM input compared with 13.8 ps.
       Run K passed; ``make macro-clock-report`` reads 8.4 ps at the worst
       SRAM input, and map bank 1 stays outside the 25 ps insertion delay
       tolerance (``signoff/pending``)
   * - 26
     - Into 25 fF at SS, the weakest gate (ICGx1) gives 291 ps of transition
       and 137 to 144 ps of delay. At FF it gives 133 ps and 66 ps. The ICGx8DC
       gives 40 to 41 ps and 33 to 36 ps. No check would catch a smaller gate.
       The sign-off clock slew item covers only the 9,574 register clock pins
       (60 ps at TT), and the electrical slew limit is 320 ps. The back end
       does resize clock gates. The 124 register gates are ICGx1 LVT in the
       RTL and the synthesized netlist, but six other sizes and flavours, from
       ICGx2 SLVT to ICGx8DC, in the release 1.1 netlist. Nothing in the plan
       holds the macro gates before the clock tree stage. An ICGx1 would put
       the SRAM clock about 48 ps later at FF, against 13.8 ps of hold.
     - minor
     - The gates are dont_touch from the clock tree stage on. The macro clock
       check fails on the final DEF if a gated pin is driven by any other
       master than ICGx8DC, and ``make macro-clock-report`` gives the
       transition at every macro clock pin at SS against the flow's 40 ps.
     - ``make check-macro-clocks``; ``make macro-clock-report``; sign-off
       ``electrical``. Gated pins 32.5 to 35.2 ps at SS; run K passed
   * - 27
     - In ``shift``, case analysis holds ``scan_en`` at 1. The timer then
       passes no clock through an ICG when it reads the kit Liberty, as the
       flow does. In a test case, a flip-flop driving ``ren_in`` of a register
       file behind an ICGx8DC has 25.9 ps of hold slack with SE free. With SE
       at 1, and also with ENA at 1, no path is found. Sign-off reads copies of
       the sequential Liberty without the condition on the CLK to GCLK arc, so
       sign-off times the SRAM inputs in ``shift``. The flow's ``shift`` scenes
       at the tree, the router and the ECO leave the 1,704 inputs of the 12
       gated macros unclocked and repair none of them.
     - minor
     - The specification states that the gated macros are repaired through
       the ``func`` and ``mbist`` scenes, which use the same tree and the same
       data paths, and that sign-off's ``slack`` check times them in
       ``shift``.
     - Sign-off ``slack`` hold in ``shift`` at FF and ``constrained``
       ``clock/shift``. Run K: +4.9 ps, both passed
   * - 28
     - After gating, the SRAM clock power follows the enables. Over the whole
       workload run (31,855 cycles, which include the reset and the load of
       the frame), the enables are high in 43.4% of cycles for ingress reads,
       35.6% for egress reads, 45.8% for map banks and 10.5% to 13.0% for
       writes. The kit model charges 2.40 mW per clock pin clocked at every
       edge. The 20 gated pins therefore average about 14.2 mW, against
       48.0 mW ungated. In the rebuild, every operation reads all four ingress
       banks at 500 operations per 1000 cycles, so the ingress read enable
       alone reaches 50%. The whole-run average is therefore below the peak
       that the 1.25 times drop limit is based on.
     - serious
     - The sign-off power window is set to the rebuild of ``test=workload``
       (29,226.96 to 32,702.32 ns, 3,103 cycles), as planned. The run record
       gives the enable duty of each bank in that window beside the whole-run
       figures.
     - Sign-off ``power`` and ``ir`` with the window. ``make power-window``.
       Release 1.1 read 107.64 mW over it, run K 74.55 mW
   * - 29
     - Lower SRAM power makes it tempting to withdraw the origin window (VDD
       origin modulo 50 um, x from 10 to 14 um, y from 3.5 to 7.5 um). The
       drop changes in steps as a pad gains or loses a strap. Next to run E's
       origin, 1 um in x moves the worst rail from 1.89% to 2.47% (x 14 to
       15 um at y 3.5 um). The only map of the whole pitch, made with the
       specification's SRAM estimate alone, used 5 um steps (100 origins)
       and 38 further points. The worst origin as run read 3.78% on VSS at
       (25, 22.5) um, 1.38 points over the limit.
     - serious
     - The window stays in the integration notes until the drop with the
       gated power of the rebuild window has been mapped over the whole
       50 um pitch in steps of 1 um or less. The worst origins must also be
       judged by sign-off's own ``ir`` check.
     - ``make drop-map`` (428 origins, 1 um rounds round the worst) and
       ``make ir-origin`` at its three worst origins and the design origin
       (*SRAM clock gating, release 1.2*, section 8). The worst, 2.71% at
       (26, 16) um, fails, so the window stays, stated anew as x outside
       19.5 to 27.5 um
   * - 30
     - By the plan's own argument, a gate that is held open cannot be seen. A
       mutant that ties a gate's enable or test enable to 1 leaves every output
       of every test unchanged, because the macro does nothing at an edge
       without its enable. The testbench is locked, so no better test can be
       written. The sign-off check already counts Nos. 101, 22 and 90 as
       survivors because its own proof did not decide them (control draw 19
       of 20).
     - minor
     - Each such survivor gets a proof that it changes no output, like
       ``make proof-swap-reset`` for No. 101. The proof must include the macro
       models. A macro treated as a black box sees a different clock and
       cannot be proved equal. A check that the locked testbench cannot pass
       is listed as pending, and the release waits for it.
     - Sign-off ``mutants``. The proof target of each survivor. Run K:
       29 of 30 and 19 of 20; ``make proof-read-gate`` proves survivor
       No. 16, and its -bad job fails
   * - 31
     - The register file model returns X for a read of a word written at the
       same edge. It detects this from the write port's inputs, and its
       comment says that the detection holds only where both clocks come from
       one net. After the change, ``rclk`` and ``wclk`` come from two gates.
       The detection still gives the right result only because the write gate
       passes an edge exactly when ``wen_in`` is 1 at that edge. The latch
       holds the enable through the high phase, and in ``shift`` the model
       writes nothing without ``wen_in``. The comment's premise no longer
       holds.
     - minor
     - The comment now states the condition that holds. Both gates take the
       same clock net, and an edge reaches ``wclk`` exactly when ``wen_in`` is
       1 at it.
     - ``gatesim`` runs of ``test=bist`` and ``test=order`` on both netlists.
       Run K: 24 of 24 passed

The power grid at the die edges, the bump sources, the map over the bump
origins and the SRAM clock latency targets of release 1.3 (specification
2.4 and 10.3) were worked through against the release 1.2 layout, its
abstract, its sign-off reports and the kit's deck. Cases 32 to 36 come from
the cases stated for the change, and 37 to 41 from the same reading.

.. list-table:: Findings of the die-edge and SRAM latency reading
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - An edge rule alone cannot remove every failing origin. A row of a
       rail touches the 132.3 um die only while its centre lies between
       -8 and 140.3 um, under three pitches, so for VDD origins with y
       between 13.2 and 19.1 um no outer VSS row reaches the die. With an
       edge strap on the mesh's own phase (VSS at 4.166 um) the west VSS
       column would cover it only from x = 21.97 um, and (20.5, 16) um would
       keep release 1.2's 2.51%.
     - serious
     - The outermost strap at the west edge is VSS, at the 0.5 um clearance
       (covered from x = 19.1 um). The band map decides whether a bump rule
       remains.
     - The band map of the release 1.3 layout and sign-off ``ir`` at its
       worst origins (``runs/grid_edges.rst``). Result: the VSS bands read
       at most 2.1516% with the west VSS column feeding the edge strap; a
       VDD box remained (row 39). With 1.776 um M9 straps (release run Q,
       ``runs/wider_mesh.rst``) the VSS bands solved read at most 2.1199%
   * - 33
     - The source generator credited a pad that only touches a strap's end.
       At (26, 17) um it added 8 VSS points at y = 0 from pads spanning -16
       to 0 um. Treating y as smooth, a 0.1 point refinement never ends
       across such a step.
     - serious
     - A pad counts only where it covers a strap's width over 1.6 um of its
       length. The map derives its band edges in x and y from the geometry
       and refines only within a band.
     - The corrected generator on release 1.2's worst origins: (26, 17) um
       loses 8 points and reads 2.6357% (2.4764% before); the band map,
       712 origins with the V8 link edges of two bands
   * - 34
     - DRC draws never reached the windows of the new straps. The 30 draws
       on release 1.1 never drew the corner windows (0, 13), (21, 0),
       (21, 13), 9 of the 14 east-edge windows, (0, 1), (0, 3) or (17, 0),
       and short starts of over 60 seeds never drew 25 of the 36 windows
       missed. Sign-off counts M8.S.8, M9.S.8 and the V8 enclosure rules
       among the rules that stock blocks break and does not judge them, so
       a strap 0.74 um from its neighbour would pass every draw.
     - serious
     - Seeds are searched over a stated range and the ones that add edge
       windows are run in full. Every marker of an M8, M9, V8 or V9 rule is
       recorded per draw. A window that no seed reaches is listed as
       unchecked, and the floorplan check holds the strap positions and the
       edge clearance on the whole die.
     - Further ``drc`` draws on the release 1.3 GDS, ``make drc-windows``;
       ``make check-floorplan``. Result: the search reached all 68 edge
       windows with 22 seeds, and four draws drew 36 of them with no marker
       of an M8, M9, V8 or V9 rule. On run Q's GDS the 22 draws drew 67 of
       the 68 with no such marker, and seed 334, found by a search of seeds
       219 to 400, drew (11, 0) on the same layout (run R) with none
   * - 35
     - Release 1.2's bump rule is wrong at its upper edge. The band that reads
       2.71% runs to 27.52 um, so the allowed origin (27.51, 16) um reads
       2.71%.
     - moderate
     - A rule, where one remains, has its edges on band edges computed from
       the strap positions and rounded outward. The release 1.2 notes are
       corrected.
     - The band map; ``runs/clock_gating.rst`` section 8. Result: release
       1.2's rule restated as 19.7 to 27.6 um; the first release 1.3
       layout's box had edges on band edges (41.924 to 46.878 um, 42.1 and
       44.1 um) rounded outward, and run Q's layout needs no box
   * - 36
     - One latency target across two corners. The SS/FF latency ratio is
       1.70 at the registers, 1.80 at map bank 0 and 1.65 at the two-port
       banks, so a bound checked at SS is about 7 ps optimistic at FF against
       an 8.4 ps worst SRAM input hold. The attach ran with only ``func`` at
       SS loaded.
     - moderate
     - Targets by corner; both corners of ``func`` loaded when the tap is
       chosen; a two-port bank's read and write gates on one net.
     - ``make macro-clock-report`` at SS and FF; sign-off ``slack``.
       Result on the layout of run L: 21 of 21 pins within their targets at
       both corners; run N ``slack`` 54 of 54
   * - 37
     - The straps added after the grid generator were not supply pins. In
       release 1.2 the abstract's M9 pins ran from y = 2.151 to 130.149 um
       only, so the south pieces fed nothing at chip level. At (26, 16) um
       the west VSS column covers only the new edge strap, and without a pin
       the chip would place no V9 there.
     - serious
     - Every M9 shape that the flow adds joins its net's pin.
     - ``make check-floorplan`` (supply pins, 76 of 76 straps in run N),
       which fails on release 1.2's DEF; the abstract in ``views/``
   * - 38
     - The 0.5 um clearance holds only if every neighbour keeps 0.5 um too.
       The kit's LEF asks for 1 um between wide shapes only over a 1.8 um
       run, so a router lets a neighbour's M9 strap end 0.54 um from the
       block's M9 ends, and an M8 strap of the chip stop end-on at the
       outline, 0.5 um from the block's, while the deck's M8.S.8 and M9.S.8
       want 1 um.
     - serious
     - The integration notes state a 0.5 um keep-out outside the outline on
       M8 and M9 on all four edges, the fabric-link block included.
     - Integration notes 2.3; ``make check-floorplan`` (edge clearance,
       0.500 um in run N; a copy with a strap on the die edge fails)
   * - 39
     - With a VSS edge strap alone at the west, a VDD column just west of the
       die still fed nothing. At VDD origin (45, 40) um the westmost fed VDD
       strap stands 40.3 um in and VDD read 2.09%, and for origins from
       47.48 to 49.74 um the next strap stands 45.8 um in (estimate 2.3 to
       2.35%, never solved). The first plan also put the east strap on VDD
       for a reason that the map did not show.
     - serious
     - A VDD strap one mesh spacing inside the west VSS strap, reached from
       x = 46.878 um. VSS is outermost at the east, where its mesh strap
       stands further in.
     - The band map of the release 1.3 layout. Result: VDD reads above
       2.3% only for origins in x 41.9 to 46.9 um with y 42.0 to 44.1 um,
       at most 2.3369% (sign-off ``ir`` the same), where no VDD pad covers
       the west 39 um. With 1.776 um M9 straps (run Q, rebuilt as run R)
       the same corner reads 2.2339% and the box is withdrawn; every band
       is held to 2.3% at its link edges, solved or bounded (row 46)
   * - 40
     - The tap query could pick a net below a register clock gate or on
       ``ctl_clk``, whose registers see about the same arrival as
       ``core_clk``'s. A macro under a register gate passes shift, misses
       edges in ``func`` and may get no clock in ``mbist``, and timing flags
       none of it.
     - serious
     - Candidates are nets of the ``core_clk`` tree with only buffers
       between the clock mux and the net. The SRAM clock report lists each
       gate's clock path and fails on anything else.
     - ``make macro-clock-report`` and its bad copy; ``gatesim`` runs of
       ``test=bist`` and ``test=workload`` on the final netlist. Result: 21
       of 21 clock paths on ``core_clk`` through buffers alone, the copy
       with a gate below a register clock gate fails; run N ``gatesim`` 24
       of 24
   * - 41
     - The windows left out the hold of the read data at SS. The SRAM models
       are one table at every corner (218 ps clock to output), while the
       tree is 1.7 times slower at SS, so read data holds least at SS. A tap
       at 150 ps SS on ingress bank 1 met every bound of the plan and left
       its read data at -76.4 ps of hold at SS. The attach also read
       arrivals before connecting, had no bound on tap length and said
       nothing of a miss.
     - moderate
     - Each window takes setup and hold at both corners; the tap is chosen
       on the tree with every tap connected and measured again, within
       100 um of a tree net; the stage stops with an error naming the macro
       when no net meets its targets; the window of a kind is the overlap of
       its pins' windows.
     - ``make macro-clock-windows`` and ``make macro-clock-report``;
       sign-off ``slack`` (hold at SS) and ``power`` against the goal.
       Result: SS targets changed (map bank -75 ± 75 ps); run N hold at SS
       +22.4 ps, power 74.531 mW against 74.7 mW
   * - 42
     - The plan gave a V9 cut of 0.12 um for the pad's landing on a strap.
       V9.W.1 flags a 0.12 um square cut, so a landing drawn so would fail.
     - minor
     - The specification states the V9 array as 14 by 14 cuts of 40 nm at a
       0.114 um pitch in the 1.6 um square, as the mesh's V8 arrays are.
     - Specification 10.3 (the block draws no V9)

The wider mesh straps of release 1.3 (specification 10.3) were worked
through against the layout with 1.776 um straps on M8 and M9, its DEF and
the kit's deck, with the deck's M7 to M9 and V7 to V9 rules run on the
final GDS and on a copy mirrored across each die edge as a neighbour.
Every VDD and VSS strap pair stands 1.002 um apart, no shape is wider than
2 um, the V7 and V8 arrays meet the cut, spacing and enclosure rules, a
mirrored neighbour stands exactly 1.000 um away, and every figure of the
edge and reach tables recomputes. M8 was later returned to 1.6 um for the
power goal (specification 10.3), which leaves the M9 findings below as
they were.

.. list-table:: Findings of the wider mesh reading
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - A pad now reaches a strap centred 7.112 um away (7.2 um before) and
       must overlap a strap end by 1.776 um, so the west VDD column feeds
       the block from x0 = 47.054 um (46.878) and the south VDD row from
       y0 = 44.276 um (44.1). At VDD origin (47.0, 44.2) um both fed the
       block with 1.6 um straps and neither does now, so that origin, outside
       the old box, joins the corner with no VDD pad over the west 39 um and
       two VDD rows.
     - moderate
     - The map takes its band edges from the straps of the layout, so its
       x bands and y edges move with the width. The specification states
       no drop for the wider straps until the map has run.
     - ``make drop-map`` on the drop scripts of release run Q, whose
       layout equals run P's. Result: the corner band is VDD-62 (x0 41.848
       to 44.280 um), with 2.2340% at (43.064, 43.438) um on the corrected
       link edges (row 46) and sign-off's ``ir`` 2.2339% there. Every
       origin solved meets 2.3% (run record *Wider M9 straps for every bump
       origin, release 1.3*, section 6).
   * - 44
     - Two sentences of the changed text were wrong. The west VDD edge
       strap was said to stand as near the west edge as the mesh's VDD strap
       stands to the east edge (3.278 against 3.886 um), and the cause of
       the first release 1.3 figure was referred to the section that holds
       the sentence.
     - minor
     - The text gives both distances and refers to the map paragraph.
     - Specification 10.3
   * - 45
     - The kit's generated rule for a via from M9 to the pad layer draws
       32 nm cuts at a 0.078 um pitch (23 by 23 in the square), which
       V9.W.1 flags. A chip router that uses it would draw a landing that
       fails the deck and differs from the drop analysis.
     - minor
     - The integration notes state that the chip draws the 40 nm arrays
       (15 by 16 at a 0.114 um pitch) itself.
     - Integration notes 7.1 (the block draws no V9)

The solver's written network for the release 1.3 layout (run Q's database,
VDD at the design origin) was read after the first map of that layout,
against the node spacing and node origin that the map assumes.

.. list-table:: Finding of the network reading
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - The map counted the solver's nodes along each M9 strap from the
       die's south edge, at 0.4 um and every 0.8 um above, as on release
       1.2, whose straps reach that edge. The release 1.3 straps end 0.5 um
       inside the die, and the written network holds their nodes at 0.9 um
       and every 0.8 um above. Every V8 link edge of the map lay 0.3 um
       from its true place, so the two origins solved beside an edge lay on
       one side of it and the step there was never sampled. The first map
       of the layout with 1.6 um M9 straps made the same error.
     - moderate
     - The map counts the nodes from each strap's own south end (commit
       4561042).
     - ``make drop-map`` on run R, a rebuild of release 1.3, with the link
       edges of the 11 bands whose bound exceeded 2.3%. Result: the link
       edges raised VDD-62 from 2.1933% to 2.2340% and the VSS bands by
       0.012 point at most, and every origin solved meets 2.3%

The RTL and constraints of release 1.3 hold the faults below, found against
the AMBA AXI protocol specification (A3.2.1, A3.3.1), the interface
description and the specification at every allowed queue depth. Nos. 47 to 53
were shown by cases in the four-state simulator, No. 53 by applying at the
pins the order that the two synchronizers' late resolution gives, and No. 54
by reading the constraints. Each fix is in commit 0664688, and each test of
Nos. 47 to 53 fails on the RTL of release 1.3. Each test passes in release
run T on commit 179a3e0 (sign-off's ``bench`` 17 of 17 and ``gatesim`` 24
of 24 on both netlists), and No. 48's also in ``make bench-depths`` at
depths 2 and 4 (24 of 24, CI on commit 179a3e0).

.. list-table:: Findings at the register port, the BIST port and the queues
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - An AXI4-Lite write whose address and data handshakes fall at
       different edges is lost, and its master waits for ever for
       ``axi_bvalid``: both readies followed the idle state alone, while the
       write needed both valids at one edge.
     - serious
     - A lone handshake is held, with its channel's ready low, until the
       other completes (interface 1.3).
     - ``test=registers``: handshakes one to three edges apart in both
       orders, one OKAY and the value read back
   * - 48
     - At ``QUEUE_DEPTH`` 2 and 4 every request is carried out as a reserve
       for its IM, OM 0, slot 0: the head read's guard compared with the
       depth cast to the pointer width, which drops its top bit.
     - serious
     - Each queue array is padded to the pointer's range and read without a
       guard (specification 7).
     - ``test=latency`` (two reserves and a release against the model), and
       every run at depths 2 and 4 in ``make bench-depths``
   * - 49
     - A second DEMAND_ADDR write while the first pair's read is in flight:
       the first read completes after the second write and sets bit 31 with
       the first pair's word.
     - moderate
     - The intake marks which read is current; only its word sets bit 31
       (interface 4.1).
     - ``test=registers``: two writes six edges apart in four orders
   * - 50
     - In a later BIST session ``mbist_done`` and ``mbist_fail`` show the
       previous run's verdict from the mode's rise, before any start, so a
       controller at core speed reads an old pass.
     - serious
     - The pins show only a run that ended since the mode last rose;
       STATUS keeps the last result (interface 1.1, 4.3).
     - ``test=bist``: second session, pins 0 from the mode's rise until its
       own run ends
   * - 51
     - A demand read issued 2 to 5 cycles before the BIST mode starts never
       completes: the read's pending flag was cleared at issue, and the
       flush emptied the pipeline that carried it.
     - moderate
     - The read stays pending until its word is written and is issued again
       after the sweep (specification 7).
     - ``test=bist``: a read taken 2 to 5 cycles before the mode rises
       completes after the sweep
   * - 52
     - LATENCY wraps at 256: a request that waited 266 edges reads 10, and
       bits 15:8 miss it.
     - moderate
     - Nine-bit stamps and a late flag per queue entry; waits of 256 edges
       or more read 255 (interface 4.1).
     - ``test=latency``: 1,200 reserves with back-to-back DEMAND_ADDR
       writes, both fields 255; ``test=latency_queue``: full queues at
       eight start phases, both fields 64 to 254
   * - 53
     - ``mbist_mode`` and ``mbist_start`` set in one cycle: where the mode's
       synchronizer resolves one edge after the start's, the start edge
       detector never pulses and no BIST runs.
     - serious
     - The start is the rise of the registered AND of the two synchronized
       levels (interface 4.3).
     - ``test=bist_fault``: ``mbist_start`` raised 1 and 20 cycles before
       ``mbist_mode``, both held, runs a whole BIST
   * - 54
     - Case analysis held ``mbist_mode`` at 0 and 1 in ``func`` and
       ``mbist`` while it selected no logic, so the pin had no bound and no
       crossing entry, and sign-off's crossing check did not judge it.
     - moderate
     - The case analysis is removed; the pin takes the bound and hold
       exception of ``mbist_start`` and its crossing entry (integration
       notes 5.1).
     - Sign-off's ``crossings`` check in whole run S and release run T.
       Result: ``synchroniser/mbist_mode`` passes, 2 crossings, and no
       crossing is unlisted in ``func`` or ``mbist``

The documents of release 1.4 hold the three faults below, found by reading the
specification and the interface description against the RTL. Each was
corrected in the documents alone, since the block's behaviour is the intended
one.

.. list-table:: Findings in the map buffer and BIST documents
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 55
     - Two words in bank b's buffer, two reserves of bank b in flight, and
       one word written to the bank at even edge t: the block counts 4 and
       holds the next reserve of bank b at t+1, while a reader who counts
       the buffer after the edge gets 3. The entry order, which decides
       whether a later reserve replaces a word or adds one, was not given.
     - minor
     - Specification 4.3 gives the entry order (lowest free entry, lowest
       occupied entry drained first, a word replaced at its drain edge
       stays) and counts the buffer just before the even edge.
     - No test. Read from the RTL (``runs/bist_restart.rst``, section 3);
       the testbench judges only the one-group and one-bank rates
   * - 56
     - A second rise of ``mbist_start`` in the mode after a run has ended:
       ``mbist_done`` falls and rises again when the restarted run ends,
       while interface 1.1 said it stays 1 until the mode falls.
     - minor
     - Interface 1.1 and 4.3 say that a restart drops ``mbist_done`` and
       ``mbist_fail`` until the restarted run ends.
     - No committed test. A run of a testbench copy with one restart,
       ``test=bist`` and ``test=bist_fault`` (``runs/bist_restart.rst``,
       section 2). Result: done falls 4 cycles after the restart and rises
       2,566 cycles after it, as in the first run
   * - 57
     - ``mbist_mode`` raised after two frame advances, with no BIST
       started: a later read of ``FRAME`` returns 0, while specification 3
       said that the counters stop during BIST, which reads as a count held
       at 2. Interface 4.3 did not give ``FRAME`` in the mode.
     - minor
     - Specification 3 holds the counters at 0 from the start of the BIST
       mode until the sweep after it ends, and interface 4.3 gives
       ``FRAME`` as 0 meanwhile.
     - No test. Read from the RTL: ``sch_timebase`` clears its counting flag
       while ``bist_active`` is 1 and sets it at the end of the sweep, and
       holds the phase, slot and frame counters at 0 while the flag is 0
