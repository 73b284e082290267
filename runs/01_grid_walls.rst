Run 01: first global route on the committed grid
=================================================

The clock tree and timing repair closed on placement estimates (setup +0.69 ns at
the slow corner, hold +0.10 ns at the fast one and in test mode), so we went on to
global routing with the grid as committed: Metal1 rails, 2.2 um Metal5 straps every
75.6 um and TopMetal1 straps, with vias between every pair of these layers.

Global routing did not close. The congestion map showed full-width horizontal bands
at a pitch of about 38 um, one on every Metal5 strap, and the router's own summary
named the cause:

.. code-block:: text

   Metal2    253262   165088   65.18%   0 / 12 / 30943
   Metal4    721898   211574   29.31%   0 / 11 / 37508
   Total    2524687   930411   36.85%  26 / 23 / 73687
   [WARNING GRT-1285] 965 nets must cross the edge of the area from (0.0, 0.0) to
   (2296.8, 1339.2) um, but at these settings the router counts 310 tracks across it

Metal1 rails and Metal5 straps run the same way, so the Metal1-to-Metal5 connection
put one via array along the whole length of each strap. Its pads on Metal2 to
Metal4 formed a wall across the die at every strap, and vertical wires could not
pass.

Fix for the next run: the Metal5 straps sit on a rail of their own net and reach
it through single cuts every 5 um (``-split_cuts``), which leave Metal2 to Metal4
open. The same run resized the grid for the drop target (see run 03).

========================  ===========
Figure                    Run 01
========================  ===========
Overflow (tracks)         73,687
Setup at the slow corner  +0.69 ns (placement estimates, after the tree)
Hold, fast and test mode  +0.10 ns (same)
========================  ===========
