Run 17: release 1.7, four RTL mends
====================================

Run 17 is the release run of release 1.7. It mends four faults of release
1.6's RTL against the interface description and the specification, and lays
the block out again from synthesis. The constraints and the floorplan are
release 1.6's. Two steps of the flow changed on the way, the routed antenna
repair and the clock-tree stage's move of tree loads into their own band
(below). The build folder began empty on a new work machine. Synthesis ran at ``cbacd47``, every layout stage again at
``a20a498`` (17a, after the change to the antenna repair), and the stages from
the clock tree on at ``8c3780e`` (run 17, the layout of release 1.7), each
time with ``make final``. The parts of ``make signoff`` ran as separate
make calls and sign-off runs on that build.

The faults and their mends
--------------------------

**A channel's recomputation never ended under quiet frames of its own.**
When a quiet frame of the channel being recomputed began its update, the
pedestal tracker cancelled the recomputation and put the channel back on the
pending set. With such frames every 12 cycles, each new attempt got five of
its eight history reads before the next frame cancelled it, and ``STATUS[4]``
stayed high for as long as the frames came. The recomputation now goes on.
Where a frame's history write comes after the recomputation read that slot,
the change of the word (new baseline less the old word) is added to the
recomputed sum. The recomputation's sum write waits while an update of its
channel is open, while a header read is in flight and while such a change is
still to be added. It also loads the lane's frame sums when they are of its
channel, so the frame's update and the sum that it forwards to the next frame
follow the recomputed sum.

The first version added the change in the cycle of the frame's sum write,
whose go signal carries ``header_take`` from the sample port. At global route
that put the port at the accumulators' adders:

.. code-block:: text

   Startpoint: s1_valid (input port clocked by clk)
   Endpoint: u_lane1.u_ped.rc_acc1[14]$_DFF_P_
                                       -1.369   slack (VIOLATED)

The change is now taken into a register while the frame's sum write is due
and added in the first later cycle that brings no read data, and the stage
ended at +0.144 ns (run 16: +0.059 ns).

**hresetn falling while the clk side answered could hang the AHB port and
every later BIST start**, and **rst_n falling at an address phase could end a
write with OKAY and no write made**. Each domain's reset cleared both stages
of the other domain's synchronizer of its reset state, so the synchronizer's
output fell at once, asynchronously to the clock of the state machines and
clock-gate enables that used it, and two flip-flops of one state register
could take different values. Each synchronizer is now a ``reset_state_sync``:
the other domain's reset clears only its first stage, and the second stage,
which has no reset, feeds the logic, so the reset state changes only on the
receiving clock's edges. A third stage was tried first. It let a transfer
end with OKAY 73.3 ns after ``rst_n`` fell, past the 70 ns that the locked
reset run allows, so the synchronizer keeps two stages. The interface
description now gives the windows: from the third ``hclk`` edge after
``rst_n`` falls every transfer ends with ERROR, and transfers are served from
the fourth ``hclk`` edge after the ``clk`` domain leaves reset.

**A rising edge of bist_start in the first cycle out of reset started no
BIST.** The sequencer reset its copy of the pin's previous value to 1. The
copy now has no reset and loads the pin at every edge, in reset too, so a pin
held high through the release still starts nothing. No other registered
input has a reset value that hides the first cycle after reset (the input
stages, the record port, the update bits and the CTRL pulses were read).

Tests that fail before the mends
--------------------------------

The locked testbench's pedestal and BIST runs carry the cases of the first
and last fault. On release 1.6's RTL (commit ``3e2f721`` with the locked
testbench) both fail:

.. code-block:: text

   test=pedestal            FAIL    1.2 s
   BENCH FAIL: at 689977.750 ns (cycle 94517): STATUS[4] still high 208 cycles after
   the update bit of lane 0 channel 7 was cleared, with quiet frames of the channel every 12 cycles
   test=bist                FAIL    0.9 s
   BENCH FAIL: at 345979.850 ns (cycle 47394): bist_start rising in the first cycle after
   the clk domain left reset started no BIST (STATUS 00000010)

