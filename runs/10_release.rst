Run 10: release 1.0 from a clean checkout
=========================================

Run 10 is the release run. A fresh clone of commit ``b51ea54`` was placed
beside a copy of the locked limits, so that the lock check applies, and built
with ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in 36
minutes. The recorded figures were committed (``c945e19``), pulled into the
same clone, which rebuilt nothing, and the layout was judged again with
``signoff run signoff/recon.toml --release``. The layout comes from
the flow as committed in ``b51ea54``. Its ECO stage found no router marker and
took no fix from a list; its only fixes are drivers that its own routed
extraction showed over a limit or over the clock-slew aim.

First passes
------------

Five earlier clean-clone builds on the way to this one failed sign-off or were
stopped, each on causes that were mended in the flow before the next build.

=====================  ===========================================================  ==========
Layout of commit       Sign-off finding                                             Mended in
=====================  ===========================================================  ==========
``7606d18``            ``equiv`` and ``gatesim``: the template macro of lane 1      ``114ae40``
                       was clocked from a tap behind another clock gate, chosen
                       when the macro's gate moved to an early tree net
``114ae40``            ``electrical``: ``scan_in[2]`` met its chain with no         ``70a7af7``
                       buffer; timing repair had taken out the buffer that
                       stitching put under the pin
``70a7af7``            ``electrical``: 391 fF on a scan output buffer kept          ``57bbf58``
                       dont-touch at the chain's last flop; ``clocks``: 179 ps
                       at three register clock pins at the typical corner
``57bbf58``            stopped: our clock-slew check, made to read the routed       ``ffed099``
                       wires, showed 0.785 ns on a tree net of ``u_lane1.u_nv``
``ffed099``            ``clocks``: 0.81 ns of skew among the port registers at      ``b51ea54``
                       the slow corner (0.5 ns at most), after long tree nets
                       were buffered once the tree stood; ``electrical``: a
                       repair buffer at 304.7 fF (300 fF at most), 272 fF at
                       the flow's own extraction
=====================  ===========================================================  ==========

The clock-slew check had read no wires until then, because extracted
parasitics reach the timer only through a SPEF file. Its 0.120 ns of run 06 was
therefore a figure without wires. The tree of ``u_lane1.u_nv`` spans the
template macro row between the unit's two parts, and its upper nets routed
round the macro with 0.5 pF of wire. The tree is now built without
``sg13g2_buf_1`` and with a cell at least every 300 um, and tree buffers over
0.2 ns at the slow corner take the next size, after the tree stage on the
estimated wires and in the ECO stage on the routed ones. Buffering the long
nets after the tree was built, as ``ffed099`` did, unbalanced the tree. On the
layout of ``b51ea54`` sign-off's clocks, electrical and slack checks were run
on two variants before the release build: a cell every 300 um in the tree gave
0.28 ns of port skew and setup +0.530 ns, long-net buffers at 700 um gave
0.58 ns and +0.227 ns.

Sign-off reads the slow corner at 1.12 times the extracted capacitance, which
the flow's repair did not see. The ECO stage now scales its own extraction by
1.12 and gives each driver over its limit there the next size.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  electrical   28 of 28 items passed, 273 s
   PASS  slack        63 of 63 items passed, 285 s
   PASS  gatesim      24 of 24 items passed, 363 s
   PASS  clocks       21 of 21 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 501 s
   PASS  power        4 of 4 items passed, 518 s
           124.3 mW on the run test=peak, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 677 s
           0.5265 % (at most 1.6), 6.32 mV at clkbuf_12_8__f_clk (1796.6, 1613.76)
   PASS  routing      6 of 6 items passed, 778 s
   PASS  lvs          12 of 12 items passed, 903 s
   PASS  drc          3 of 3 items passed, 910 s
   PASS  goals        3 of 3 items passed, 0 s
           12 (at most 12); 67 (at most 72); 4.193e+06 (at most 4.1931e+06)
   SIGNOFF PASS recon-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  power        4 of 4 items passed, 252 s
           124.3 mW on the run test=bist, mode bist, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 513 s
           0.53208 % (at most 1.6), 6.38 mV at clkbuf_leaf_69_clk (363.12, 1530.51)
   SIGNOFF PARTIAL recon-bist (not signed off): 2 passed

