Run 16: release 1.6, the capture mode and the at-speed test
============================================================

Run 16 is the release run of release 1.6. A fresh clone of the project was
placed beside copies of the locked limits and testbench and built with ``make
signoff SIGNOFF_FLAGS=--record`` from an empty build folder, from synthesis.
The RTL is release 1.5's. The first build (at ``fa054b9``) and the trials
below were stopped and the clone brought forward to later commits, each time
redoing only the stage that changed and those after it: the clock-tree stage
(``e4e39a5``), the routed rounds (``82525a9``, ``ec4d2b6``) and the ECO stage
(``6733e56``, ``93c99a1``, ``da660c8``). Synthesis and placement are the
first build's. The at-speed test (transition patterns, their check, the STIL
and the launch power) has records of its own: ``16_transition_test.rst``,
``16_pattern_check.rst`` and ``16_launch_power.rst``.

.. image:: 16_final.png
   :width: 480

.. image:: 16_units.png
   :width: 480

.. image:: 16_congestion.png
   :width: 480

Capture mode
------------

Sign-off now times a fourth mode, ``capture``: ``clk`` at 7.299 ns with
``test_mode`` at 1 and ``scan_en`` at 0, the functional uncertainty, derates
and slew bounds, and every port on the functional ``clk`` budgets (2.9 ns in,
3.65 ns out), since the tester holds the inputs and strobes no output at
speed. Timed first on release 1.5's layout with ``rst_n`` and ``hresetn``
free, the mode failed recovery by 2.404 ns at the slow corner: in test mode
``rst_n`` reaches every flip-flop's reset through the bypassed synchronizer,
and 2.9 ns of port budget plus the reset tree do not fit one period (1,057 of
1,241 endpoints). The tester holds both resets inactive from before the last
shift edge to the unload, so the capture constraints hold them at 1 by case
analysis, as they hold ``scan_en``. Release 1.5's layout then passed every
timing check in ``capture``, at +0.401 ns setup and +0.070 ns hold.

The layout's repair reads the capture constraints as two scenes of its own,
``capture_slow`` and ``capture_fast``, beside the placement and shift scenes,
from the clock tree on. The placement constraints keep ``test_mode`` at 0.
``make capture_paths`` reports the worst capture paths that test mode alone
enables, on sign-off's extraction.

.. code-block:: text

   capture mode, slow corner, setup paths
   all                 0.419 ns  u_lane1.u_solver.u_scale.product[19]/Q -> u_lane1.u_xp.energy_high[39]/D
   observers           1.210 ns  u_lane1.u_tables.host_wdata_q[11]/Q -> u_lane1.u_tables.u_tmpl.u_observer.signature[0]/D
   bus domain          4.360 ns  u_ahb.state[2]/Q -> u_ahb.request_q/D
   from bus regs       2.349 ns  u_ahb.hrdata_q[22]/Q -> hrdata[22]
   into bus regs       1.319 ns  haddr[5] -> u_ahb.request_q/D
   capture mode, fast corner, hold paths
   all                 0.108 ns  u_lane1.u_solver.slots[2].partials[4].value[22]/Q -> u_lane1.u_solver.slots[4].partials[4].value[22]/SCD
   observers           0.122 ns  u_lane1.u_tables.u_tmpl.u_observer.signature[0]/Q -> u_lane1.u_tables.u_chol.u_observer.signature[5]/SCD
   bus domain          0.123 ns  u_ahb.u_acknowledge_sync.sync_stage0/Q -> u_ahb.hrdata_q[15]/SCD
   from bus regs       0.112 ns  u_ahb.hrdata_q[1]/Q -> u_regs.command_wdata[0]/SCD
   into bus regs       0.123 ns  u_ahb.u_acknowledge_sync.sync_stage0/Q -> u_ahb.hrdata_q[15]/SCD

The worst capture setup path is the functional one, from lane 1's scale
products into its transparency unit across the template row, which test mode
does not change. Of what test mode alone enables, the observers' exclusive-or
trees come nearest, at +1.210 ns from a host write register into the template
macro's observer, and the AHB domain's own paths on ``clk`` keep +4.360 ns.
The worst paths out of and into its registers are port paths (+2.349 ns to
``hrdata``, +1.319 ns from ``haddr``). The worst
capture hold is a chain hop, padded to the data hold aim; the bus domain's
and the observers' holds are chain hops too, at +0.112 to +0.123 ns.

Hold
----