A zero-delay simulation cannot split a capture, so the test of the two reset
faults is the sign-off command's crossing check. Its two entries for the
reset states now name only each synchronizer's first stage as reached by the
other domain's reset. Run on the placed netlist of release 1.6's RTL, the
check fails them:

.. code-block:: text

   FAIL  crossings    13 of 15 items passed, 47 s
         fail unlisted/func: 2 crossings with no [[crossing]] entry: hresetn (asynchronous)
         to u_regs.u_hreset_sync.sync_tail (clk), u_reset_clk.async_stage2 (clk) to
         u_ahb.u_clk_reset_sync.sync_tail (hclk).

On the placed netlist of the mended RTL it passes (15 of 15), and on the
final layout too (below). With the mends all twelve testbench runs pass, the
rows of the locked list of open items for the runs and the mutants were
dropped, and the mutants check catches what it must. Its survivors are 4, 11,
20, 30, 90, 91 and 110. Mutant 100 is now the AHB reset state's first stage
left without reset, which the AHB reset run catches, and survivor 20 holds
the transparency macro's clock enable at 1, a change of power only, like 11.

How long a recomputation takes
------------------------------

The specification now bounds a channel's recomputation: at most 45 cycles
after the clk edge that makes the clearing write, with no other channel
pending. From that edge to the recomputation's start is two cycles, or three
when a quiet frame's update begins in the same cycle. From start to sum write
is at most 42 cycles, by an enumeration of the pedestal port's busy cycles in
each 12-cycle frame slot (header read, the update's two reads and two writes,
the early history read, host table transfers at every offset and at least 22
cycles apart) with the sum write's extra waits. A stress simulation of the
whole block, outside the project, with back-to-back quiet frames of the
channel at one and at mixed gains, other channels' frames between them and
back-to-back host table transfers to the same lane, saw at most 38 cycles
over 70,788 recomputations, and each wrote the sum of its eight history
words. The enumeration takes the frames exactly 12 cycles apart; that a
longer gap can only shorten the time is argued, not shown. The locked
pedestal run allows 200 cycles after the UPDATE write ends.

The routed antenna repair
-------------------------

The first routing of run 17 stopped in the routed stage's first repair
round: one net between lane 0's pedestal tracker and its table control
(``_0526_``) broke the cumulative Metal4 ratio at a gate (243.87 against 200)
after all six passes of the antenna repair. Each pass bridged it and the
router routed it long again. The repair now gives what is left after two
passes diodes alone, since a diode at the gate holds whatever the route.

The first layout (17a)
----------------------

The first complete layout, with the tree as release 1.6's flow built it,
passed every sign-off check but one:

.. code-block:: text

   FAIL  clocks       20 of 26 items passed, 711 s
         fail port_skew/func/slow_1p08V_125C/clk: 0.79589 ns (at most 0.5),
         u_lane0.u_ped.ped_wdata_q[5]$_SDFFE_PP0P_/CLK at 3.641, mean 2.845;
         106 of 414 port registers over
   SIGNOFF FAIL recon-func (not signed off): 28 passed; failed: clocks

The 106 registers are all in lane 0's input band: the pedestal tracker's
write data (48) and entry channels (32), and the input stage's port registers
(26). Their whole subtree hung 0.6 ns late. The clock-tree stage moves a tree
load whose net reaches across a macro row to a tap in its own band with the
nearest arrival, and there the subtree's root (``clkbuf_9_7_0_clk``, which
needed about 1.3 ns) took a tap at 1.97 ns, because the distance term of the
choice preferred it to a tap 632 um away at 1.72 ns. No tap of that band lay
near 1.3 ns. Moving single port registers or their clock gates on the routed
layout would have put each 0.5 ns away from the neighbours that it shares
paths with (hold slacks of 0.11 ns there), so the stage itself was changed: a
load that the nearest tap would make more than 0.15 ns late takes the latest
tap of its band that is not later than its net, through a chain of buf_8 that
brings it to its net's arrival. In run 17 the root took a tap at 1.148 ns
directly (no chain was needed, so that part of the step has not run yet), the
tree's largest latency at the stage's end fell from 4.34 to 2.87 ns, and hold
before the stage's repair from -1.095 to -0.256 ns. Run 17 is the layout built
again from the clock-tree stage on.

