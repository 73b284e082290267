Run 03: first routed layout
===========================

With the walls gone (run 01), global routing kept within the real tracks: 2,567
tracks over the adjusted capacity on 1,978 gcell edges, every one of them with
free tracks. The grid had 12 TopMetal1 strap pairs of 12 um per tap pitch, 5 um
Metal5 straps every 37.8 um per net and a denser Metal5 band over the lowest
106 um. Detailed routing took 6 min 39 s on 8 threads and the whole back end
9 min 33 s to GDS.

A sign-off run of slack, clocks, electrical, routing and antenna on this layout
(``--only``) gave:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       21 of 21 items passed
   FAIL  routing      rules/Metal_Spacing/Metal2: 4
   FAIL  antenna      288 nets break an antenna rule: bist_start on Metal5 at
                      u_bist._185_/A (ratio 555.13, at most 200.00) ...
   FAIL  electrical   u_lane1.u_tables.u_tmpl.u_macro/A_DIN[2] 1.303 ns (at most
                      0.5952); remap22998/X 333.5 fF (at most 300)
   figures: setup_slack_ns=0.10252 hold_slack_ns=0.031664

Our own extraction after routing read setup +1.16 ns and hold -0.15 ns at the fast
corner (-0.38 ns at the slow one, at the macros' data inputs), where sign-off read
+0.10 and +0.03 ns. Sign-off's worst setup path is the recovery of the solver's
reset flops through 5.5 ns of reset buffering.

The router's own check found 38,678 minimum-cut markers on Via4: the single cuts
from the rails to the 5 um Metal5 straps, which the LEF's ``MINIMUMCUT 2 WIDTH 1.4``
forbids. Sign-off's checker does not read that rule, but the layout breaks it.

The electrical misses are the template macro of lane 1 again (run 02): its data
inputs and one solver net were routed round the macro.

Fixes for run 04:

* Metal5 straps of 1.38 um, under the 1.4 um of the minimum-cut rule, over every
  rail of their own net. The drop estimate on the placed design fell from 2.33% to
  1.91% at our vectorless power, since every rail now has a lateral path.
* Antenna repair with diodes and another routing pass after detailed routing, and
  ``repair_routed_timing`` with 0.1 ns of hold margin on extracted wires.
* For run 05: read-register strips along each macro's pin edge (run 02) and a
  clock-path transition limit in the constraints.

================================  ===============  ===============
Figure                            Our extraction   Sign-off
================================  ===============  ===============
Setup, slow corner                +1.158 ns        +0.103 ns
Hold, worst corner                -0.378 ns        +0.032 ns
Router markers                    38,682           4
Antenna nets                      291              288
Design area                       2,170,262 um2
================================  ===============  ===============
