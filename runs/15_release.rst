Run 15: release 1.5, the repairs taken back at their causes
============================================================

Run 15 is the release run of release 1.5. A fresh clone of commit
``de62578`` was placed beside copies of the locked limits and testbench and
built with ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder.
Its main sign-off run failed one item: the enable of lane 0's Cholesky observer
gate read 1.004 ns of slew against the constraints' 1.0 ns. The ECO stage had
sized that net's driver for 0.8 of the limit from OpenROAD's timer (3.08 ns
before, a buf_4 after). It now sizes for 0.6 (``e8950ac``), and the same clone,
brought to that commit, ran ``make signoff SIGNOFF_FLAGS=--record`` again:
the content stamps redid only the ECO stage and what follows it. The same clone
was then judged with ``signoff run signoff/recon.toml --release``. The RTL is
release 1.4's, so ``runs/signoff.csv`` holds run 15's figures.

.. image:: 15_final.png
   :width: 480

.. image:: 15_units.png
   :width: 480

.. image:: 15_congestion.png
   :width: 480

The setup repair at global route
--------------------------------

``15_repair_paths.rst`` traces release 1.4's 1,250 rebuffer cells and its 26
cells across the template row to their cause, with the 20 worst paths of runs
13, 14 and 15 where the repair begins and the trials 15a to 15g. In short,
release 1.4's scale products crossed the template row from an inverter 264 um
south of it, with 0.33 ns more wire through the channel between the lanes'
template macros, and the clock-tree stage's setup repair was undone at its end
in every release. The global-route repair now sizes and swaps pins only, the
tree stage repairs no setup, and hold is repaired to its margin alone. In run
15 the repair went from -1.127 ns to +0.079 ns at global route with no
rebuffer cell, and ``keep_units_in_bands`` found nothing to move in the
clock-tree, global-route or routed stages.

==============================  ============  ============  ============
Global route                    Run 13        Run 14        Run 15
==============================  ============  ============  ============
worst slack where repair began  -0.576 ns     -0.991 ns     -1.127 ns
end of the stage                +0.132 ns     +0.208 ns     +0.079 ns
rebuffer cells                  0             1,250         0
units across a row after it     0             4 (26 cells)  0
overflow before the repair      11,940        5,008         5,307
congested gcells after repair   7,513         2,341         2,668
==============================  ============  ============  ============

Area
----