In 17a setup read +0.395 ns at sign-off (flow +0.408 ns), hold +0.104 ns,
cells 1,595,523 um2 by the ECO stage's count and functional power 103.71 mW.

Run 17
------

.. image:: 17_final.png
   :width: 480

The routed stage of run 17 took 10 minutes (17a's took 63, most of them in
passes of the antenna repair that bridged one net again and again, and in
router passes that could not clear five Metal2 spacing markers against rail
stacks, which the ECO stage then dropped). Its rounds:

.. code-block:: text

   round 1 before repair
   slow        setup   0.187 ns  tns     0.000 ns  hold   0.097 ns
   fast        setup   2.336 ns  tns     0.000 ns  hold   0.040 ns
   round 1: 306 hold pads
   round 1: 793 cells changed, 2685 nets routed again
   round 2 before repair
   slow        setup   0.418 ns  tns     0.000 ns  hold   0.278 ns
   fast        setup   2.345 ns  tns     0.000 ns  hold   0.099 ns
   after the closing round, final extraction
   antenna_violations 0
   router_markers 4

The ECO stage found no router marker left, resized five drivers for slew
and gave 944 cells far from every setup limit the next
smaller size (6,692 um2), to bring the cells under the floorplan bar. It
ended with no router marker at +0.417 ns setup and +0.107 ns hold.

Sign-off's main run on the final layout:

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 197 s
   PASS  gatesim      24 of 24 items passed, 485 s
   PASS  slack        78 of 78 items passed, 515 s
   PASS  clocks       26 of 26 items passed, 736 s
   PASS  mutants      2 of 2 items passed, 742 s
   PASS  routing      6 of 6 items passed, 1130 s
   PASS  lvs          12 of 12 items passed, 1138 s
   PASS  drc          3 of 3 items passed, 1213 s
   SIGNOFF PASS recon-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clocks check now reads ``0.17414 ns (at most 0.5),
u_lane0.u_ped.ped_wdata_q[40]$_SDFFE_PP0P_/CLK at 2.925, mean 2.751; 0 of
414 port registers over`` for the functional mode at the slow corner.

=================================== ================== ================== ==================
Figure (sign-off)                   Run 17             17a                Run 16
=================================== ================== ================== ==================
setup, slow, every mode             +0.417 ns          +0.395 ns          +0.419 ns
hold, fast (functional, shift)      +0.107, +0.094 ns  +0.104 ns          +0.108 ns
hold, slow                          +0.281 ns          --                 +0.289 ns
port skew, functional, slow         0.174 ns           0.796 ns           0.136 ns
port skew, shift, slow              0.281 ns           --                 0.256 ns
clock skew, mean arrival (slow)     0.516, 2.751 ns    --                 0.467, 2.515 ns
clock slew, typical                 114 ps             --                 117 ps
cells                               1,595,854 um2      1,595,523 um2      1,595,828 um2
power, functional / BIST / workload 103.7 / 77.8 /     103.7 mW           103.7 / 77.3 /
                                    103.0 mW                              103.0 mW
drop at peak, functional / BIST     0.44% / 0.35%      --                 0.48% / 0.37%
wire                                7,263 mm           7,233 mm           7,025 mm
global-route overflow before repair 6,351              6,430              5,307
=================================== ================== ================== ==================

