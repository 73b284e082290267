Runs
====

Each row is a run of the back end on the RTL of its day, at 7.299 ns. Setup is the
worst slack at the slow corner (1.08 V, 125 C, max RC), hold the worst over the slow
and fast corners and test mode. Figures marked *so* come from the sign-off command
on the final layout; the others from our own estimates or extraction at the stage
named. Overflow counts tracks over the global router's adjusted capacity. Area is
the cells and macros without fill at global route, except for runs 13 and 14,
where it is sign-off's figure for the final layout, and runs 15, 15b to 15g, 16 to 16c, 17, 17a, 18 and 18a,
where it is the cells of the final layout and the macros. Runs 13a to 13c are trials of release
1.3's floorplan and routed repair on release 1.2's netlist, in steps (run 13's
record), 14a to 14c trials of release 1.4's RTL (run 14's record), and 15b to
15g trials of release 1.5's flow on release 1.4's placement (run 15's record of
the global-route repair), and 16a to 16c trials of release 1.6's routed rounds and
ECO stage on run 16's placement (run 16's record), and 17a the first layout of
release 1.7's RTL, whose clock tree failed sign-off's port skew (run 17's record),
18a the first layout of release 1.8's RTL, whose ECO stage left one net over sign-off's
slew limit, and 18c a trial of the ECO stage on run 18's routed layout (run 18's record).
Releases 1.0 to 1.8 are runs 10 to 18.

