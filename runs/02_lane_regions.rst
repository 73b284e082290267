Run 02: the fit band as a placement region
==========================================

On the first routed grid, the worst setup paths at global routing (-1.04 ns) ran
from the lane 1 template macro to its read register and into the solver. The
placer had put about a fifth of each lane's solver and normal-vector cells above
the template row, in the transparency band, and the read register of the template
macro there too, so the read data went round the macro:

.. code-block:: text

   u_lane1.u_tables.u_tmpl.u_macro/A_DOUT[7]      7.417
   rebuffer6061/X (sg13g2_buf_1)  cap 0.372 pF    9.001
   read_register[7]$_DFF_P_/D                     9.555   slack -0.773

We tried inclusive regions that held each lane's solver and multiply-accumulators
in its half of the fit band (27,600 cells a lane) and each read register in a 40 um
strip along its macro's pin edge. Global routing then failed far worse:

.. code-block:: text

   Total   2318936   1295625   55.87%   31 / 35 / 127574
   [WARNING GRT-1285] 4441 nets must cross the edge of the area from (0.0, 0.0)
   to (2330.4, 849.6) um, but at these settings the router counts 1601 tracks

With the fit band packed, everything that talks to the north half (records,
table and BIST buses, scan and the reset tree) had to cross the template row
through the 740 um gap between the two template macros. We dropped the lane
regions and kept only the read-register strips, which move 64 registers per large
macro and no traffic.
