Run 18: release 1.8, the frame's pedestal sums
================================================

Run 18 is the release run of release 1.8. It mends one fault of release
1.7's pedestal tracker and lays the block out again from synthesis, with
release 1.7's constraints, floorplan and flow. The ECO stage changed on the
way (below). Synthesis and every layout stage ran at ``2806c77`` (18a, with
``make final``), and the ECO stage again at ``98ac3a4`` (run 18). ``make
signoff SIGNOFF_FLAGS=--record`` ran as one call on that build, and the
release run of the sign-off command beside it.

The fault and its mend
----------------------

**A frame in flight when its channel's recomputed sum was written subtracted
two different sums.** Release 1.7's recomputation sum write also loaded the
lane's frame sums (``sum0`` to ``sum2``) when the last header read was of the
channel being recomputed, so that the frame's update and the sum that it
forwards to a next frame of the channel would follow the recomputed sum. The
subtraction reads the same registers at every sample, so a sum write that
fell inside a frame's samples changed the pedestal for the rest of the frame,
against the specification's rule that a frame subtracts the sum that it read
at its header (section Pedestal subtraction and weighting).

The frame's sums now load only with the header's read data. A sum write of
the frame's channel after its header loads three separate registers
(``landed0`` to ``landed2``, behind a clock gate of their own) and sets
``rc_landed``, which the next header's read data clear. The sum that a quiet
frame forwards is taken from them while ``rc_landed`` is set. The conditions
of the sum write are unchanged, so the recomputation takes as long as
before. ``rc_landed`` keeps the free clock with asynchronous reset, like the
rest of the recomputation state, and joined the BIST clock list's pedestal
control group. The specification (section Pedestal tracker) now says what a
frame does when the sum write comes during it.

The mend adds 92 flip-flops (46 a lane) and 4,108 um2 of cells at placement.

Tests that fail before the mend
-------------------------------

The locked testbench's pedestal run writes the channel's sum one count low
while its update bit is set, in the rounds with quiet frames of one channel.
On release 1.7's RTL with that testbench it fails at seeds 1, 2 and 3:

.. code-block:: text

   BENCH FAIL: at 688671.050 ns (cycle 94338): lane 1 channel 0 header 3873:
     record 81c39f0dc0dffe62, expected 81c3980000000060 (2 candidates)
   BENCH FAIL: at 685918.950 ns (cycle 93961): lane 0 channel 2 header f9bf:
     record 17cdf801f2401042, expected 17cdf80000000040 (2 candidates)

With the mend it passes at seeds 1 to 6, and all twelve runs of ``make
bench`` pass. The sign-off command's function checks on ``2806c77`` passed
the bench and the mutants (survivors 4, 11, 20, 30, 90, 91 and 110, as in
release 1.7), and its gate-level check passed every run on the synthesized
and final netlists, so the three rows of the locked list of open items were
dropped; the list holds no row.