.. code-block:: text

   signoff 1.6d: recon-func (block, ihp-sg13g2); logs in build/signoff/release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1042 s
   PASS  lvs          12 of 12 items passed, 1036 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS recon-func: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks and the views on the same layout:

.. code-block:: text

   check_grid ok   build/signoff/recon VSS drop: 7.9 mV at 1.25x against 24.0 mV
   check_grid ok   build/signoff/recon VDD wires: 82% of 70% of the limit: Metal5 2.539 mA on 2.20 um
   check_grid ok   build/signoff/recon_bist VSS drop: 8.0 mV at 1.25x against 24.0 mV
   check_grid ok   build/signoff/recon_bist VDD wires: 84% of 70% of the limit: Metal5 2.596 mA on 2.20 um
   check_grid ok   build/signoff/recon_bist VDD vias: 20% of 70% of the limit: Via4 1.366 mA on 24 cuts
   check_clock_slew ok   func_slow   worst 0.196 ns at clkbuf_leaf_0_u_lane0_u_solver__00210_/A,
                         0 of 17299 pins over 0.250 ns, 0 not found, 0 not read
   SCAN PASS 16005 bits through 8 chains
   XPROP PASS
   check_floorplan ok   outline              die 2330.40 x 1799.28 um, core from 10.08 11.34 to 2320.32 1787.94
   check_floorplan: all checks passed
   check_top_metal2 ok   build/recon/6_final.gds: 0 shapes on TopMetal2, 0 items not read
   check_views_sdc: recon_func: all passed (bist and shift the same)
   views clock slow clk   registers 11678 pins  insertion 2.317 to 3.621 ns

=========================  ============  ============
Figure                     Run 06        Run 10
=========================  ============  ============
Setup, slow (ns)           +0.582        +0.530
Hold, worst corner (ns)    +0.085        +0.083
Clock slew, typical (ps)   114           113
Clock skew (ns)            0.43          0.46
Router markers, flow       31            0
ECO fixes from a list      37            0
Power, functional (mW)     40.7 [#]_     124.3
Power, BIST (mW)           42.4 [#]_     124.3
IR drop, worst (sign-off)  0.212%        0.532%
Drop at 1.25 x (own, mV)   3.2           8.0
Current density, 1.25 x    27% of bar    84% of bar
Utilization                53.1%         53.3%
Placed cells               94,742        95,249
Mutants caught, all        26 of 30      27 of 30
=========================  ============  ============

.. [#] Run 06 averaged the workload run, mostly table loading, over the
   whole run; run 10 takes the functional peak run over its window.
.. [#] Run 06 averaged the whole BIST run; run 10 takes the BIST window.

Not checked: the three SPEF corners are one extraction, since the kit's rules
have a single model, and the gate-level runs carry no cell delays, so glitch
power is left out of both power figures.

Pictures
--------

``10_units.png`` shows the placement with the eight largest units coloured and
the twelve macros outlined, ``10_congestion.png`` the gcells that the global
router reported congested after its repair pass (1,430 gcells: 1,264 over by
one track, 124 by two or three, 24 by four to six and 18 by seven or more).

The two solvers fill the fit band between the Cholesky row and the template
row, lane 0's from the west edge to the centre and lane 1's from the centre to
the east, and lane 1's reaches north through the centre gap of the template
row. Each normal-vector unit lies at its lane's outer edge in two parts, one in
the fit band south of the template macro and one between the template and
transparency macros. The transparency units sit at the centre between the
template row and the pedestal row, the pedestal trackers in the north-west and
north-east corners, and the records, registers, BIST and AHB logic in the
north band under the pins.

The congestion follows this data flow. Most congested gcells lie in the fit
band at the inner ends of the template macros (x near 800 and 1,540 um), where
the solver and normal-vector nets turn north into the centre gap towards the
transparency units and the north band. The worst, seven and more tracks over,
are upright gcells in the 10 um margins at the outer ends of both template
macros, where the nets between the two parts of each normal-vector unit pass
round the macro; the same detour gave the tree net of 0.5 pF that run 10's
first passes found. A few more lie along the pin edge. The centre gap itself,
the Cholesky row and the pedestal row are nearly free. Keeping each
normal-vector unit on one side of its template macro would relieve the
margins; we did not try it, since the outline and macro rows are frozen.
