Run 14: release 1.4, a datapath that works only on data that is used
======================================================================

Run 14 is the release run of release 1.4. A fresh clone of commit
``e89c7b6`` was placed beside copies of the locked limits and testbench and
built with ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder,
and the same clone was then judged with ``signoff run signoff/recon.toml
--release``. The RTL is release 1.3's with 62 more clock gates: 22 a lane in
the solver (``72f60f3``) and 9 a lane in the input stage and pedestal tracker
(``242d18d``). The figures moved, so ``runs/signoff.csv`` holds run 14's.

.. image:: 14_final.png
   :width: 480

.. image:: 14_units.png
   :width: 480

.. image:: 14_congestion.png
   :width: 480

Where the power went
--------------------

``make bank_use`` counts, for every register bank of the five stage units,
its loads, its value changes and the loads whose value a later cycle reads,
traced from the fit's slot, step and valid bits, in the testbench's peak,
BIST and workload runs, and gives each bank's power from the sign-off power
runs (``13_bank_use.rst`` for release 1.3, ``14_bank_use.rst`` for this run
with run 13 beside it). Power by unit and group is in ``14_power_units.rst``
(``13_power_units.rst`` for run 13): each lane's solver draws 16.3 mW at the
peak and 5.9 mW in BIST (23.2 and 21.4 in run 13). In run 13 the solver's operand, stage and request
banks loaded every cycle: 81.7% of their bit loads were used at the peak and
9.3% in BIST, with 10.9 mW and 19.8 mW of register and clock power at stake
(an estimate: each bank's power times its unused share; logic is left out).
The input stage and pedestal tracker used 25% and 44% of their loads in
BIST. Those rows are the reason for each RTL change:

============================== ====== =============================================== ==================
Bank (each lane, run 13's      Gates  Loads only when                                 Run 13 loads used,
name)                                                                                 peak / BIST (%)
============================== ====== =============================================== ==================
issue partials 0 to 4 and tag  4      the next step's forward update reads it, or the 8 to 25 / 0
                                      fit leaves after step 9
link and update coefficients,  4      the next step uses that multiplier              17 to 67 / 0
with the operand select
link and update multipliers,   8      the step at that stage uses the product         17 to 67 / 0
stage and product
``step_partial``,              3      the stage holds a fit                           83 / 0
``difference`` and
``scale_diagonal``, scale
stage
request stages 0 to 2          3      the stage's request valid bit                   67 / 0
input port register            1      a header or sample is taken                     92 / 0
input sample stage and flags   1      ``port_sample``                                 83 / 0
pedestal pipeline              4      the valid bit of the stage before               83 / 0
header read's channel          2      the read's tag is a header read                 --
``quiet_blocked``              1      the frame's last sample                         --
============================== ====== =============================================== ==================

The scale multiplier's product, which launches the energy path into the
transparency unit, keeps the free clock, and its operands hold instead. The
slot ring and the loop control keep running. Table reads, their addresses and
the macros' clock-gate enables are unchanged. Faults at synthesis
(``14_fault_counts.rst``): +670 collapsed and +1,890 uncollapsed over the
whole netlist, of which the 62 gates' scan enables are 124.

Proof
-----

``make equivalence_frozen`` proves the new RTL equal to the frozen RTL of
``d8fb879`` with ``test_mode`` and ``scan_en`` at 0 (equivalence
description). In run 14:

==================================  =================  ========  =========
Task                                Verdict            Lemma     Induction
==================================  =================  ========  =========
solver group, lane 0 (101 outputs)  proved, depth 2    1 s       173 s
solver group, lane 1 (101 outputs)  proved, depth 2    1 s       195 s
front group (342 outputs)           proved, depth 2    1 s       41 s
frozen RTL against release 1.3's    2,738 points       --        88 s
composed RTL                        proved (111
                                    outputs, 1,976
                                    macro input bits,
                                    651 cell pins)
==================================  =================  ========  =========

The invariant of the solver group holds the 117 registers (2,049 bits) that
both copies keep unchanged, equal in every cycle, and 46 held registers, each
equal to release 1.3's while its condition holds; the front group's, 109
unchanged registers (1,624 bits), 22 held registers and two facts of release
1.3's pedestal tracker. The multipliers are cut out with their lemma, so the
induction holds no multiplier arithmetic: without the cut of the pedestal
tracker's ratio products the front group's induction had not ended after 15
minutes. The refusals:

* one Cholesky read a cycle late (``entry_second`` delayed): a search from
  reset finds a trace on which ``chol_rd`` and ``chol_addr`` differ in
  cycle 3;
* the record register loaded a cycle early: the induction fails at
  ``rec_data``;
* the inverted write strobe: the frozen proof finds the difference at
  ``u_lane0.u_tables.u_xpt.u_macro.A_MEN`` in frame 4.

The two new surviving mutants of sign-off's mutants check, 91 and 110, hold
a request stage's ``keep_row_q`` or ``diagonal_q`` at 1. No output changes,
and the solver group's proof refuses each at that stage's invariant
(undecided induction, the invariant named), run by hand on the two mutated
copies.

Clock tree
----------

=============================  ==============  ==============
Figure                         Run 13          Run 14
=============================  ==============  ==============
tree cells                     2,556           2,757
clock gates                    246             308
unloaded buffers removed       --              18
mean register arrival, slow    2.965 ns        3.571 ns
flip-flop insertion, slow      2.582-3.356 ns  2.949-3.808 ns
late spread, slow (views)      0.502 ns        0.549 ns
macro clock lead, slow         0.301-0.628 ns  0.249-0.668 ns
repeaters                      0               0
=============================  ==============  ==============

The clock-tree stage removed 18 tree buffers that the tree builder had
given to gates which the macro-gate move then took to earlier taps.

Figures
-------

=============================  ============  =======================
Figure                         Run 13 (1.3)  Run 14 (1.4)
=============================  ============  =======================
Setup, slow (ns, sign-off)     +0.333        +0.458
Hold, worst (ns, sign-off)     +0.098        +0.083
Clock slew, typical (ps)       107           116
Clock skew (ns, sign-off)      0.477         0.615
Port skew, func, slow (ns)     0.132         0.106
Port skew, shift, slow (ns)    0.310         0.469
Wire length (mm)               7,156         7,136
Power, functional (mW)         125.1         104.8
Power, BIST (mW)               126.9         78.0
Power, workload (mW)           124.1         104.1
Drop, functional (sign-off)    0.51%         0.45% (5.35 mV)
Drop, BIST (sign-off)          0.52%         0.35% (4.20 mV)
Drop at 1.25 x (own, mV)       7.8 (BIST)    6.7 (functional)
Current density, 1.25 x        88% of bar    70% of bar (functional)
Cells synthesized              81,923        82,430
Logic cells                    77,504        77,734
Flip-flops                     11,851        11,851
Clock gates                    246           308
Cell area (um2, sign-off)      1,578,227     1,628,504
Utilization (sign-off)         54.06%        55.28%
Global route overflow          11,940        5,008
Congested gcells after repair  7,513         2,341
Clock repeaters                0             0
Unloaded tree buffers removed  --            18
=============================  ============  =======================

Flow against sign-off, final slacks (ns; the flow's on its own extraction of the
routed layout, as in run 13):

==================  ========  =========
Scene               Flow      Sign-off
==================  ========  =========
slow setup          +0.457    +0.458
slow hold           +0.179    +0.179
fast setup          +2.463    +2.519
fast hold           +0.083    +0.083
shift, fast hold    +0.083    +0.083
==================  ========  =========

The fast corner's setup reads 56 ps below sign-off's in the flow (76 ps in
run 13), for the reason run 13 gives: one session times both corners against
one reference register for the port budgets.

Worst paths at sign-off (slow setup, fast hold, every mode the same):

* setup +0.458 ns: ``u_lane1.u_tables.u_xpt.read_register[16]`` into the
  transparency unit's slope product, through the slope multiplier;
* hold +0.083 ns: ``u_lane0.u_tables.host_wdata_q[56]`` to
  ``u_lane0.u_tables.u_chol.u_macro/A_DIN[56]``, a host write into a
  Cholesky macro;
* port skew of shift mode 0.469 ns: the test observer's
  ``signature[1]`` beside lane 1's transparency macro, clocked at 3.101 ns
  against a mean of 3.57 ns at the slow corner.

Trials
------

Three layouts of the new RTL came before the release run, each through the
whole flow at 8 threads, with sign-off's timing, clocks and power on the
final layout:

* 14a: the solver's gates only, with the routing and clock-tree stages taken
  while their closing round and buffer removal were being written. Setup
  +0.459 ns, hold +0.070 ns, functional peak 104.7 mW, BIST 80.9 mW. Clocks
  failed: port skew 0.598 ns in func and BIST (limit 0.5 ns).
* 14b: all 62 gates and the flow as released. Setup +0.458 ns, hold
  +0.083 ns, peak 104.8 mW, BIST 78.0 mW, clocks passed (port skew 0.106 ns
  in func, 0.469 ns in shift), clock skew 0.615 ns, cell area 1,628,504 um2.
* 14c: 14b with 0.07 ns of hold margin in the routed repair. The flow's final
  hold moved from +0.083 to +0.081 ns, since the worst hold path was above
  both margins.

Trial 14a's port registers in lane 1's input stage were clocked up to
0.6 ns after the mean; its tree was built by a clock-tree stage in mid-edit
and was not looked into further, since 14b's tree, from the released stage,
passed at 0.106 ns. 14c did not move the worst hold, so the margin stayed at
0.05 ns.

Area
----

Cell area grew by 50,277 um2 to 1,628,504 um2, and utilization to 55.28%
(54.06%). By kind of cell, release 1.3's final layout against release 1.4's
(own count from the final DEFs):

================  ===========  ===========  =========
Cells             Run 13 um2   Run 14 um2   Change
================  ===========  ===========  =========
repair buffers        84,290      115,300    +31,010
logic                684,963      694,327     +9,364
clock tree            37,629       43,564     +5,935
clock gates            7,588        9,500     +1,912
hold buffers           7,573        9,039     +1,466
port buffers           2,181        2,840       +659
flip-flops           753,546      753,537         -9
================  ===========  ===========  =========

The repair buffers come from the setup repair at global route: release 1.3's
sized its way from -0.576 ns to +0.093 ns, release 1.4's reached -0.160 ns by
sizing from -0.991 ns and then inserted 1,250 buffers (1,688 rebuffer cells
at the end, none in run 13). The same repair left 26 inverters and buffers of
the solvers and transparency units across the template row (after the clock
tree none were): the crossing check fails on the final layout with four split
units, and the floorplan check's utilization fails (55.28% against 53% and
1.5 points). On run 14's clock-tree layout the repair was tried four more
ways, each through global route only, at 4 or 8 threads:

