Run 00: first placements on the designed floorplan
==================================================

The first full-size RTL (81,000 cells, 11,100 flip-flops) went through synthesis,
floorplan, scan swap, global placement, stitching and detailed placement in
about a minute. Timing was read at the slow corner with scan flip-flops, clock
gates, 5% derates, 0.22 ns uncertainty and ideal clocks.

Three placements decided the RTL changes of this stage:

.. code-block:: text

   00a  commit 5281d1c   worst +0.02 ns   u_lane1.u_ped diff_gain -> part_high
   00b  commit e298792   worst -0.48 ns   u_lane1.u_nv fields[2].sum_pair -> total[35]
   00c  commit ebdde0d   worst +0.10 ns   u_lane1.u_xp energy_high (from the solver)

Between 00a and 00b the solver's issue slot was registered and the pedestal
request no longer waited on the port handshake. Those paths were met, and the
normal vector's accumulation became the only failing stage: a three-operand
36-bit add inside the accumulation loop. Synthesis alone read -0.72 to -0.93 ns
there, moving by about 0.3 ns between runs of the same RTL, so no tool setting
would hold it.

We kept the accumulators in carry-save form and added them out once, in a fourth
cycle after the tenth sample (run 00c). The normal-vector stage went from -0.48 to
+0.59 ns. It costs one cycle of latency: the budget grows from 70 to 71 of the 72
cycles, and the workload run measures 67.

======================  =========  =========  =========
Figure                  00a        00b        00c
======================  =========  =========  =========
Worst setup (ns)        +0.02      -0.48      +0.10
Cells                   79,088     79,385     81,513
Flip-flops              11,092     11,092     11,754
Utilization             53.0%      53.0%      53.0%
======================  =========  =========  =========

Hold, routing and the clock tree were not looked at in these runs.