By kind of cell, from the final layouts (``make area_by_kind``; the totals are
sign-off's cell area):

================  ===========  ===========  ===========  ==========
Cells             Run 13 um2   Run 14 um2   Run 15 um2   15 vs 14
================  ===========  ===========  ===========  ==========
logic                 684,963      694,327      688,367      -5,960
flip-flops            753,546      753,537      753,480         -57
clock gates             7,588        9,500        9,500          +0
clock tree             37,629       43,564       41,595      -1,969
repair buffers         84,290      115,300       84,279     -31,021
hold buffers            7,573        9,039        2,781      -6,258
port buffers            2,181        2,840        2,186        -654
antenna diodes            457          397          419         +22
total               1,578,227    1,628,504    1,582,609     -45,895
================  ===========  ===========  ===========  ==========

Repair, tree, hold and port cells take 130,841 um2 against run 13's 131,673
um2 and run 14's 170,743 um2. The logic is 3,404 um2 over run 13's, the gates'
own logic. What recovery is left: the routed rounds give slack above 0.40 ns
back as smaller cells in their first round only; the 84,279 um2 of repair
buffers are mostly the slew and fanout buffers of placement (8,581 of its 9,729 cells), which
no later step takes out where the routed wires no longer need them. The
specification's 53% would need 1,534,855 um2, 47,754 um2 less, more than the
gates and the tree together.

Clock tree
----------

=============================  ==============  ==============  ==============
Figure (slow corner)           Run 13          Run 14          Run 15
=============================  ==============  ==============  ==============
tree cells                     2,556           2,757           2,737
tree area                      37,629 um2      43,564 um2      41,595 um2
clock gates                    246             308             308
gates moved to their loads     --              --              296 (71 mm)
leaf buffers to buf_4          --              --              687 (7 back)
mean register arrival          2.965 ns        3.571 ns        2.521 ns
clock skew (sign-off)          0.477 ns        0.615 ns        0.422 ns
flip-flop spread (views)       0.502 ns        0.549 ns        0.435 ns (views)
port skew, func                0.132 ns        0.106 ns        0.217 ns
port skew, shift               0.310 ns        0.469 ns        0.226 ns
clock slew, typical            107 ps          116 ps          120 ps
clock slew, slow (own check)   --              0.204 ns        0.188 ns
repeaters                      0               0               0
=============================  ==============  ==============  ==============

The extra 0.6 ns of release 1.4 was above the gates: one more trunk leg and
two to three more padded levels, because placement left a gate a median 300 um
from its bank (up to 965 um for the solvers' update stages), the builder moved
it there after laying the upper tree, and it padded every ungated leaf to the
deepest gated branch. One gate's delay at the slow corner (sg13g2_slgcp_1,
CLK to GCLK at 0.0525 ns and 0.0125 pF) is 0.185 ns, so the arrival aim was
3.150 ns. The functional port skew is the one clock aim missed: a chain end in
lane 0's solver (``slots[3].partials[2].value[27]``) is clocked 0.217 ns after
the mean; the leaf step raised the checkpoint's estimate from 0.041 to
0.083 ns, and trial 15b's tree without it read 0.130 ns at sign-off.

Timing
------

==================  ========  =========
Scene               Flow      Sign-off
==================  ========  =========
slow setup          +0.401    +0.401
slow hold           +0.230    +0.230
fast hold           +0.070    +0.070
shift, fast hold    +0.070    +0.070
==================  ========  =========

Worst paths at sign-off, the same in every mode:

* setup +0.401 ns: ``u_lane0.u_solver.u_scale.product[25]`` into
  ``u_lane0.u_xp.energy_high[40]``, across the template row;
* hold +0.070 ns at the fast corner: ``u_records.u_fifo1.entries[6].entry[6]``
  into ``u_lane1.u_xp.meta_q[16]/SCD``, a scan hop between chain neighbours.

The hold aims (+0.102 ns functional, +0.098 ns shift) are not met. The delay
cells on the macros' inputs and the scan inputs' first registers (33 in the
routed rounds) took those pins over 0.12 ns, and the worst hold moved to the
chains' own hops. Trial 15g, whose routed hold repair still padded 664 ends
that met its margin, read +0.104 ns but 54.60% utilization.

Power and grid
--------------

==============================  ============  ============
Figure                          Run 14        Run 15
==============================  ============  ============
Power, functional peak          104.8 mW      103.1 mW
Power, BIST                     78.0 mW       77.1 mW
Power, workload                 104.1 mW      102.4 mW
Drop, functional (sign-off)     0.45%         0.48% (5.73 mV)
Drop, BIST (sign-off)           0.35%         0.37% (4.45 mV)
Drop at 1.25 x (own)            6.7 mV        7.2 mV (functional)
Current density at 1.25 x       70% of bar    69% of bar (functional)
Wire length                     7,136 mm      7,021 mm
==============================  ============  ============

Stuck-at test
-------------

========================== ===================== =====================
Class (collapsed,          Run 14                Run 15
uncollapsed)
========================== ===================== =====================
faults                     507,855 / 697,212     504,979 / 682,636
detected                   486,828 / 668,402     484,054 / 654,481
possibly detected          1,739 / 2,103         1,666 / 1,968
tied                       12,838 / 13,690       12,838 / 13,692
redundant                  1,505 / 2,423         1,490 / 2,355
held pins                  178 / 250             177 / 242
macros                     4,741 / 10,318        4,728 / 9,872
not detected               26 / 26               26 / 26
test coverage              98.65% / 98.14%       98.66% / 98.18%
fault coverage             95.86% / 95.87%       95.86% / 95.88%
patterns, test time        663, 49.2 ms          472, 35.1 ms
shift faults stopped       1,249 (limit 512)     0 (no limit)
========================== ===================== =====================

``15_pattern_trace.rst`` traces the growth of release 1.4's pattern set to its
step-decoded clock gates and gives the generator's changes. All 472 patterns
were shifted through the chains of the final netlist (5,543,874 bits), and the
fault sample agreed on 56 of 56 faults.

Proof
-----

The group proof and the frozen proof are release 1.4's (the RTL did not
change). The stale-record copy is now refused by a trace: a search of 55
cycles that follows one fit from reset finds ``rec_data`` differing in cycle
54 (equivalence description, Refusals). In run 15's ``make signoff`` the frozen proof and its refusals passed again, the stale-record refusal among them.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clone, after the ECO stage's
correction, took about 100 minutes beside other runs on the same machine and
ended with status 0. The main run ended in SIGNOFF PASS with 29 checks passed
(frozen, rebuilt, levels, faults and record not applicable), the BIST and
workload power runs passed, and every own check passed and refused its bad
input: the floorplan check (utilization 54.16%) and the crossing check (no
unit split, no clock net round a row) on the final layout among them. The
first run at ``de62578`` had failed only sign-off's ``electrical`` check
(1.004 ns at ``u_lane0.u_tables.u_chol.u_observer.u_clock_gate.u_cell/GATE``).
``flow/power_units.py`` stopped on the 33 ``hold_pad`` cells of the routed
rounds as cells of no unit; it was corrected (``4610a17``) and pulled into the
clone before its step ran.
The release run:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 1128 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS recon-func: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.4's two failing checks had stood in ``signoff/pending`` under keys
of their own. The release run of release 1.4's layout with those rows in place
(run 14's clone, ``--release``) printed SIGNOFF PASS with 30 passed and no
mention of them, since rows without the design's name are the project's own.
They are removed with this record.

Sign-off's notes on this run:

.. code-block:: text

   note: survivor 91 (control): rtl/tri_solver.v:635: u_lane1.u_solver.request_stages[1].keep_row_q stuck at 1
   note: survivor 110 (control): rtl/tri_solver.v:628: u_lane1.u_solver.request_stages[0].diagonal_q stuck at 1
   note: not a full proof: 346 of 37356 compare points rest on 20000 random cycles (u_lane0.u_ped.part_high[10], ...)
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The other survivors (4, 11, 30, 90, 100) are run 14's (README, Open items).

Not run or not checked: the flow-against-sign-off comparison at the fast
corner's setup, and the power by unit and bank use of run 15 beyond what
``make signoff`` writes.