===  =====================  ============  ========  =========  ========  ==========  ==========  =======================
Run  Stage reached          WNS (ns)      TNS (ns)  Hold (ns)  Overflow  DRC         Area (um2)  Record
===  =====================  ============  ========  =========  ========  ==========  ==========  =======================
00c  detailed placement     +0.10 (dpl)   0         --         --        --          1,889,939   `00_placement.rst`_
01   global route (failed)  +0.69 (tree)  0         +0.10      73,687    --          2,118,276   `01_grid_walls.rst`_
02   global route (failed)  -1.02 (tree)  -127      +0.007     127,574   --          --          `02_lane_regions.rst`_
03   GDS                    +0.103 so     0 so      +0.032 so  2,567     38,682 [#]  2,170,262   `03_first_route.rst`_
04   GDS, whole sign-off    +0.380 so     0 so      +0.084 so  2,589     22, 0 [#]   2,168,680   `04_narrow_straps.rst`_
05   global route           +0.129 (grt)  0         +0.078     2,444     --          2,197,068   `05_read_strips.rst`_
06   GDS, sign-off, ECO     +0.582 so     0 so      +0.085 so  1,510     0 so        2,179,971   `06_release.rst`_
07   detailed route         -0.448 (grt)  -91       +0.070     3,930     23          2,180,171   `07_closure.rst`_
08   detailed route         -0.262 (grt)  -1.16     +0.074     2,727     32          2,175,519   `07_closure.rst`_
09   GDS, sign-off in part  +0.358 so     0 so      +0.063 so  2,727     0 so        2,175,519   `07_closure.rst`_
10   release, sign-off      +0.530 so     0 so      +0.083 so  2,704     0 so        2,186,309   `10_release.rst`_
11   release 1.1, sign-off  +0.530 so     0 so      +0.083 so  2,704     0 so        2,186,309   `11_release.rst`_
12a  ECO stage (stopped)    +0.339 (drt)  0         +0.101     4,347     9           --          `12_release.rst`_
12b  GDS, sign-off in part  +0.089 so     0 so      +0.045 so  7,171     0 so        2,204,759   `12_release.rst`_
12c  GDS, sign-off failed   +0.565 (eco)  0         +0.098     7,171     0           2,220,663   `12_release.rst`_
12   release 1.2, sign-off  +0.205 so     0 so      +0.044 so  7,171     0 so        2,220,663   `12_release.rst`_
13a  GDS, sign-off in part  -0.054 so     --        +0.070 so  6,897     0           2,239,030   `13_release.rst`_
13b  GDS, sign-off in part  +0.505 so     0 so      +0.089 so  5,757     0           2,255,095   `13_release.rst`_
13c  GDS, sign-off in part  +0.421 so     0 so      +0.080 so  8,763     0           2,231,487   `13_release.rst`_
13   release 1.3, sign-off  +0.333 so     0 so      +0.098 so  11,940    0 so        2,218,689   `13_release.rst`_
14a  GDS, sign-off in part  +0.459 so     0 so      +0.070 so  6,897     0           2,246,039   `14_release.rst`_
14b  GDS, sign-off in part  +0.458 so     0 so      +0.083 so  5,008     0           2,263,453   `14_release.rst`_
14c  detailed route         +0.455 (drt)  0         +0.081     5,008     0           --          `14_release.rst`_
14   release 1.4, sign-off  +0.458 so     0 so      +0.083 so  5,008     0 so        2,268,966   `14_release.rst`_
15b  GDS, sign-off in part  +0.443 so     0 so      +0.085 so  3,999     0           2,262,185   `15_repair_paths.rst`_
15d  GDS                    +0.363 (eco)  0         +0.091     3,199     0           2,248,311   `15_repair_paths.rst`_
15e  GDS                    +0.438 (eco)  0         +0.084     3,199     0           2,248,543   `15_repair_paths.rst`_
15g  GDS, sign-off in part  +0.401 so     0 so      +0.104 so  5,307     0           2,241,108   `15_repair_paths.rst`_
15   release 1.5, sign-off  +0.401 so     0 so      +0.070 so  5,307     0 so        2,223,071   `15_release.rst`_
16a  GDS                    +0.402 (eco)  0         +0.051     5,307     0           --          `16_release.rst`_
16b  GDS                    +0.401 (eco)  0         +0.110     5,307     0           2,242,572   `16_release.rst`_
16c  GDS                    +0.426 (eco)  0         +0.110     5,307     0           2,238,486   `16_release.rst`_
16   release 1.6, sign-off  +0.419 so     0 so      +0.108 so  5,307     0 so        2,236,290   `16_release.rst`_
17a  GDS, sign-off failed   +0.395 so     0 so      +0.104 so  6,430     0 so        2,235,985   `17_release.rst`_
17   release 1.7, sign-off  +0.417 so     0 so      +0.094 so  6,351     0 so        2,236,316   `17_release.rst`_
18a  GDS, sign-off failed   +0.350 so     0 so      +0.107 so  6,327     0 so        2,236,290   `18_release.rst`_
18c  ECO stage (trial)      +0.388 (eco)  0         +0.092     6,327     0           --          `18_release.rst`_
18   release 1.8, sign-off  +0.388 so     0 so      +0.107 so  6,327     0 so        2,236,448   `18_release.rst`_
===  =====================  ============  ========  =========  ========  ==========  ==========  =======================

.. [#] Router markers; 38,678 of run 03 were minimum-cut faults of the grid's own
   vias, which sign-off's checker does not read. Run 04 left 22 Metal2 spacing markers
   at the grid's cut pads, cleared by its ECO list (``drop_cut``).

.. _00_placement.rst: 00_placement.rst
.. _01_grid_walls.rst: 01_grid_walls.rst
.. _02_lane_regions.rst: 02_lane_regions.rst
.. _03_first_route.rst: 03_first_route.rst
.. _04_narrow_straps.rst: 04_narrow_straps.rst
.. _05_read_strips.rst: 05_read_strips.rst
.. _06_release.rst: 06_release.rst
.. _07_closure.rst: 07_closure.rst
.. _10_release.rst: 10_release.rst
.. _11_release.rst: 11_release.rst
.. _12_release.rst: 12_release.rst
.. _13_release.rst: 13_release.rst
.. _14_release.rst: 14_release.rst
.. _15_repair_paths.rst: 15_repair_paths.rst
.. _15_release.rst: 15_release.rst
.. _16_release.rst: 16_release.rst
.. _17_release.rst: 17_release.rst
.. _18_release.rst: 18_release.rst