A stress simulation of the whole block outside the project (the one of run
17's record, eight seeds) saw at most 38 cycles from a recomputation's start
to its sum write over 4,748 recomputations, and every sum written was the
sum of the channel's eight history words, as before the mend.

Equivalence proofs
------------------

Release 1.3's front group and the frozen RTL carry the mends as patches, in
their own ungated style. Both patches now also keep the frame's sums apart
from the recomputed sums. On ``2806c77`` the front group proof passes (118
unchanged registers equal in every cycle, 43 clock gates as load enables,
k-induction 28 s), both solver group proofs pass, and the composed RTL equals
the frozen RTL at all 2,738 points (187 s). The refusals (an inverted write
strobe, a Cholesky read a cycle late, a stale record at cycle 54) all refuse.

The first layout (18a)
----------------------

The routed stage of 18a took 36 minutes in four rounds and a closing round.
One Metal2 spacing marker between a signal net of lane 1's pedestal tracker
and a VSS rail stack stayed through every round; the ECO stage dropped that
stack's cuts, as in run 17. The rounds:

.. code-block:: text

   round 1 before repair
   slow        setup   0.119 ns  tns     0.000 ns  hold   0.021 ns
   fast        setup   2.468 ns  tns     0.000 ns  hold   0.026 ns
   round 1: 444 hold pads
   round 1: 6872 cells changed, 13799 nets routed again
   round 2 before repair
   slow        setup   0.350 ns  tns     0.000 ns  hold   0.204 ns
   fast        setup   2.465 ns  tns     0.000 ns  hold   0.103 ns
   after the closing round, final extraction
   slow        setup   0.408 ns  tns     0.000 ns  hold   0.270 ns
   fast        setup   2.465 ns  tns     0.000 ns  hold   0.108 ns

The cells came to 1,598,463 um2 before the ECO stage, 2,042 um2 over the
floorplan bar, and the stage gave 1,068 cells far from every setup limit the
next smaller size (2,642 um2). Sign-off's main run on 18a failed one check:

.. code-block:: text

   FAIL  electrical   33 of 37 items passed, 434 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst
         u_lane1.u_tables.u_tmpl._508_/B 1.001 ns (at most 1), u_lane1.u_tables.u_tmpl._480_/Y 1 ns (at most 1)
   SIGNOFF FAIL recon-func (not signed off): 28 passed; failed: electrical

The net is 310 um of lane 1's template-table observer tree, from an XNOR
(the kit's only size) to one load. The ECO stage's slew check on its own
extraction had passed it. Setup read +0.350 ns, 58 ps under the routed
stage's +0.408 ns, on the same path (a solver issue bank across the template
row into the transparency unit, ``u_lane0.u_xp.pair_low[5]``): no cell and
no wire of that path had changed, but the 680 um net after
``load_slew87529`` carried 28 fF more (0.159 to 0.187 pF), from nets that the
downsizing had routed again beside it.

The ECO stage now counts a slew above 0.95 of the limit as over, gives a
driver that has no larger size a buf_4 beside it in front of its loads, and
reads run 18's fix list (``flow/eco_fixes_run18.tcl``, the default of
``ECO_FIXES``), which puts a buf_4 beside the observer's XNOR, since that net
read under 0.95 ns in the stage's own check too. The margin gave 13 more
drivers a fix (seven of them buffers beside gates of lane 0's solver that
have no larger size), and setup came back to +0.388 ns.

A trial of the same stage (18c, not kept) took first the downsizing
candidates away from the nets of paths under 0.55 ns (582 of 3,012
candidates; 823 nets over 936 places of 40 um) and ended at the same
+0.388 ns. A first form of it, which kept every cell with a net longer than
40 um at its size, left 2,968 of the 3,012 candidates out and saved 89 um2.

Run 18
------

.. image:: 18_final.png
   :width: 480

Sign-off's main run on the final layout (``make signoff``):

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 436 s
   PASS  slack        78 of 78 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 632 s
   PASS  clocks       26 of 26 items passed, 639 s
   PASS  routing      6 of 6 items passed, 1019 s
   PASS  lvs          12 of 12 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1113 s
   SIGNOFF PASS recon-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================== ================== ================== ==================
Figure (sign-off)                   Run 18             18a                Run 17
=================================== ================== ================== ==================
setup, slow, every mode             +0.388 ns          +0.350 ns          +0.417 ns
hold, fast (functional, shift)      +0.107, +0.107 ns  +0.107, +0.107 ns  +0.107, +0.094 ns
hold, slow                          +0.262 ns          +0.261 ns          +0.281 ns
port skew, functional, slow         0.159 ns           0.153 ns           0.174 ns
port skew, shift, slow              0.251 ns           0.251 ns           0.281 ns
clock skew, mean arrival (slow)     0.402, 2.646 ns    0.402, 2.646 ns    0.516, 2.751 ns
clock slew, typical                 128 ps             126 ps             114 ps
cells                               1,595,986 um2      1,595,828 um2      1,595,854 um2
utilization                         54.49%             54.49%             54.49%
power, functional (typical)         103.4 mW           103.4 mW           103.7 mW
drop at peak, functional            0.44%              0.44%              0.44%
wire                                7,118 mm           7,120 mm           7,263 mm
global-route overflow before repair 6,327              6,327              6,351
=================================== ================== ================== ==================

Setup is 12 ps under release 1.6's aim of +0.40 ns, on a clock-gate enable of
lane 1's solver from ``u_lane1.u_solver.ahead_done`` (+0.3876 ns) and, 1 ps
behind it, on the path above into ``u_lane0.u_xp.pair_low[5]`` (+0.3889 ns); both
hold aims are met, and the functional port skew (0.159 ns,
``u_lane1.u_ped.entry_channel[2][0]``) is still over the 0.132 ns aim.

