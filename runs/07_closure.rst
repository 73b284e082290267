Runs 07 to 09: a clean layout from the flow alone
=================================================

Run 06 signed off only with a hand-made ECO list: 26 dropped supply stacks, three
resized drivers, five rerouted nets, the port buffers and two antenna nets. Runs 07
to 09 moved each of these fixes to the stage where its cause lies, on the frozen
netlist and the outline of the RTL freeze, which the floorplan stage now builds
from fixed figures. All three ran at eight threads from the same synthesis.

Run 07 added the port buffers before global placement, 20% slew and capacitance
margins to every ``repair_design``, antenna repair to zero in the routing stage,
1 um Metal1 guards round the macros while routing, and put the single-cut stacks
from the rails to Metal5 on the Metal2 tracks. The router had left 26 markers in
run 06 at patches that stood off the tracks. Run 07 still left 23:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:u_lane0.u_ped._3848_ net:VSS
       bbox = (57.7400, 1561.5000) - (57.9400, 1561.6250) on Layer Metal2

Each marker lies between the end of a stack's minimum-area patch (0.2 x 0.72 um
on Metal2, centred on the rail) and a via pad on the same track 0.125 um away. In
every case that we read, the pad belonged to the access via of a cell pin that
ends within 0.5 um of a VSS rail and reaches the track without covering it (an
``A2`` pin of ``sg13g2_a21o_1`` from x 57.85 to 58.20 um against the track at
57.84 um). Pin access is fixed before routing, so the router cannot move the pad.
The global route of run 07 also read -0.448 ns, because the port buffer on
``scan_en`` lengthened a tree that the place mode timed with a 2.9 ns outside
budget. Sign-off times ``scan_en`` in the shift mode only, so the place mode now
gives it no outside budget.

Run 08 moved each stack off any track that a cell pin fully covers within 0.8 um
of the rail (3,942 stacks), and left 32 markers of the same kind: the pins in
question only reach the track. Run 09 counts a pin that comes within 0.2 um of
the track, moves 33,126 stacks by one to three tracks and drops 521 that have no
free track within 1.44 um. Detailed routing then ended with no marker.

=====================================  ===========  ===========  ===========
Figure                                 Run 07       Run 08       Run 09
=====================================  ===========  ===========  ===========
Setup at global route, slow (ns)       -0.448       -0.262       -0.262 [#]
Global route congestion (tracks)       3,930        2,727        2,727 [#]
Stacks moved before routing            --           3,942        33,126
Stacks dropped                         --           12           521
Router markers after the last pass     23           32           0
Antenna nets after routing             not reached  not reached  0
Setup, sign-off, slow (ns)             not reached  not reached  +0.358
=====================================  ===========  ===========  ===========

.. [#] Run 09 routed the global-routed layout of run 08.

Runs 07 and 08 were stopped during their antenna rounds, since the markers of
the first pass showed that they would not end clean. Run 09's fill and ECO
stages found no marker on the filled layout (``router markers before: 0``,
``no fixes``). The router's own closing count of 3 is three loops of wire,
which it does not count as violations. Sign-off on run 09 passed drc, lvs,
routing, antenna, slack, crossings and the grid and placement checks, and
failed electrical on one port:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 356 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]
   PASS  drc          3 of 3 items passed, 935 s
   PASS  routing      6 of 6 items passed, 1136 s
   PASS  lvs          12 of 12 items passed, 1175 s

Sign-off read setup +0.358 ns and hold +0.063 ns on this layout. The stage
reports' own routed figures of these runs read no extracted wires (see run 10),
so they are left out here.

The scan inputs are open until stitching, which runs after ``buffer_ports``. The
other seven had gained a repair buffer on their long nets, ``scan_in[4]`` had
not. Stitching now puts a buffer under each scan input pin, which gives the
layout of run 10.

The drop and current of the dropped stacks were not checked in run 09 itself.
Run 10 measures them on the release layout.
