Run 05: read registers held beside their macros
===============================================

Runs 03 and 04 lost their worst paths at global routing, and two sign-off slew
limits, to the lane 1 template macro: its read registers and some of the drivers of
its data inputs stood north of the macro, whose pins face south. This run holds
each macro's read register in a 40 um strip along the macro's pin edge (an
inclusive region per macro: 64 registers for each large macro, 32 and 16 for the
others), and adds the clock-path transition limit of 0.25 ns to the constraints.

At global routing the template paths are gone:

.. code-block:: text

   run 04  slow  setup  -1.700 ns  tns  -17.875 ns  hold 0.317 ns
           fast  setup   2.479 ns               hold 0.096 ns
   run 05  slow  setup   0.129 ns  tns    0.000 ns  hold 0.259 ns
           fast  setup   2.437 ns               hold 0.078 ns
   [INFO GRT-9010] 1934 gcell edges exceed the adjusted capacity by 2444 tracks;
   all have free tracks.

The run was stopped before detailed routing, to report on the whole sign-off run of
run 04. The next run takes it to GDS with Metal1 blocked over the macros' halos
(rule M1.e of run 04) and signs it off with ``--record``.