Hold in the shift and capture modes at the fast corner reads 0.094 ns, from
the AHB address and write-data inputs into the AHB slave's holding registers
(``haddr[6]`` into ``u_ahb.hold_address[6]``), which test mode clocks from
``clk``. That is under release 1.6's aim of 0.098 ns for shift and above
sign-off's zero. The flow's own timing of the same scene read +0.107 ns,
since it times the port budgets against one reference register (run 16 has
the same cause for the fast-corner setup gap). The functional port skew
(0.174 ns) is further from release 1.6's aim of 0.132 ns than run 16's.

The release run of the sign-off command on the same layout:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       26 of 26 items passed, 707 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS recon-func: 30 passed; not applicable: frozen, rebuilt, levels, faults

Scan test
---------

``make patterns`` on run 17's netlist:

.. code-block:: text

   patterns 2972
   transition_patterns 2834
   stuck_at_patterns 137
   test_time_ms 221.50
   test_coverage_percent 98.75
   test_coverage_uncollapsed_percent 98.26
   transition_test_coverage_percent 85.18
   transition_test_coverage_uncollapsed_percent 85.31
   transition_aborted 327

Against run 16 (3,044 patterns, 226.0 ms, stuck-at 98.74% / 98.26%,
transition 85.21% / 85.39%) the set is 72 patterns shorter and both
coverages are within 0.1% of it. Every pattern was shifted through the final
netlist in the simulator with its two pulses 7.299 ns apart:

.. code-block:: text

   PATTERNS PASS 2972 patterns in 8 ranges, 35199486 bits compared

The fault sample planted 54 faults drawn over every class in one copy of the
netlist; two of them are scan enables stuck at 0 that the generator credits
to the chain test:

.. code-block:: text

   FAULT 384858 u_lane1.u_solver.slots[1].partials[3].value[25]$_DFF_P_/SCE sa0
     detected by 0 (chain test) shift: differs at pattern 0 chain 3 cycle 224 ... agrees
   FAULT SAMPLE PASS 54 of 54 agree, in 3232 s

A first pattern set was generated by mistake from 17a's test model, since the
make calls that ran the checks treated the final layout as unchanged; the
fault sample's planting refused it (``the netlist connects
u_lane0.u_solver._00660_, the model net98725``), and the model, the patterns
and every check after them were made again from run 17's netlist.

Own checks
----------

Every own check passed on run 17's layout, each as its own make call: the
grid (static drop 6.5 mV at 1.25 times the peak, VSS; current density 70% of
the 70% allowance on Metal5), TopMetal2, the floorplan at 54.49%, the
crossing check (``no stage unit on both sides of a macro row, no clock net
round a row's macros, 4 clock nets in the channels``), clock slew (worst
0.191 ns at the slow corner), the scan chains (``SCAN PASS 16007 bits through
8 chains``), X propagation, clock gating, the views and their port tables,
power by group and by unit (each sum equal to sign-off's), the proof of the
final netlist against the RTL, the group and frozen proofs (after their
references took the mends, below), the stage units' clocks in BIST, the
transition delay sample (``DELAY SAMPLE PASS 40 of 40 agree``) and the STIL
(``STIL PASS 2972 patterns``, 4,435,299 vectors, 221.52 ms), and every
refusal of a bad input.

Two own checks failed at first, both because of this release's changes, and
were mended before the figures above:

* The stage units' BIST clock check failed the pedestal tracker's two new
  correction flags, which are on the free clock like the rest of its
  recomputation state. They joined the list of registers that keep their
  clock in BIST, under the same reason.
* The group proof of the front group and the frozen proof compare the gated
  RTL with release 1.3's and the frozen RTL, whose function the mends
  change. Both references now carry the mends as patches; the front group
  proves again with no register of one copy only, and the frozen proof
  covers its 2,738 points. Without the frozen patch that proof fails at
  ``u_ped0``'s address in frame 44.


Not done
--------

``make launch_power`` was not run on run 17, so the launch and capture power
of the new pattern set is not estimated. ``make signoff`` was not run as one
call. Nothing here simulated a capture split by metastability: the reset
faults rest on the crossing check and on reading the RTL.

