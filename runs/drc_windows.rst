.. ----------------------------------------------------------------------------
.. drc_windows.rst
.. DRC of the release 1.1 GDS over further windows
.. ----------------------------------------------------------------------------

===============================
DRC windows of release 1.1
===============================

1 Cause
=======

Sign-off's ``drc`` check runs the kit's deck on a fifth of the die's windows,
62 of the 308 windows of about 10 um, drawn by the run's seed. Each whole
run so far judged one draw. This record runs the check alone with further
seeds on the release 1.1 GDS, until every window has been drawn or 30 draws
have run, and gives the seeds, the windows covered and the markers.

2 Method
========

Each draw is ``signoff run signoff/monetite_sch-skew.toml --only drc --seed
N`` with its own folder (``build/signoff/drc-seedN``), on the ECO's GDS of
the working build. Its final DEF equals that of the release run I byte for
byte, and the GDS is merged from it by the same script. The draw of the
whole run H, with the default seed, counts as the first.

Sign-off's report gives the number of windows but not which ones. The check
cuts each window into a GDS file of its own before the deck runs, so
``scripts/drc_windows.py`` (``make drc-windows``) places each file on the
grid of 22 by 14 windows by the shapes that it holds, and counts the windows
that the draws have covered. It stops on a run whose ``drc`` check did not
run, on a window file that it cannot place, and on a run with fewer places
than files. On the folder of a slack-only run it stopped with ``the drc check
did not run``.

The draws are not uniform. Windows with many shapes are drawn far more often
than windows over the SRAMs, which hold only the supply straps and the pins,
since the SRAM stand-ins have no layout. Two draws shared 17 to 28 windows,
where a uniform draw would share about 12. So the seeds were chosen: short
starts of the check with seeds 2 to 57 (and 58 to 61, 63, 64 and 66; 28 to 31 were not tried), each stopped once its
window files were cut and before the deck ran, gave each seed's windows, and
the seeds were then run in the order that adds the most new windows. A
stopped start checks nothing and is not counted as a draw.

3 Results
=========

The following table gives each draw, in the order run, with its windows,
its judged markers, the markers in the 13 rules that stock blocks break too
(which the check counts and does not judge), and the windows it added.

=====  ============  =======  =======  =============  ===  =======
Draw   Seed          Windows  Judged   Stock markers  New  Covered
=====  ============  =======  =======  =============  ===  =======
1      default (H)        62        0         85,393   62       62
2      1                  62        0         85,572   38      100
3      18                 62        0         85,304   28      128
4      56                 62        0         81,384   28      156
5      48                 62        0         86,946   17      173
6      24                 62        0         79,887   14      187
7      17                 62        0         88,008    9      196
8      6                  62        0         82,588    8      204
9      20                 62        0         82,840    8      212
10     2                  62        0         85,262    7      219
11     11                 62        0         83,476    5      224
12     13                 62        0         85,991    5      229
13     51                 62        0         83,472    5      234
14     44                 62        0         82,464    3      237
15     15                 62        0         84,976    2      239
16     25                 62        0         86,019    2      241
17     34                 62        0         89,263    2      243
18     35                 62        0         86,579    2      245
19     54                 62        0         86,547    4      249
20     38                 62        0         89,329    2      251
21     10                 62        0         89,849    3      254
22     66                 62        0         85,826    3      257
23     39                 62        0         82,770    2      259
24     50                 62        0         86,872    3      262
25     42                 62        0         87,541    2      264
26     55                 62        0         84,364    3      267
27     12                 62        0         82,656    1      268
28     59                 62        0         84,916    2      270
29     14                 62        0         86,049    1      271
30     16                 62        0         83,875    1      272
=====  ============  =======  =======  =============  ===  =======

No draw reported a judged marker, so no violation stands to be fixed. The
stock markers lie in the kit's cell layouts (``GATE.S.1`` and the other rules
that every stock block breaks) and vary with the cells in the windows drawn.

4 Not covered
=============

Thirty draws ran, which ends the search, and 272 of the 308 windows were
drawn at least once. The following 36 windows, as (column, row) from the
south-west corner, each 9.624 um wide and 9.450 um high, were never drawn:

.. code-block:: text

   (0,1) (0,3) (0,13) (2,1) (3,3) (3,5) (6,1) (6,2) (7,10) (10,4) (10,6) (10,7) (11,1) (13,3) (16,1) (17,0) (17,2) (17,3) (17,4) (17,6) (17,8) (19,1) (19,2) (20,2) (20,3) (20,4) (20,5) (21,0) (21,2) (21,3) (21,4) (21,5) (21,9) (21,10) (21,12) (21,13)

Fifteen of them lie over the map banks and egress banks in the south-east
(columns 17 to 21, rows 0 to 5), where the GDS holds only the supply straps
and the SRAM pins, since the stand-ins have no layout, and nine in column 21
on the east edge. The rest are single windows among drawn neighbours. The
short starts drew 11 of the 36, in seeds that were not run in full, and
never drew the other 25, so further seeds would add them slowly. The draws were made on the working
build's GDS, not on the release run's own file, which was merged from the
same DEF by the same script.
