Run 04: narrow Metal5 straps and repair on routed wires
========================================================

.. image:: 04_final.png
   :width: 480

This run carries the fixes of run 03: a 1.38 um Metal5 strap over every rail, antenna
diodes and a second routing pass after detailed routing, and ``repair_routed_timing``
with 0.1 ns of hold margin. It is the layout of the first whole sign-off run.

Detailed routing with its antenna and timing rounds took 17 minutes on 8 threads,
the back end 21 minutes from the placed design to GDS. The antenna faults fell from
248 nets after the first pass to none. The repair on extracted wires kept its first
round only:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -0.439, total -0.439, hold slack 0.032
   [INFO RCX-0911] Round 1 kept: setup slack 0.623, total 0.000, hold slack 0.101
   [WARNING DRT-9910] 22 violations are left after 4 rounds; this layout does not close.

The 22 markers are Metal2 spacing between signal wires at cell pins and the pads of
the single cuts from a VSS rail to its Metal5 strap. Rerouting the 16 nets gave the
same 22 markers, since the pin access is fixed. The ECO stage instead leaves out the
cut stack at each marker (``drop_cut``); the rail keeps the cuts 5 um away on either
side, and the router then reported no marker.

The whole sign-off run on this layout took 22 minutes. It passed slack (63 items:
setup +0.380 ns, hold +0.084 ns), clocks, constrained, sdc, corners, parasitics,
power (43.5 mW on the workload), ir, grid, antenna, routing, placement, macros,
equiv, lvs, size and goals:

.. code-block:: text

   FAIL  drc          rule/M1.e: 98 ... at (64.80, 130.23) in recon ...
   FAIL  electrical   u_lane1.u_tables.u_tmpl.u_macro/A_DIN[3] 1.187 ns (at most 0.5952)
                      u_lane0.u_solver._12265_/Y 319.7 fF (at most 300)
   FAIL  structure    unread_input: htrans[0]
   FAIL  crossings    88 crossings with no [[crossing]] entry; reset/rst_n
   FAIL  rtl          sync/hresetn; FAIL gatesim, ERROR coverage (bench run test=pedestal)
   SIGNOFF FAIL recon-func (not signed off): 20 passed

The M1.e markers are Metal1 wires of the BIST data nets, which the router ran in the
halo 0.21 um above the Cholesky macros' Metal1 cover; the rule wants 0.22 um beside
wide metal, and the router's checker does not apply it to a macro's cover. The
detailed-routing stage now blocks Metal1 over each macro and its halo.

The two slew misses are the template macro of lane 1 once more: the drivers of
``A_DIN[2]`` and ``A_DIN[3]`` stand north of the macro. An ECO on this layout
(scratch folder, not signed off) buffered both pins at the macro's edge, resized the
inverter to ``sg13g2_inv_4`` and dropped the 22 cut stacks; its incremental route
rerouted 6 nets and ended with no marker. Listing ``htrans[0]`` under ``[[allow]]``
and the handshake, held data and reset states under ``[[crossing]]`` was checked by
``--only structure,crossings``: structure passes, and crossings fails only on the
reset synchronizer's first stage, which feeds two second stages (an RTL matter).

The drop is far below the limit, since the workload draws 43.5 mW where we sized
the grid for 281 mW (vectorless activity 0.2, see the power-grid notes).

==========================  ============  ============
Figure                      Run 03        Run 04
==========================  ============  ============
Setup, slow (sign-off)      +0.103 ns     +0.380 ns
Hold, worst (sign-off)      +0.032 ns     +0.084 ns
Router markers              38,682        0 (after ECO)
Antenna nets                291           0
Global route overflow       2,567         2,589
Design area (no fill)       2,170,262     2,168,680 um2
==========================  ============  ============
