.. ----------------------------------------------------------------------------
.. views.rst
.. Hand-off views and package on a test build
.. ----------------------------------------------------------------------------

=====================================
Hand-off views and package, test run
=====================================

1 Build and runs
================

The layout was built from scratch with ``make THREADS=4 final`` on the RTL and
flow of commit 7c1baf9, and the views with ``make THREADS=4 views`` by the
flow of commit 8210866. Synthesis gave 40,001 cells, and the floorplan made a
211.302 x 132.030 um die (27,898 um2). That is below the locked outline goal
of 27,990 to 28,035 um2, because the die follows the synthesized area, which
fell after the reset change of 1e1517d. Sign-off's ``goals`` check was not
run, so the miss is not judged here.

Sign-off then ran as ``signoff run signoff/monetite_sch.toml --only
timing,layout,decks -j 4``, in 74 minutes on the shared machine. It ended
``SIGNOFF PARTIAL`` with 16 checks passed and antenna not applicable. The
lock, function, logic and project checks were not run, nor were the
project's own checks. These lines are from its summary::

    PASS  slack        54 of 54 items passed, 1515 s
    PASS  ir           2 of 2 items passed, 3085 s
    PASS  drc          3 of 3 items passed, 3878 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 364 s
    figures: die_area_um2=27898 ... setup_slack_ns=0.10883 hold_slack_ns=0.002376

Setup slack was +108.8 ps (func, SS), hold +2.4 ps (func and shift, FF), the
drop 1.51% on VDD and 1.87% on VSS, and the power 106.2 mW.

2 Views
=======

The following table gives the views that ``make views`` wrote.

=============================  ==========  ====================================
File                           Size        Content
=============================  ==========  ====================================
``monetite_sch.gds``           76,436 KB   layout, copy of the final GDS
``monetite_sch.lef``           90 KB       abstract
``monetite_sch.v``             5,890 KB    final netlist
``monetite_sch_ss.lib``        1,399 KB    timing model, SS
``monetite_sch_tt.lib``        1,406 KB    timing model, TT
``monetite_sch_ff.lib``        1,459 KB    timing model, FF
``monetite_sch_ss.spef``       77,451 KB   parasitics, SS
``monetite_sch_tt.spef``       77,451 KB   parasitics, TT
``monetite_sch_ff.spef``       77,451 KB   parasitics, FF
``monetite_sch_func.sdc``      244 KB      constraints of func
``monetite_sch_shift.sdc``     248 KB      constraints of shift
``monetite_sch_mbist.sdc``     244 KB      constraints of mbist
``monetite_sch_pins.txt``      47 KB       556 pins and 73 supply straps
=============================  ==========  ====================================

The kit has one set of RC rules, so the three SPEF files come from the same
extraction model. They still differ in about 300 of 2.85 million lines,
because the extraction is not repeated exactly from one session to the next.

OpenSTA 3.1.0 read the netlist, the func SDC and the SS SPEF of the views with
the kit's SS libraries and gave +99.8 ps of setup and +5.9 ps of hold slack,
against +99.7 and +6.7 ps in the flow's own final report. It also read the
three models. That check was run by hand and has no make target.

``signoff run signoff/monetite_sch.toml --only rebuilt`` passed its five
items on the views copied by ``make update-views``.

3 Port timing
=============

``make port-timing`` reads each model at 20 ps transitions and 5 fF loads. The
following table gives the result, in ps. Setup and hold are the worst input
checks, and the delays are the latest and earliest clock-to-output delays,
all counted from the clock port.

=======  ======  =======  =======  ======  ========
Group    Model   Setup    Hold     Latest  Earliest
=======  ======  =======  =======  ======  ========
request  SS      10.6     204.8    688.6   422.8
grant    SS      \-       \-       468.4   363.4
map      SS      \-       \-       484.2   362.3
AXI      SS      0.0      236.2    518.9   404.5
scan     SS      -79.3    270.8    425.6   339.7
BIST     SS      -200.3   \-       512.1   422.6
request  FF      -27.8    141.4    398.8   258.7
grant    FF      \-       \-       273.8   220.8
map      FF      \-       \-       280.7   221.7
AXI      FF      -17.0    143.7    298.0   233.4
scan     FF      -58.2    162.4    248.5   185.1
BIST     FF      -131.6   \-       306.8   248.7
=======  ======  =======  =======  ======  ========

The clock insertion delay of ``core_clk`` spans 163.6 to 330.3 ps at SS and
106.7 to 219.4 ps at FF, and that of ``ctl_clk`` 295.9 to 347.6 ps and 175.8
to 186.6 ps. The BIST setup figure belongs to ``mbist_start``, which only
``set_max_delay`` bounds. The unread AXI write bits, the two constant
response bits and the four pins under case analysis in func have no arc.

4 Input hold
============

An input's hold constraint in a model is the late clock arrival at the
capturing register, plus its hold time, less the earliest data delay from the
port. For ``scan_in[9]`` at SS that is 302.3 + 9.7 - 42.6 = 269.4 ps, and the
model gives 269.3 ps. The large hold figures of the table are therefore the
clock insertion delay, which the level above also sees on its own launching
registers once its tree is balanced to the model's clock tree paths.

The port budgets count from a register near the mean clock arrival, so in
the block's own constraints an input with a minimum delay of 0 launches at
that register's early clock arrival. The sessions that write the models have
no driving cell, and there some inputs miss hold. The following table gives
the worst hold slack of the model sessions against the same session with
the constraints as signed off, in ps.

=======  ======================  ==========================
Corner   No driving cell         ``BUFx2`` on every input
=======  ======================  ==========================
SS       -18.7 (``scan_in[9]``)  +6.7
TT       -19.8 (``scan_in[9]``)  +2.2
FF       -6.8 (``scan_in[9]``)   +3.1
=======  ======================  ==========================

Only ``scan_in`` misses. Its capturing register in ``u_mapstore`` is clocked
43.7 ps after the reference register at SS (302.3 against 258.6 ps, the 5%
derates included), and with the 8 ps uncertainty and 9.7 ps hold time it
needs 61.3 ps of data delay, while one buffer gives 42.6 ps from an ideal
edge. The specification's driver adds 24.7 ps on the 14.5 fF port net and
slows the buffer behind it, and the same path then passes by 15.2 ps. The
fabric and AXI inputs keep 11.6 ps or more without the driver. The earlier
figure of 41 ps came from another layout and was not reproduced on this one.

5 Package
=========

``make handoff`` refused the partial run as it must, since the run was not
whole::

    handoff: the sign-off run in build/signoff/monetite_sch was not whole (not run: lock, design, ...)

With ``HANDOFF_PARTIAL=1`` it wrote 104 files (518.6 MB) into
``build/handoff/monetite_sch``, and the manifest names the partial verdict
and the checks not run. ``make handoff-missing`` refused the package once for
a copy of the run without its DRC report and once for a view that does not
exist::

    handoff: no sign-off report matches drc/violations.txt in build/handoff-missing/signoff
    handoff: view build/monetite_sch/views/absent.lib is missing or empty

A report whose recorded hash of ``final.gds`` was changed by hand was also
refused (``1 inputs changed since the sign-off run``). The package has not
been made from a whole run with the verdict ``SIGNOFF PASS``.