Release 1.5's worst hold (+0.070 ns, fast, every mode) was a hop between two
scan-chain neighbours. The routed rounds now give a delay cell to every
scan-data pin under a hold aim of 0.11 ns (trial 16a: 436 cells). The worst
hold then moved to the registers behind the sample inputs and the record
outputs (+0.051 ns in shift mode, +0.066 ns functional, in the flow), so the
aim covers every register data pin and every output port (trial 16b and run
16), an output port's cell going ahead of its port buffer. The timer's worst
hold at each pin picks the pins, so the rounds read only a few hundred paths.
In run 16 the rounds placed 388, 40, 7, 0 and 14 delay cells.

Area
----

Trial 16b's routed rounds lost their power recovery: the recovery is taken
back whole when it ends below the slack it began with, and it ended at +0.399
ns against +0.400 ns, so 5,575 downsized cells were lost and the layout read
1,602,110 um2. The recovery now keeps 10 ps over the setup margin. In run 16
it kept 5,772 new sizes, but the fourth round began at +0.360 ns, after the
third round's reroutes, and changed 4,000 cells, so the rounds ended at
1,598,024 um2, 1,603 um2 over the floorplan check's bar of 1,596,421 um2
(54.5%). The power recovery on the routed layout was taken back there too,
twice (the worst slack fell by 1 and 2 ps). The ECO stage therefore gives
cells far from every setup limit (0.8 ns) the next smaller size, largest
saving first, until the cells are 600 um2 under the bar. Each new size is
timed at once against the slew at every pin of its net, and a cell whose
inputs already carry more than 0.4 ns keeps its size, since its input nets
are routed again with it. Two trials of that step on the same layout showed
why: one that took 3,596 um2 from 498 cells left a macro data pin 15 ps over
its slew limit and cost 24 ps of setup in rerouting; the next left a
rerouted input net at 1.043 ns. In run 16 it resized 471 cells for 2,195 um2.

By kind of cell, from the final layouts (``make area_by_kind``):

================  ===========  ===========  ==========
Cells             Run 15 um2   Run 16 um2   16 vs 15
================  ===========  ===========  ==========
logic                 688,367      687,502        -865
flip-flops            753,480      753,493         +13
clock gates             9,500        9,500          +0
clock tree             41,595       41,597          +2
repair buffers         84,279       92,355      +8,076
hold buffers            2,781        8,727      +5,946
port buffers            2,186        2,208         +22
antenna diodes            419          446         +27
total               1,582,609    1,595,828     +13,219
================  ===========  ===========  ==========

The allowance over run 15 was 13,812 um2, and run 16 takes 13,219 um2 of it.
The capture repair cannot be told apart from the functional repair: the
capture scenes' worst paths are the functional ones in every stage (clock
tree -0.838 ns in both, global route +0.059 ns in both, routed +0.426 and
+0.427 ns), and no path that only test mode enables came within 1 ns of the
margins. The growth in repair buffers comes from the fourth routed round
(4,000 cells changed from +0.360 ns); the hold cells are the data hold aim.

Clock tree
----------

The clock-tree stage moves each flip-flop on a functional port path that
lies more than 0.10 ns from the flip-flops' mean arrival to a leaf of its own
clock source, in its band, whose arrival is nearer the mean, and undoes a
move that did not bring it nearer. Its first version also moved clock gates
on port paths, which took their banks with them: six gates moved up to 0.7 ns
later, 59 of 91 moves ended further from the mean, and hold before repair
fell from -0.015 to -0.575 ns. That build was stopped at detailed routing.
On run 16's placement the step moved one flip-flop, the chain end of release
1.5's port skew (``u_lane0.u_solver.slots[3].partials[2].value[27]``, 2.670
to 2.464 ns against a mean of 2.496 ns, placement estimate).

=============================  ==============  ==============
Figure (slow corner)           Run 15          Run 16
=============================  ==============  ==============
mean register arrival          2.521 ns        2.515 ns
clock skew (sign-off)          0.422 ns        0.467 ns
port skew, func (sign-off)     0.217 ns        0.136 ns
port skew, shift (sign-off)    0.226 ns        0.256 ns
port skew, capture (sign-off)  --              0.211 ns
clock slew, typical            120 ps          117 ps
port flip-flops moved          --              1
=============================  ==============  ==============

The functional port skew falls from 0.217 to 0.136 ns, 4 ps over the aim of
0.132 ns. Its register is now an early one, the first flip-flop of chain 0
(``u_lane0.u_tables.u_tmpl.u_collar.address_q[6]``, 2.379 ns against a mean
of 2.515 ns), which the step did not move because the placement estimate put
it within 0.10 ns. The capture mode's worst port register is the AHB
domain's ``hreadyout_q``, whose clock comes through the test mux (2.303 ns).

Timing
------

Flow against sign-off, both corners, from the ECO stage's report on sign-off's
parasitics and the main sign-off run:

====================  ===========  ===========
Scene                 Flow         Sign-off
====================  ===========  ===========
slow setup            +0.419       +0.419
capture, slow setup   +0.419       +0.419
slow hold             +0.288       +0.289
fast setup            +2.423       +2.470
fast hold             +0.108       +0.108
shift, fast setup     +36.909      +36.887
shift, fast hold      +0.108       +0.108
capture, fast setup   +2.374       +2.469
capture, fast hold    +0.108       +0.108
====================  ===========  ===========

The capture mode's slow setup agrees within 1 ps. At the fast corner the
holds agree, and setup reads 47 ps (functional) and 95 ps (capture) below
sign-off's in the flow, because one session times both corners against one
reference register for the port budgets. Both are over 2 ns.

Worst paths at sign-off:

=======  ======================================================  ===============================================================
Mode     Setup, slow                                             Hold, fast
=======  ======================================================  ===============================================================
func     +0.419 ns, ``u_lane1.u_solver.u_scale.product[19]``     +0.108 ns, ``u_lane1.u_solver.slots[2].partials[4].value[22]``
         into ``u_lane1.u_xp.energy_high[39]``                   into ``slots[4].partials[4].value[22]/SCD``, a chain hop
bist     the same as func                                        the same as func
shift    +32.110 ns, ``rst_n`` into                              +0.108 ns, the same chain hop
         ``u_lane0.u_tables.bist_command[3]``
capture  the same as func                                        the same chain hop
=======  ======================================================  ===============================================================

Both hold aims (+0.102 ns functional, +0.098 ns shift) are met at +0.108 ns.

Power and grid
--------------

==============================  ============  ============
Figure                          Run 15        Run 16
==============================  ============  ============
Power, functional peak          103.1 mW      103.7 mW
Power, BIST                     77.1 mW       77.3 mW
Power, workload                 102.4 mW      103.0 mW
Drop, functional (sign-off)     0.48%         0.48% (5.76 mV)
Drop, BIST (sign-off)           0.37%         0.37% (4.46 mV)
Drop at 1.25 x (own)            7.2 mV        7.2 mV (VSS, functional)
Current density at 1.25 x       69% of bar    69% of bar (Metal5, VDD)
Wire length                     7,021 mm      7,025 mm
==============================  ============  ============

Each power figure is within 1% of run 15's, the extra hold cells and the
capture repair included.

At-speed and stuck-at test
--------------------------

``make patterns`` on run 16's netlist (52 minutes on 8 threads beside the
sign-off runs) wrote 3,044 patterns: the chain test, 2,910 transition patterns
and 133 stuck-at top-off patterns, 225.95 ms at the 20 MHz shift (0.07, 215.94
and 9.94 ms). Run 15's stuck-at set alone was 472 patterns and 35.1 ms.

==========================  =====================  =====================
Class (collapsed,           Transition, run 16     Stuck-at, run 16
uncollapsed)
==========================  =====================  =====================
faults                      558,958 / 689,116      505,790 / 689,116
detected                    452,677 / 562,949      485,263 / 661,357
possibly detected           --                     1,266 / 1,506
tied                        25,676 / 27,384        12,838 / 13,692
redundant                   2,016 / 2,467          1,490 / 2,373
held pins                   --                     177 / 242
macros                      3,924 / 8,236          4,730 / 9,920
untestable by               74,341 / 87,474        --
launch-on-capture
aborted                     324 / 606              0 / 0
not detected                0 / 0                  26 / 26
test coverage               85.21% / 85.39%        98.74% / 98.26%
fault coverage              80.99% / 81.69%        95.94% / 95.97%
==========================  =====================  =====================

The clock network holds 29,578 transition faults, of which 28,311 are
detected. The ceiling, the classes by unit, the trace of the undetected
faults and the generator's changes are in ``16_transition_test.rst`` (on run
15's netlist); the pattern check, its refusals and the STIL in
``16_pattern_check.rst``; the launch and capture power in
``16_launch_power.rst``.

Trials
------

===========  ==================================================  ==============  =========  ==========  ===========
Trial        Change                                              Setup (flow)    Hold fast  Hold shift  Cell area
===========  ==================================================  ==============  =========  ==========  ===========
16a          scan-data hold aim of 0.11 ns                       +0.402 ns       +0.066 ns  +0.051 ns   --
16b          the aim on every data pin and output port           +0.401 ns       +0.110 ns  +0.110 ns   1,602,110
16c          power recovery 10 ps over the margin                +0.426 ns       +0.110 ns  +0.110 ns   1,598,024
16           ECO stage gives back area to 600 um2 under the bar  +0.419 ns       +0.108 ns  +0.108 ns   1,595,828
===========  ==================================================  ==============  =========  ==========  ===========

