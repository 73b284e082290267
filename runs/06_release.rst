Run 06: release run from a clean checkout, with the ECO
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` was run twice in a fresh clone, each
time rebuilding only what had changed. The first pass (commit ``cea144f``)
built the whole layout with the read-register strips of run 05 and Metal1
blocked over the macro halos. Sign-off failed on five checks:

.. code-block:: text

   FAIL  antenna    2 nets break an antenna rule: _0930_ on Metal4 (ratio 202.13),
                    net3642 on Metal4 at rebuffer17687/A (ratio 585.24)
   FAIL  crossings  u_ahb.hrdata_q[26] (hclk) to scan_out[5] (clk)
   OPEN  electrical rebuffer5800/Y 323.4 fF (at most 300), two template read
                    registers at 320 and 306 fF; 64 ports meet logic with no buffer
   FAIL  routing    Metal2 spacing: 26 (signal wire against a rail's cut pad),
                    Metal1 spacing: 5 (cells at a halo's edge against the blockage)
   FAIL  drc        rule M2.b: 36 markers, all at the 26 router markers
   SIGNOFF FAIL recon-func (not signed off): 23 passed

M1.e of run 04 was gone, and timing, LVS, IR, gate-level simulation and the
power runs passed. The second pass (commit ``4b73c56``) changed only the ECO
stage. Its fix list comes from the router's markers (a dropped single-cut stack
at each of the 26 pads, a reroute for each of the 5 Metal1 nets) and adds by hand
three resized drivers, a buffer at every signal port and a fresh route of the
two antenna nets. The stage now repairs antennas after its reroute and removes
the Metal1 halo blockages, which draw nothing in the GDS, before its last check.
The chain end on ``scan_out[5]`` is listed as a crossing of functional mode,
since scan data moves only while shifting.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  crossings    14 of 14 items passed
   PASS  electrical   28 of 28 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS recon-func: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record
   SIGNOFF PARTIAL recon-bist: 2 passed (power, ir)

The clone had no copy of the locked limits beside it, so lock was not
applicable there. ``signoff run --only lock`` with the copy in place passed,
as it does in CI. The record check is not applicable in a run that writes
``runs/signoff.csv``.

Our own checks on the same layout, after pulling commit ``aa7e89b`` (the scan
and X checks, and the views), all passed, and each refused its bad input:

.. code-block:: text

   check_grid ok  recon VDD drop: 2.9 mV at 1.25x against 24.0 mV
   check_grid ok  recon VDD wires: 26% of 70% of the limit: Metal5 0.799 mA on 2.20 um
   check_grid ok  recon_bist VDD wires: 27% of 70% of the limit: Metal5 0.832 mA on 2.20 um
   check_clock_slew ok  func_slow  worst 0.120 ns, 0 of 16722 pins over 0.250 ns
   SCAN PASS 16005 bits through 8 chains
   XPROP PASS (656 samples of 7 control outputs, none X or Z)
   check_floorplan: all checks passed
   check_top_metal2 ok  6_final.gds: 0 shapes on TopMetal2

=========================  ============  ============
Figure                     First pass    With the ECO
=========================  ============  ============
Setup, slow (ns)           +0.582        +0.582
Hold, worst corner (ns)    +0.085        +0.085
Router markers             31            0
DRC markers                36            0
Antenna nets               2             0
Capacitance misses         3             0
Unbuffered ports           64            0
Power, workload (mW)       40.6          40.7
Power, BIST (mW)           --            42.4
IR drop, workload          0.208%        0.208%
IR drop, BIST              --            0.212%
Placed cells               94,577        94,742
=========================  ============  ============

Not checked: 23,212 current segments of VDD (15,931 of VSS) lie inside cell or
macro pins, where our current-density check does not judge them. The three
SPEF files are one extraction, because the kit's rules have a single model.
