.. ----------------------------------------------------------------------------
.. flow_checks.rst
.. Flow checks and the floorplan check on damaged inputs
.. ----------------------------------------------------------------------------

===========================
Flow checks on damaged data
===========================

1 Checks
========

The floorplan and placement stages stop on four faults, and
``scripts/check_floorplan.py`` holds the placed DEF to the floorplan and scan
targets. Each check was run once on a damaged copy and failed as it must.
Both runs are repeated by ``make ci`` (targets ``check-flow`` and
``check-floorplan``).

2 Flow checks
=============

``flow/fault_checks.tcl`` loads the placed database and damages it or its
constraints once for each check. The following lines are from
``build/monetite_sch/faults/faults.log``::

    fault check (constraint that matches nothing) fails as it must: constraints match nothing: get_ports req_dta*
    fault check (unconstrained endpoint) fails as it must: timing setup is incomplete (4 lines above)
    fault check (illegal macro) fails as it must: macros g_egress\[1\].u_ram.u_ram and g_egress\[0\].u_ram.u_ram overlap
    fault check (unconnected supply) fails as it must: 1 supply pins are not connected to a supply net

The first version of the endpoint check ran ``check_setup`` with
``-unconstrained_endpoints`` alone and passed a design whose output had lost
its delay. It now also asks for missing input and output delays, and the
damaged copy fails. A false path to an output still hides that output from
the check; the sign-off exception checks cover that case.

3 Floorplan check
=================

``check_floorplan.py --broken-copy`` makes five damaged copies of the placed
DEF or of the synthesized netlist and passes only if each fails on its own
fault. The die and the starting utilization were added once the outline was
fixed in the flow settings. These lines are from ``make check-floorplan`` on
the netlist of the RTL after its freeze, at commit 667ec16::

    utilization: cells 6023.1 um2, macros 8240.1 um2, 53.73% at the floorplan (54% +/- 0.5), 58.0% placed
    broken copy (north pins out of order) fails as it must: north pins are not in the abutment order
    broken copy (map bank turned) fails as it must: map bank g_map[0].u_ram.u_ram does not face west
    broken copy (chain cut) fails as it must: chain 15 does not end at scan_out[15]
    broken copy (die moved) fails as it must: die 211.302 x 132.030 um is not the frozen 211.734 x 132.300 um
    broken copy (netlist grown) fails as it must: starting utilization 55.99% is not within 0.5 points of 54%

The shrunk die of the fourth copy is the one that the floorplan of commit
7c1baf9 gave for this netlist, while it still sized the outline from the cell
area. Its 27,898 um2 lie outside the locked die-area goal. The fifth copy
writes a tenth of the netlist's cells twice. The RTL after the freeze has two
more reset synchronizer flops, yet synthesis gives 30.6 um2 less cell area
than at the freeze (6,023.1 against 6,053.7 um2), so the starting utilization
is now 53.73% against 53.85%.

Not covered by a damaged copy: keep-outs, west pins and routing layers. Each
of these is checked on the real DEF in every run.