Sign-off
--------

The main run of ``make signoff SIGNOFF_FLAGS=--record`` in the clone ended
in SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults and
record not applicable), every mode timed at both corners. The BIST and
workload power runs passed. The release run in the same clone:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1146 s
   PASS  lvs          12 of 12 items passed, 1309 s
   PASS  drc          3 of 3 items passed, 1338 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS recon-func: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks on the final layout, in the order ``make signoff`` runs them
(the pattern file was written by a separate ``make patterns`` in the clone
while the sign-off runs went on, and ``make signoff`` found it up to date):

.. code-block:: text

   check_grid: all passed
   check_top_metal2 ok   build/recon/6_final.gds: 0 shapes on TopMetal2, 0 items not read
   check_floorplan: all checks passed
   crossing: no stage unit on both sides of a macro row, no clock net round a row's macros, 6 clock nets in the channels
   check_clock_slew: all passed
   SCAN PASS 16005 bits through 8 chains
   XPROP PASS
   check_gating: 0 gate failures, 0 stage-unit failures, 0 problems
   PATTERNS PASS 3044 patterns in 8 ranges, 35904971 bits compared
   FAULT SAMPLE PASS 55 of 55 agree, in 4550 s

The transition checks and refusals, the STIL check and the launch power
estimate's refusals ran as a separate make call in the clone beside the fault
sample, with the same files:

.. code-block:: text

   DELAY SAMPLE PASS 40 of 40 agree, in 72 s
   STIL PASS 3044 patterns (1 chain, 2910 transition, 1 reset, 132 capture) in the pattern file's order with every bit, 4524465 vectors, 225.97 ms, launch to capture 7.299 ns
   check_transition_rise_bad: transition fault 87765 str on u_lane0.u_nv.fields[4].u_product._1773_/Y (sg13g2_xnor2_1) first detected by pattern 6
   check_transition_rise_bad: the pattern refused the transition 8 ns late and passed it 7 ns late and on time, as it must
   check_transition_fall_pin_bad: transition fault 106384 stf on u_lane0.u_ped._6897_/B (sg13g2_nand2_1) first detected by pattern 2580
   check_transition_fall_pin_bad: the pattern refused the transition 8 ns late and passed it 7 ns late and on time, as it must
   pattern_bench refused the changed input and the strobed output of a transition pattern, as it must
   check_transition_sample refused the late transition that its pattern passed, as it must
   check_stil refused the launch and capture edges 7.5 ns apart, the missing launch and capture and the inverted bit, as it must
   launch_power refused the edge that opens every bank and macro, as it must
   launch_power refused the activity file that it could not read, as it must

``make launch_power`` fails, as the README lists: 263 of 5,820 edges (202
patterns) lie above the busiest functional cycle, three of them with their
own drop (13.5 to 14.0 mV) and the rest under the envelope's 20.8 mV.

Sign-off's notes on the main run:

.. code-block:: text

   note: survivor 4 (all): rtl/bist_collar.v:55: 'command[ENABLE] | command[CLEAR]' stuck at 1 ...
   note: survivor 11 (all): rtl/sram_256x16.v:32: u_lane0.u_tables.u_ped0.clock_enable stuck at 1
   note: survivor 30 (all): rtl/tri_solver.v:600: u_lane1.u_solver.request_valid is never reset
   note: survivor 90 (control): rtl/tri_solver.v:517: u_lane1.u_solver.need_phase0 stuck at 0 ...
   note: survivor 91 (control): rtl/tri_solver.v:635: u_lane1.u_solver.request_stages[1].keep_row_q stuck at 1
   note: survivor 100 (control): rtl/sync_bit.v:15: u_ahb.u_clk_reset_sync.sync_stage0 stuck at 1
   note: survivor 110 (control): rtl/tri_solver.v:628: u_lane1.u_solver.request_stages[0].diagonal_q stuck at 1
   note: not a full proof: 347 of 37356 compare points rest on 20000 random cycles (u_lane0.u_ped.part_high[10], ...)
   note: listed with a reason, and not verified: other/rst_n
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The survivors are run 15's (README, Open items). ``other/rst_n`` is the
crossing entry that now names the shift and capture modes.

The bad inputs of ``check_bad``, the views with their plain-session SDC
check and port tables, power by unit and groups, the proofs of the final
netlist and against the frozen RTL and the BIST gating check were also run as
separate make calls in the clone, and all passed, each refusing its bad
input. ``make signoff`` itself had not returned when this record was written:
it was running its own pass of the bad inputs. Not checked in this run: a
second generator run to show the pattern file repeats, and the power of a
pattern's edges by the power tool beyond the three calibrated patterns.