The release run of the sign-off command on the same layout:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       26 of 26 items passed, 660 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS recon-func: 30 passed; not applicable: frozen, rebuilt, levels, faults

Scan test
---------

``make patterns`` on run 18's netlist (the generator ran beside other jobs):

.. code-block:: text

   patterns 3042
   transition_patterns 2906
   stuck_at_patterns 135
   test_time_ms 228.39
   test_coverage_percent 98.74
   test_coverage_uncollapsed_percent 98.26
   transition_test_coverage_percent 85.13
   transition_test_coverage_uncollapsed_percent 85.14
   transition_aborted 334

Against run 17 (2,972 patterns, 221.5 ms, stuck-at 98.75% / 98.26%,
transition 85.18% / 85.31%) the set is 70 patterns longer, and both
coverages are within 0.2% of it. Every pattern was shifted through
the final netlist in the simulator with its two pulses 7.299 ns apart:

.. code-block:: text

   PATTERNS PASS 3042 patterns in 8 ranges, 36265283 bits compared

The launch and capture power (``make launch_power``) fails its check, as in
run 16: 182 patterns draw more at one edge than the busiest functional cycle
(110.35 mW), 235 edges in all, the worst 1.55 times (pattern 1596, capture).
The own drops of the three worst edges are 13.1 to 13.8 mV, and the envelope
of all 235 edges is 21.9 mV against 24 mV:

.. code-block:: text

   launch_power listed envelope of every edge above the bar: drop 21.9 mV, within the limit
   launch_power: 2906 patterns, 5812 edges, 235 above the busiest functional cycle (110.35 mW),
     3 of them listed with their own drop, 0 problems

The fault sample planted 56 faults drawn over every class in one copy of the
netlist, among them the scan enable of one of the new registers, which the
generator credits to the chain test:

.. code-block:: text

   FAULT 331173 u_lane1.u_ped.landed0[12]$_DFF_P_/SCE sa0 detected by 0 (chain test) shift:
     differs at pattern 0 chain 6 cycle 1: expected 1, seen 0 (4 s) agrees
   FAULT SAMPLE PASS 56 of 56 agree, in 4102 s

The planted-delay sample (``DELAY SAMPLE PASS 40 of 40 agree``) and the STIL
(``STIL PASS 3042 patterns``, 4,573,218 vectors, 228.41 ms) pass.

Own checks
----------

``make signoff`` ran every own check on run 18's layout: the grid (static drop
6.6 mV at 1.25 times the peak, VSS; current density 69% of the 70% allowance
on Metal5), TopMetal2, the floorplan at 54.49%, the crossing check (``no stage
unit on both sides of a macro row, no clock net round a row's macros, 5 clock
nets in the channels``), clock slew (worst 0.206 ns at the slow corner), the
scan chains (``SCAN PASS 16003 bits through 8 chains``), X propagation, clock
gating, the pattern set, the pattern check, the fault and delay samples and
the STIL above. The views and their port tables, power by group and by unit
(each sum equal to sign-off's), the proof of the final netlist against the
RTL (2,825 points), the group and frozen proofs (2,738 points) and the stage
units' clocks in BIST (34 listed registers of each pedestal tracker, none
unlisted) passed in it too; the views, the proofs and the BIST clock check
had also run as separate make calls on the same build while the fault sample
ran, and power by unit once before its mend (below).
Every refusal of a bad input passed too, and ``make signoff`` ended with
status 0 (its log holds 55 refusals "as it must").

One own check failed at first because of this release's layout: power by
unit stopped on the ECO stage's eight new buffers as cells of no unit and no
known kind. They now count as slew and load buffers (``c964e71``).

Not done
--------

The mend's function rests on the locked testbench (every run, the gate-level
runs and the mutants) and on the stress simulation outside the project. The
group and frozen proofs compare the gating with references that carry the same
mend, so they do not test the mend itself. The two port buffers that lie far
from their pins (``bist_start``, ``scan_in[6]``) and the BIST power 1.06% over
release 1.6's aim were found in this run and are not mended.
