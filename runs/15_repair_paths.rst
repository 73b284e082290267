Run 15: the setup repair at global route
========================================

Release 1.4's global-route stage started its setup repair at -0.991 ns where
release 1.3's started at -0.576 ns, sized its way only to -0.160 ns and then
inserted 1,250 rebuffer cells, which also moved 26 of the solvers' and
transparency units' own inverters and buffers across the template row. The
stage keeps no database from before its repair, so ``GLOBAL_ROUTE_PATHS=1``
now stops it there and writes the 20 worst setup paths at the slow corner
twice: before the design repair and after it, where the setup repair begins
(``make repair_paths``, tables by ``flow/repair_paths.py``).

We ran it on the clock-tree checkpoints of both releases' own release builds
(runs 13 and 14, each built from a clean clone at 8 back-end threads) and on
release 1.5's. Release 1.5's placement is release 1.4's (neither the RTL nor
the placement stages changed), so its clock-tree checkpoint was made from run
14's placement by this release's clock-tree stage.

What the paths show
-------------------

All 20 paths of each release run from a lane's scale stage in the solver
(``u_scale.product``) into the energy registers of the same lane's
transparency unit, across the template macro row. Means over the 20 paths
(ns, slow corner, global-route estimate):

================================  ========  ========  ========
Paths where the repair began      Run 13    Run 14    Run 15
================================  ========  ========  ========
worst slack                       -0.576    -0.991    -1.127
launch clock arrival              3.511     3.908     2.912
capture clock arrival             3.147     3.534     2.481
launch less capture               0.363     0.374     0.431
cell delay                        6.909     6.953     7.081
wire delay                        0.092     0.427     0.377
cells on the path                 30.7      29.9      29.2
================================  ========  ========  ========

The clock adds 0.01 ns and the cells 0.04 ns from run 13 to run 14. The wire
adds 0.33 ns, all of it on the one net of each path that crosses the row. A
vertical net cannot cross the template macros: they block Metal1 to Metal4,
and Metal5 runs along the row, so the router takes it to the channel between
the two lanes' template macros and back. In run 13 the scale products drove
a top-level ``buf_4`` and a fanout buffer 68 um south of the row
(``fanout80471``), and that buffer drove the detour (1,231 um of guides, 639
um of them on Metal5). In run 14 the same loads hang on an inverter pair
inside the solver (``u_lane1.u_solver._08975_``, ``_08977_``); the placer put
the second inverter 264 um south of the row, beyond the normal-vector unit's
band, and it drove the whole crossing itself (0.395 ns of wire on
``_08977_/Y``).

Two more findings came out of the same runs:

* The clock-tree stage's setup repair was undone whole at its end in both
  releases, after reaching +0.5 ns on placement estimates, because the full
  timing after it was worse than before it. Global route
  therefore started from the unrepaired tree each time. On run 14's
  placement it was taken back also with ``-skip_buffer_removal``, with
  ``-skip_cell_moves`` and with the hold repair run first. It was kept only
  with sizing and pin swaps alone, and then held 26,000 um2 of larger cells
  that the routed layout did not need.
* Global route's estimate reads setup about 0.45 ns below the routed
  layout's extraction here (trial 15b: -0.219 ns after the global-route
  repair, +0.245 ns on the routed layout before any routed repair), so the
  rebuffering bought slack that the routed layout did not need.

Fix
---

We tried the wire first. A buffer at the row's edge on the driver's side of
every net whose loads beyond the row lay over 300 um away (413 nets) made the
worst path worse (-1.332 ns): from the edge the buffer still drives the
detour through the channel, 0.363 ns of wire. So the fix is in the repair
that met these paths. The global-route repair now sizes and swaps pins only
(``-sequence sizeup,sizedown,swap``), once before and once after the hold
repair, and the design repair after the hold repair is gone, since it found a
mode missing there and rebuffered 790 cells. The clock-tree stage no longer
repairs setup. Any stage unit's cell that a repair leaves on the wrong side of
a macro row goes back to its side before legalization
(``keep_units_in_bands``), in the clock-tree, global-route and routed stages;
none had to move in the trials below.