* ``-skip_buffering``: 1,229 buffers still (its split was not counted);
* a move list without buffers: 1,229 buffers, four units split;
* a margin of -0.2 ns: 953 buffers, +0.052 ns after the repair, design area
  at global route 2,240,004 um2 against 2,263,453, four units split (2 to 8
  cells);
* no cell moves: four units split, the same cells.

Stuck-at test
-------------

The stuck-at test of the final netlist (``make patterns``), on the usual
reckoning:

========================== ===================== =====================
Class (collapsed,          Run 13                Run 14
uncollapsed)
========================== ===================== =====================
faults                     504,162 / 682,708     507,855 / 697,212
detected                   483,273 / 654,653     486,828 / 668,402
possibly detected          1,526 / 1,804         1,739 / 2,103
tied                       12,835 / 13,687       12,838 / 13,690
redundant                  1,559 / 2,380         1,505 / 2,423
held pins                  174 / 236             178 / 250
macros                     4,768 / 9,912         4,741 / 10,318
not detected               24 / 24               26 / 26
test coverage              98.67% / 98.20%       98.65% / 98.14%
fault coverage             95.86% / 95.89%       95.86% / 95.87%
patterns, test time        482, 35.8 ms          663, 49.2 ms
========================== ===================== =====================

Both test coverages stay above 98%, with 0.06 points less margin
uncollapsed. Possibly detected faults rose by 213 collapsed (299
uncollapsed); the 62 new gates' scan enables account for about 124
uncollapsed. The pattern set grew from 482 to 663 patterns and the test time
from 35.8 to 49.2 ms (984,710 cycles); the cause was not traced. The chain
test detects
85,685 faults first.

