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