On release 1.5's clock-tree checkpoint the repair starts at -1.127 ns, the
sizing ends at +0.079 ns timed in full, and the stage leaves no rebuffer cell
and no unit across a row.

Trials
------

Each on run 14's placement, judged at global route and, where it got there,
on the routed layout (flow figures; 15g also by sign-off's timing and clocks
checks).

=====  =============================================  ============  =========  ============
Trial  Change                                         Global route  Rebuffer   Cells, final
                                                      end (ns)      cells      layout (um2)
=====  =============================================  ============  =========  ============
14     release 1.4                                    +0.208        1,250      1,628,504
15a    row-edge buffers at placement (above)          +0.204        1,677      --
15b    tree stage and global route by sizing alone,   -0.219        0          1,621,723
       new tree
15c    no tree-stage setup repair, global route by    +0.176        0          --
       sizing alone
15d    as 15c, global-route margin -0.3 ns, routed    -0.031        0          1,607,849
       margin 0.40 ns
15e    as 15d, global-route margin -0.5 ns            -0.053        0          1,608,081
15f    as 15c, leaf buffers one size down             +0.079        0          --
15g    as 15f, routed margin 0.40 ns (``89383d0``)    +0.079        0          1,600,646
=====  =============================================  ============  =========  ============

15a's buffers drove the detour from the row's edge (0.363 ns of wire on the
worst path). 15b carried 26,000 um2 more than 15c from the tree stage. 15c
was stopped in its first routed round, with the router on one marker for
20 minutes, and 15f in its third, once its routed margin was set to 0.40 ns.
15g was a first release run: setup +0.401 ns, hold +0.104 ns, clock skew
0.471 ns at sign-off, but 54.60% utilization, because the routed hold repair
padded 664 ends that met its margin. Run 15 repairs hold to the margin
alone.

Tables
------

