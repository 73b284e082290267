Run 13: release 1.3, the floorplan on the data flow and sign-off's parasitics
=============================================================================

Run 13 is the release run of release 1.3. A fresh clone of commit ``de3ceea``
was placed beside copies of the locked limits and testbench and built with
``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, and the
same clone was then judged with ``signoff run signoff/recon.toml --release``.
The RTL is that of ``747ab2b``: the frozen RTL with the test observers and 17
clock gates on banks that hold their value when their load enable is low. The
figures moved, so ``runs/signoff.csv`` holds run 13's.

.. image:: 13_final.png
   :width: 480

Power of release 1.2
--------------------

We split sign-off's per-instance power of run 12's layout by unit and by group
for the three cases: the functional peak, BIST, and the typical workload
(``+test=workload``, a third power run that ``make signoff`` now makes). The
full tables, with every clock gate's open share, are in
``runs/12_power_units.rst`` and ``runs/13_power_units.rst``, written by
``make power_units``. The largest consumers that hold clock or data activity
without use were:

=============================================== ============== =========================
Consumer (run 12)                               Power          Case
=============================================== ============== =========================
five stage units of both lanes, lanes empty     61.1 mW        BIST (45.7 mW in the two
                                                               solvers)
solver multipliers on steps and slots whose     about 10 mW    functional peak (estimate
product is not used                                            from the step schedule)
873 register bits held in at least 99% of       7.4 mW         functional peak (6.2 mW in
cycles but clocked every cycle                                 the pedestal trackers)
repair cells outside the units (rebuffers,      15.9 mW        functional peak
fanout, remapped logic, slew, hold)
transparency unit's logic between fits          up to 2.7 mW   functional peak
=============================================== ============== =========================

8,475 of the 11,851 flip-flops were behind one of 229 clock gates. The fanout
buffers grew from 1,842 (release 1.1) to 3,857 because the setup repair at
global route inserted 1,545 of them (1,055 on data nets, 428 on ``scan_en``,
62 on resets), and none in release 1.1. The observers' taps account for 4 and
the macro inputs for 6.

Floorplan
---------

Each lane's normal-vector unit now takes the top 210 um of its half of the
fit band, under its template macro, the solver the rest of the band above its
Cholesky macro, the transparency unit its half of the transparency band, and
the input stages and pedestal trackers the north band. Placement regions hold
the units during global placement and are then removed, since the legalizer
keeps every other cell out of a region and the first trial (with regions kept)
put the buffers of in-region nets outside them, a template macro's read data
1.1 mm away and ``scan_en`` leaves at 2.9 ns of slew. With the plan's band
split the fit band was packed to 68%, so it grows to 500 of the 820 parts of
the logic height. Stacked as an L round the normal-vector unit, the solver's
control nets missed setup by 0.8 ns after the tree, so both units take full
rectangles of the lane's half.

.. image:: 13_units.png
   :width: 600

Nets that cross a macro row at global placement, by the unit of their driver
(``make check_crossing`` writes the same count on the final layout):

============================== =============== =============== ================ ================
Row                            Run 12 nets     Run 13 nets     Run 12 length    Run 13 length
============================== =============== =============== ================ ================
templates                      819             709             475 mm           611 mm
transparency and pedestals     313             259             223 mm           226 mm
stage units on both sides      12              0
============================== =============== =============== ================ ================

The lengths are half perimeters. Run 12's crossing nets were mostly the
placer's own buffers (486 at the template row), run 13's are the solvers'
amplitudes to the transparency units (196 and 189), the table buses (60 and
59) and the sample buses of the input stages (33 each). The crossing nets are
longer because the template row stands 79 um higher and the solvers send their
amplitudes from the bottom of the fit band.

Global routing left more congestion than in run 12: 7,097 gcell edges over
their adjusted capacity (5,134 in run 12) and 7,513 congested gcells in the
picture (1,674), most of them by one track, in the fit band where both
lanes' solvers are packed at about 57% and at the inner ends of the template
macros. The detailed router left 9 markers, which the ECO stage cleared.

.. image:: 13_congestion.png
   :width: 600

Clock tree
----------

With each stage unit in one band, the tree builder's nets keep to their bands.
After the tree, two loads on nets of the free tree that reached across a row
were moved to a tap in their own band (one in run 13), and the macros' clock
gates take taps in their own band only. No net needed a repeater, and no
clock net passes a row's macros (34 did in run 12).

================================== ============== ==============
Tree (slow corner)                 Run 12         Run 13
================================== ============== ==============
tree buffers                       2,591 + 29     2,556
levels (tree builder)              24             19
mean register arrival (sign-off)   3.304 ns       2.965 ns
flip-flop spread (views, late)     2.28 ns (1)    0.502 ns
clock skew (sign-off)              1.555 ns       0.477 ns
port skew, functional modes        0.395 ns       0.132 ns
port skew, shift mode              1.374 ns       0.310 ns
macro lead at the slow corner      0.30 to 1.00   0.30 to 0.63
================================== ============== ==============