Sign-off
--------

``make signoff`` took 117 minutes (06:31 to 08:28), beside other runs on the
same machine. The main run ended in SIGNOFF PASS with 29 checks passed
(frozen, rebuilt, levels, faults and record not applicable), and the BIST
and workload power runs passed. Of our own checks and refusals, these failed
and make ended with status 2:

* ``check_crossing`` on the final layout: four split units (README, Open
  items), and with it ``check_crossing_final_bad``, whose planted register
  can't be told apart on a layout that already fails;
* ``check_final_floorplan``: utilization 55.28% against 53% and 1.5 points;
* ``check_clock_slew_unread`` printed that the check failed on something
  else, since its pin list named a leaf buffer that run 14's tree does not
  have, but its recipe still ended in success. Both are fixed after the run
  (commits ``591cb2a``, ``55386c2``), and the fixed list gives the expected
  verdict on run 14's layout, run by hand.

Every other own check passed and refused its bad input, the BIST gating rule
and its refusal included. The release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          12 of 12 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 1109 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS recon-func: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's notes on this run:

.. code-block:: text

   note: survivor 91 (control): rtl/tri_solver.v:635: u_lane1.u_solver.request_stages[1].keep_row_q stuck at 1
   note: survivor 110 (control): rtl/tri_solver.v:628: u_lane1.u_solver.request_stages[0].diagonal_q stuck at 1
   note: not a full proof: 306 of 37356 compare points rest on 20000 random cycles (u_lane0.u_ped.part_high[10], ...)
   note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal1; VSS over its 5 pin shapes on TopMetal1

The other survivors (4, 11, 30, 90, 100) are run 13's under new numbers
(README, Open items).