Run 13, after the design repair (the setup repair's start):

====== ============================================ ======================================= ========== =========== ===== ===== ===== ======= ============ =============
slack  start                                        end                                     launch clk capture clk cell  wire  cells buf/inv start at     end at       
====== ============================================ ======================================= ========== =========== ===== ===== ===== ======= ============ =============
-0.576 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_low[27]$_DFF_P_     3.513      3.138       7.053 0.094 29    4       2066.9 567.0 2209.4 1134.0
-0.545 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_low[30]$_DFF_P_     3.513      3.116       6.987 0.094 29    4       2066.9 567.0 2188.3 1084.9
-0.519 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_low[31]$_DFF_P_     3.513      3.137       6.986 0.095 29    4       2066.9 567.0 2194.6 1100.0
-0.519 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_low[32]$_DFF_P_     3.513      3.137       6.986 0.095 29    4       2066.9 567.0 2194.6 1096.2
-0.500 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_low[25]$_DFF_P_     3.513      3.138       6.983 0.094 28    4       2066.9 567.0 2208.0 1149.1
-0.499 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_low[26]$_DFF_P_     3.513      3.137       6.975 0.094 28    4       2066.9 567.0 2212.3 1126.4
-0.490 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_low[29]$_DFF_P_     3.513      3.116       6.945 0.095 29    4       2066.9 567.0 2195.5 1088.6
-0.412 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_low[11]$_DFF_P_     3.513      3.126       6.866 0.095 28    7       2066.9 567.0 2136.0 1122.7
-0.395 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_high[40]$_DFF_P_    3.513      3.193       6.927 0.097 32    9       2066.9 567.0 1828.3 1156.7
-0.395 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_high[39]$_DFF_P_    3.513      3.193       6.927 0.097 32    9       2066.9 567.0 1829.8 1152.9
-0.384 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_low[28]$_DFF_P_     3.513      3.137       6.858 0.094 28    4       2066.9 567.0 2194.1 1103.8
-0.375 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_high[32]$_DFF_P_    3.513      3.190       6.922 0.093 34    10      2066.9 567.0 1843.2 1190.7
-0.367 u_lane1.u_solver.sum_step[1]$_DFF_PN0_       u_lane1.u_solver.difference[31]$_DFF_P_ 3.465      3.078       6.956 0.050 29    2       1511.5 396.9 2094.7 468.7 
-0.365 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_low[23]$_DFF_P_     3.513      3.137       6.842 0.097 32    9       2066.9 567.0 2195.5 1118.9
-0.341 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_low[17]$_DFF_P_     3.513      3.126       6.801 0.094 33    10      2066.9 567.0 2144.6 1160.5
-0.340 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_high[30]$_DFF_P_    3.513      3.173       6.853 0.093 33    10      2066.9 567.0 1854.2 1213.4
-0.339 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_high[36]$_DFF_P_    3.513      3.166       6.851 0.095 34    11      2066.9 567.0 1842.7 1145.3
-0.323 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_high[26]$_DFF_P_    3.513      3.174       6.843 0.093 34    11      2066.9 567.0 1885.4 1190.7
-0.303 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_high[38]$_DFF_P_    3.513      3.192       6.839 0.096 32    9       2066.9 567.0 1822.1 1168.0
-0.296 u_lane1.u_solver.u_scale.product[33]$_DFF_P_ u_lane1.u_xp.energy_low[19]$_DFF_P_     3.513      3.138       6.777 0.095 32    10      2066.9 567.0 2177.3 1152.9
====== ============================================ ======================================= ========== =========== ===== ===== ===== ======= ============ =============

Run 14:

====== ============================================ ==================================== ========== =========== ===== ===== ===== ======= ============ =============
slack  start                                        end                                  launch clk capture clk cell  wire  cells buf/inv start at     end at       
====== ============================================ ==================================== ========== =========== ===== ===== ===== ======= ============ =============
-0.991 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_high[39]$_DFF_P_ 3.908      3.502       7.145 0.425 33    5       1640.2 468.7 1895.0 1126.4
-0.991 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_high[40]$_DFF_P_ 3.908      3.502       7.145 0.425 33    5       1640.2 468.7 1895.0 1122.7
-0.974 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_high[38]$_DFF_P_ 3.908      3.502       7.147 0.425 33    5       1640.2 468.7 1894.1 1130.2
-0.873 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[27]$_DFF_P_  3.908      3.547       7.062 0.428 30    4       1640.2 468.7 1778.9 1175.6
-0.827 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[31]$_DFF_P_  3.908      3.527       6.995 0.428 28    5       1640.2 468.7 1792.8 1198.3
-0.827 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[32]$_DFF_P_  3.908      3.527       6.995 0.428 28    5       1640.2 468.7 1795.7 1202.0
-0.802 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[30]$_DFF_P_  3.908      3.527       6.975 0.428 28    5       1640.2 468.7 1789.4 1209.6
-0.790 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[23]$_DFF_P_  3.908      3.559       7.007 0.427 30    4       1640.2 468.7 1765.4 1205.8
-0.753 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_high[28]$_DFF_P_ 3.908      3.523       6.943 0.431 31    6       1640.2 468.7 1851.8 1103.8
-0.748 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[22]$_DFF_P_  3.908      3.559       6.964 0.427 30    4       1640.2 468.7 1767.8 1213.4
-0.740 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[25]$_DFF_P_  3.908      3.528       6.916 0.428 30    4       1640.2 468.7 1796.2 1175.6
-0.713 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[21]$_DFF_P_  3.908      3.559       6.928 0.427 29    4       1640.2 468.7 1756.3 1217.2
-0.698 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[26]$_DFF_P_  3.908      3.528       6.885 0.428 29    4       1640.2 468.7 1786.1 1179.4
-0.680 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_high[32]$_DFF_P_ 3.908      3.524       6.871 0.433 31    6       1640.2 468.7 1891.7 1092.4
-0.673 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[20]$_DFF_P_  3.908      3.558       6.879 0.427 29    4       1640.2 468.7 1749.1 1213.4
-0.663 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[15]$_DFF_P_  3.908      3.558       6.873 0.426 29    4       1640.2 468.7 1701.6 1209.6
-0.656 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[19]$_DFF_P_  3.908      3.559       6.878 0.428 29    4       1640.2 468.7 1732.3 1213.4
-0.639 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[17]$_DFF_P_  3.908      3.559       6.857 0.426 29    4       1640.2 468.7 1719.4 1217.2
-0.636 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_low[29]$_DFF_P_  3.908      3.527       6.811 0.428 27    5       1640.2 468.7 1794.2 1213.4
-0.617 u_lane1.u_solver.u_scale.product[10]$_DFF_P_ u_lane1.u_xp.energy_high[37]$_DFF_P_ 3.908      3.502       6.779 0.424 31    5       1640.2 468.7 1894.1 1134.0
====== ============================================ ==================================== ========== =========== ===== ===== ===== ======= ============ =============

Run 15:

====== ============================================ =================================== ========== =========== ===== ===== ===== ======= =========== ============
slack  start                                        end                                 launch clk capture clk cell  wire  cells buf/inv start at    end at      
====== ============================================ =================================== ========== =========== ===== ===== ===== ======= =========== ============
-1.127 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[17]$_DFF_P_ 2.912      2.471       7.215 0.378 30    5       723.8 608.6 564.5 1198.3
-1.120 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[11]$_DFF_P_ 2.912      2.488       7.218 0.374 29    4       723.8 608.6 689.8 1168.0
-1.106 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[15]$_DFF_P_ 2.912      2.490       7.204 0.378 30    5       723.8 608.6 579.8 1202.0
-1.084 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[25]$_DFF_P_ 2.912      2.489       7.194 0.376 30    5       723.8 608.6 552.5 1111.3
-1.076 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[27]$_DFF_P_ 2.912      2.489       7.191 0.376 30    4       723.8 608.6 552.5 1126.4
-1.074 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[31]$_DFF_P_ 2.912      2.472       7.159 0.379 30    4       723.8 608.6 539.0 1213.4
-1.074 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[32]$_DFF_P_ 2.912      2.472       7.159 0.379 30    4       723.8 608.6 541.0 1209.6
-1.046 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[23]$_DFF_P_ 2.912      2.487       7.165 0.377 29    3       723.8 608.6 535.7 1141.6
-1.018 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[30]$_DFF_P_ 2.912      2.472       7.112 0.379 30    4       723.8 608.6 542.9 1205.8
-0.996 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[21]$_DFF_P_ 2.912      2.467       7.077 0.377 29    4       723.8 608.6 528.5 1168.0
-0.963 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[16]$_DFF_P_ 2.912      2.471       7.052 0.378 29    5       723.8 608.6 565.0 1194.5
-0.931 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[14]$_DFF_P_ 2.912      2.471       7.023 0.378 29    5       723.8 608.6 581.8 1194.5
-0.920 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[26]$_DFF_P_ 2.912      2.489       7.041 0.376 29    4       723.8 608.6 551.0 1134.0
-0.899 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[19]$_DFF_P_ 2.912      2.488       7.007 0.377 29    4       723.8 608.6 545.3 1179.4
-0.893 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[22]$_DFF_P_ 2.912      2.488       7.006 0.377 28    3       723.8 608.6 537.1 1152.9
-0.892 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[13]$_DFF_P_ 2.912      2.490       6.995 0.379 30    5       723.8 608.6 598.6 1202.0
-0.890 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[10]$_DFF_P_ 2.912      2.488       6.992 0.374 28    4       723.8 608.6 698.4 1164.2
-0.856 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[9]$_DFF_P_  2.912      2.488       6.954 0.374 28    4       723.8 608.6 709.4 1160.5
-0.855 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[29]$_DFF_P_ 2.912      2.472       6.953 0.379 29    4       723.8 608.6 545.3 1198.3
-0.836 u_lane0.u_solver.u_scale.product[13]$_DFF_P_ u_lane0.u_xp.energy_low[20]$_DFF_P_ 2.912      2.468       6.912 0.377 28    4       723.8 608.6 530.9 1164.2
====== ============================================ =================================== ========== =========== ===== ===== ===== ======= =========== ============

Before the design repair the worst paths were run 13's host write data into
lane 1's template macro (-1.988 ns, 2.124 ns of wire before its slew
repair), run 14's ``u_lane1.u_solver.issue_tag[38]`` into the transparency
unit (-1.410 ns) and run 15's ``u_lane0.u_solver.u_scale.product[2]`` into
lane 0's (-1.824 ns).