(1) Run 12's views report counted the macros, which are clocked early on
purpose, with the registers; run 13's counts the flip-flops alone. The
observers' 96 registers have no clock in functional mode and are counted
apart.

The spread misses the aim of 0.30 ns, and the shift mode's port skew misses
run 11's 0.283 ns by 27 ps. The latest flip-flops sit behind the transparency
units' stage gates, whose ``sg13g2_slgcp_1`` drives a large tree buffer, and
the tree builder balances gated branches only coarsely. Two trials on release
1.2's netlist did not help: a skew bound of 0.15 ns in the tree builder
narrowed the spread at global route from 0.45 to 0.41 ns but added 0.7 ns of
insertion delay, and a tree without ``sg13g2_buf_16`` widened it to 0.65 ns.

Timing on sign-off's parasitics
-------------------------------

The routed repair runs up to four rounds, each on OpenROAD's extraction with
the kit's rules and cut resistances, scaled as sign-off scales it, with a setup
margin of 0.45 ns and a hold margin of 0.05 ns, and the first round gives the
spare slack back for power. The routed reports and the ECO stage read the same
parasitics. The flow's final slacks against sign-off's:

=================== =============== =============== =============== ===============
Scene               Flow setup      Sign-off setup  Flow hold       Sign-off hold
=================== =============== =============== =============== ===============
slow, functional    +0.332 ns       +0.333 ns       +0.314 ns       +0.314 ns
fast, functional    +2.421 ns       +2.497 ns       +0.100 ns       +0.102 ns
fast, shift         +37.346 ns      +37.346 ns      +0.098 ns       +0.098 ns
=================== =============== =============== =============== ===============

The fast corner's setup differs by 76 ps because the flow times both corners
in one session, where the constraints' reference register for the port budgets
is the one nearest the mean at both corners, and sign-off picks one for each
corner. On release 1.2's layout the flow's own slack had been +0.565 ns
against sign-off's +0.205 ns.

The fourth round began at +0.450 ns, and the flow ended at +0.332 ns. The last
round's rerouted nets and the antenna repair after the loop are not timed
again, and the worst path, from lane 1's solver scaling register to its
transparency unit, lost 0.12 ns there. On release 1.2's netlist the same flow
signed off at +0.421 ns, and without the power recovery at +0.505 ns.

The steps were tried on release 1.2's netlist first (runs 13a to 13c in the
runs table), each judged by sign-off's timing and power groups:

======================================= =========== =========== ============= ==============
Trial (release 1.2's netlist)           Setup (so)  Hold (so)   Power, peak   Cell area
======================================= =========== =========== ============= ==============
13a new floorplan, old routed repair    -0.054 ns   +0.070 ns   131.3 mW      1,598,996 um2
13b repair on sign-off's parasitics,    +0.505 ns   +0.089 ns   131.8 mW      1,621,881 um2
1.0 ns bound
13c and power recovery, bound without   +0.421 ns   +0.080 ns   130.2 mW      1,581,275 um2
the 20% margin
======================================= =========== =========== ============= ==============

13a read +0.102 ns in the flow and missed at sign-off, which is why the
routed repair moved to sign-off's parasitics. 13a also failed sign-off's
slew check at the new 1.0 ns bound, which its flow had not yet repaired to.

Worst paths of each mode at sign-off:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.33345 ns (at least 0), u_lane1.u_solver.u_scale.product[12]$_DFF_P_/Q to u_lane1.u_xp.energy_high[40]$_DFF_P_/D
   hold/func/slow_1p08V_125C  | 0.31404 ns (at least 0), u_lane0.u_tables.u_chol.u_collar.address_q[5]$_DFFE_PP_/Q to u_lane0.u_tables.u_chol.u_macro/A_BIST_ADDR[5]
   hold/func/fast_1p32V_m40C  | 0.1017 ns (at least 0), u_lane1.u_tables.host_wdata_q[59]$_DFF_P_/Q to u_lane1.u_tables.u_tmpl.u_macro/A_DIN[59]
   hold/shift/fast_1p32V_m40C | 0.097835 ns (at least 0), scan_in[6] to u_ahb.hrdata_q[19]$_DFF_PN0_/SCD

The ``bist`` mode reads as ``func``, and shift mode's setup is +33.540 ns at the
slow corner.

Transitions
-----------

The constraints bound every data pin at 1.0 ns, which keeps edges in the part
of the slow library's tables below 1.26 ns and within a seventh of the period.
Sign-off's slew check applies the constraints' bound, not only the library's:
its report gives "at most 1" for every data pin (2.507 ns in run 12), and the
worst pin is at 0.80 ns at the typical corner. The ECO stage also sizes up
drivers of constant nets, which the router's timer reads with no slew and
OpenROAD's does not (11 cells).

Power
-----

==================================== ============== ============== ==============
Power (mW, typical corner)           Functional     BIST           Workload
==================================== ============== ============== ==============
run 12                               128.7          126.7          127.0
run 13                               125.1          126.9          124.1
aim                                  115.8          101.4          reported
==================================== ============== ============== ==============

============== ========= ========= ========= =========
Group (mW)     Run 12    Run 13    Run 12    Run 13
               peak      peak      BIST      BIST
============== ========= ========= ========= =========
clock network  17.2      14.7      12.7      11.4
registers      53.2      48.7      35.4      31.0
logic          46.0      49.5      30.5      36.4
macros         12.2      12.2      48.1      48.1
============== ========= ========= ========= =========

The new gates and the smaller tree take 4.5 mW from the registers and 2.5 mW
from the clock network at the functional peak, and the 1.0 ns bound costs
logic power: 5,227 slew and load buffers draw 7.8 mW on release 1.2's netlist
in this floorplan, against 0.6 mW in run 12. Gating the five stage units
through BIST, which the table named as the largest waste, passed the testbench
but could not be proved equal to the frozen RTL: each of four variants ended
undecided, because registers that change in the frozen design during BIST
hold in the gated one, and the proof cannot find that the lanes are idle then.
None landed, so BIST is where it was, and ``check_gating_bist`` fails on the
design, as it must. Both power aims stay open.

Figures
-------

=============================  ==============  ==============
Figure                         Run 12 (1.2)    Run 13 (1.3)
=============================  ==============  ==============
Setup, slow (ns, sign-off)     +0.205          +0.333
Hold, worst (ns, sign-off)     +0.044          +0.098
Clock slew, typical (ps)       111             107
Clock skew (ns, sign-off)      1.555           0.477
Port skew, func, slow (ns)     0.395           0.132
Port skew, shift, slow (ns)    1.374           0.310
Wire length (mm)               6,950           7,156
Power, functional (mW)         128.7           125.1
Power, BIST (mW)               126.7           126.9
Drop, worst (sign-off)         0.555%          0.523%
Drop at 1.25 x (own, mV)       8.3             7.8
Current density, 1.25 x        86% of bar      88% of bar
Cells synthesized              82,380          81,923
Flip-flops                     11,851          11,851
Clock gates                    229             246
Cell area (um2, sign-off)      1,583,882       1,578,227
Utilization (sign-off)         54.19%          54.06%
Clock repeaters                29              0
=============================  ==============  ==============

Stuck-at test
-------------

The stuck-at test of the final netlist (``make patterns``), on the usual
reckoning:

========================== ===================== =====================
Class (collapsed,          Run 12                Run 13
uncollapsed)
========================== ===================== =====================
faults                     505,872 / 692,224     504,162 / 682,708
detected                   484,764 / 660,694     483,273 / 654,653
possibly detected          1,233 / 1,493         1,526 / 1,804
tied                       13,412 / 16,247       12,835 / 13,687
redundant                  1,244 / 2,056         1,559 / 2,380
held pins                  170 / 213             174 / 236
macros                     5,001 / 11,466        4,768 / 9,912
not detected               45 / 47               24 / 24
test coverage              98.69% / 98.04%       98.67% / 98.20%
fault coverage             95.83% / 95.45%       95.86% / 95.89%
patterns, test time        483, 35.9 ms          482, 35.8 ms
========================== ===================== =====================

Possibly detected faults rose by 293 collapsed. The scan enables of the 17
new clock gates explain about 85 of them, and the rest was not traced. The
uncollapsed test coverage rose by 0.16 points, and the uncollapsed macro class
shrank by 1,554 faults. The chain test detects 85,209 faults first. Every one of the 482 patterns was shifted through the final
netlist in the simulator, 5,664,438 bits, and the planted fault is still
refused.

Sign-off
--------

``make signoff`` took 118 minutes, beside other runs on the same machine. The main run ended in SIGNOFF PASS with
29 checks passed (frozen, rebuilt, levels and faults not applicable), and the
BIST and workload power runs passed. Every own check passed and refused its
bad input, except ``check_gating_bist``, which fails on the design (each
stage unit is clocked in all 2,576 cycles of both BIST windows) and is a
listed miss. The release run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1111 s
   PASS  lvs          12 of 12 items passed, 1112 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS recon-func: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's notes on this run are those of run 12, with a new surviving mutant:

.. code-block:: text

   note: survivor 28 (all): rtl/tri_solver.v:491: u_lane1.u_solver.request_valid is never reset
   note: not a full proof: 309 of 37356 compare points rest on 20000 random cycles (u_lane0.u_ped.part_high[10], ...)
   note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal1; VSS over its 5 pin shapes on TopMetal1

Mutant 28 takes the reset off the solver's ``request_valid``, which the
mutation tool drew for the first time in this run, in code that this release
did not change. The register shifts in the solver's grant, which is low while
``rst_n`` is low, so it holds zeros three cycles into the 14 cycles that
``rst_n`` must stay low, as with mutant 31 (README, Known weaknesses).
