Run 16: at-speed transition test
================================

The block's stuck-at test is applied at the 20 MHz shift clock, so it says
nothing about paths that are too slow for the 137 MHz ``clk``. The at-speed
test adds transition patterns, applied launch-on-capture: the chains are
loaded at 20 MHz, ``scan_en`` falls, and the clock controller gives ``clk``
two pulses 7.299 ns apart. The launch edge loads the functional response of
the loaded state and the capture edge samples the transitions that it set
off. Each site of the stuck-at fault list has a slow-to-rise and a
slow-to-fall fault.

All figures below come from the run 15 netlist (release 1.5, the released
``6_final.v``) and were made in the build folder ``build/h_tt`` with the
generator on 4 threads and seed 1. The rerun on run 16's netlist comes later.

Fault model
-----------

A pattern detects a transition fault when the launch cycle sets the site to
its old value, the capture cycle's good value is the new one, and the site
held at its old value through the capture cycle changes a chain flop that
the capture edge clocks. In both cycles the clock gates follow their
functional enables, the inputs keep the values they had at the last shift
edge, the resets are inactive and the macros' read data are unknown. No
output is strobed. Faults are merged only through buffers, inverters and
fanout-free connections, since a gate's input and output transitions are not
tested by the same patterns.

The clock network needs a rule of its own, because its pins pulse in both
cycles. We take a clock pin that is slow to rise as a missed launch edge for
the registers behind it, and one that is slow to fall as a missed capture
edge, since the pin is still high when the capture edge should rise. The
ceiling, the generator and the plain evaluation of the self-check all apply
this rule, and the clock network's faults are shown apart below.

Ceiling
-------

Some transitions can't be tested by launch-on-capture at all.
``make transition_ceiling`` counts them from the test model alone
(dft/transition_ceiling.py). A fault goes to the first cause in the table
that applies to it.

===========================================================================  =========  ===========
Transition faults (run 15 netlist)                                           Collapsed  Uncollapsed
===========================================================================  =========  ===========
unused (no path to a flop, a macro or an output)                             0          0
tied (tie cells fix the site)                                                25,676     27,384
scan enable (SCE pins and the scan-enable tree, 0 in both pulses)            29,408     34,646
scan data (SCD pins and the logic that only feeds them)                      23,896     24,842
resets held inactive (``rst_n``, ``hresetn`` and their trees)                3,336      4,232
other held pins (``test_mode``, ``hclk`` and what they fix)                  42         88
blocked by a held value on every path                                        8          16
macros (macro pins, logic only read by macros or only fed by macro outputs)  3,410      7,592
read registers (logic launched only by registers that load a macro's word)   9,486      11,860
held inputs (logic fed only by inputs and tie cells)                         644        1,196
observed only at output ports                                                222        496
untestable by launch-on-capture in all                                       70,452     84,968
left, a pattern may test them                                                462,020    570,284
of these on the clock network                                                29,484     35,838
all transition faults                                                        558,148    682,636
test coverage ceiling                                                        86.77%     87.03%
the same with the clock network untestable                                   81.23%     81.56%
===========================================================================  =========  ===========

On the usual reckoning only unused, tied, tie-blocked and redundant faults
leave the denominator, so the ceiling is the faults left over all faults but
the tied ones. Redundant faults and states that no load reaches lower it
further.

The design review estimated 60,400 such faults of 652,900 and a ceiling near
90.7%. Our count differs in four ways:

- The review counted the pins alone. The pins give the same figures here
  (SCE 23,702 on the flops and 616 on the clock gates, SCD 23,702, and 2,490
  on the 1,245 flops whose reset is not tied), but the scan-enable and reset
  trees that drive them can't switch either (10,328 and 1,742 faults), nor
  can the scan-path buffers that only feed SCD pins (1,140).
- The macro class here is structural (7,592). The review took the stuck-at
  test's untestable-macro count (9,872), which also holds faults that a
  search found to need the macros.
- The 416 read registers load their macro's unknown word at the launch edge
  (or keep their loaded one), so the logic that only they launch can't be
  tested (9,486 collapsed, 11,860 uncollapsed).
- The review's 652,900 faults leave the tied ones out. Every site holds two
  transition faults, 682,636 in all, and both faults of a tied site are tied
  (27,384), which leaves 655,252 in the denominator.

The first version of the count (88.05% and 88.26%) took the read registers
as launch points and the clock tree ahead of the clock gates as held inputs.
The count above gives the figures of the review of the at-speed plan
(findings A1 and A2). The clock multiplexer is recognized by its function,
since the library's cell carries a redundant term, so the AHB domain's tree
behind it follows the clock rule like the rest.

Generator
---------

``make patterns`` now writes both tests. After the chain test, the generator
searches each transition fault by SAT on a two-cycle copy of the test model:
the loaded state drives the launch cycle's logic, whose next states drive the
capture cycle's, and the site must hold its old value in the launch cycle.
The faults are searched in rounds over a fixed shuffle of the list (2,048 in
the first round, 8,192 after), the tests of a round are merged first fit into
patterns, and every open fault is simulated against them in launch and capture
frames. Faults whose search runs out of conflicts get one more search at five
times the limit. The transition patterns are then compacted in reverse order.
The stuck-at faults that they detect (with the fault present in both cycles)
are not searched again, and the stuck-at top-off set covers the rest as
before.

The fill keeps the power of each edge down. Every clock gate and macro that no
target needs is shut in both cycles by values found once per gate or macro
(296 of the 308 gates and all 12 macros). The other 12 gates are the test
observers', which ``test_mode`` holds open. The remaining bits take, in
two passes, the value that the launch edge would load into them, so that the
open banks change only where a target needs it.

==================================================  ===========  =============
Activity per edge (run 15 netlist, 2,927 patterns)  Launch edge  Capture edge
==================================================  ===========  =============
clock gates open, mean (most)                       73 (178)     57 (154)
macros enabled, mean (most)                         1.6 (11)     4.2 (12)
flip-flops changed, mean (most)                     365 (2,469)  696 (2,618)
==================================================  ===========  =============

An unknown enable counts as open and an unknown next state as a change. 632
of the 11,851 flip-flops are on no clock gate.

Transition coverage
-------------------

=======================================  =========  ===========
Class (run 15 netlist)                   Collapsed  Uncollapsed
=======================================  =========  ===========
detected                                 451,888    558,243
undetectable: tied                       25,676     27,384
undetectable: redundant                  2,016      2,449
untestable: macros                       3,922      8,188
untestable by launch-on-capture          74,309     85,765
aborted                                  337        607
all                                      558,148    682,636
test coverage                            85.19%     85.51%
fault coverage                           80.96%     81.78%
=======================================  =========  ===========

No fault is unused, blocked or left not detected. The clock network holds
29,580 collapsed faults, of which 28,313 (95.7%) are detected. The aim of 85%
is met on both counts, 1.58 and 1.52 points under the ceiling.

The units with most faults lost (collapsed, from ``transition_coverage.rst``):

================  ========  ========  =====  ========  ==========
Unit              Faults    Detected  Tied   Untested  Coverage
================  ========  ========  =====  ========  ==========
u_lane0.u_solver  119,596   101,711   5,502  12,383    89.59%
u_lane1.u_solver  119,764   101,755   5,498  12,511    89.55%
(top)             20,058    11,818    6      8,234     59.08%
u_lane0.u_tables  14,980    7,155     1,846  5,979     54.49%
u_lane1.u_tables  14,976    7,192     1,842  5,942     54.78%
u_records         19,318    12,258    2,446  4,614     72.67%
u_lane0.u_ped     29,324    22,715    724    5,885     80.18%
u_lane1.u_ped     29,348    22,713    724    5,911     80.06%
================  ========  ========  =====  ========  ==========

Untested counts every class but detected and tied. The input units (63.9%
and 63.6%) are small and lose most of their faults to the scan-enable and
scan-data pins of their registers (566 of the 794 untested in lane 0).

What the undetected faults are
------------------------------

``make transition_trace`` sorts the undetected faults of the denominator by
the ceiling's causes first, then by banks that no pattern opens, then by the
search's own classes.

===========================================================================  =========  ===========
Cause (run 15 netlist)                                                       Collapsed  Uncollapsed
===========================================================================  =========  ===========
scan enable (SCE pins and the scan-enable tree, 0 in both pulses)            29,373     34,610
scan data (SCD pins and the logic that only feeds them)                      23,896     24,842
resets held inactive (``rst_n``, ``hresetn`` and their trees)                3,336      4,232
other held pins (``test_mode``, ``hclk`` and what they fix)                  42         88
blocked by a held value on every path                                        8          16
macros (macro pins, logic only read by macros or only fed by macro outputs)  3,410      7,592
read registers (logic launched only by registers that load a macro's word)   9,486      11,860
held inputs (logic fed only by inputs and tie cells)                         642        1,194
observed only at output ports                                                206        416
clock network, no missed edge shows (search)                                 1,139      1,406
needs the macros (search)                                                    48         56
no loaded state launches and observes it (search)                            6,946      8,212
search aborted                                                               36         36
all undetected in the denominator                                            78,568     94,560
===========================================================================  =========  ===========

Every clock gate opens at both edges in some pattern, so no bank is lost to a
gate that stays shut. The structural causes take 70,399 of the 78,568 faults.
The largest of them that the design could change is the read registers'
(finding A1 of the review). A test-mode path that loads each read register
from its macro's observed inputs would let them launch, but that is an RTL
change and not part of this run. The search proves 6,946 more faults
untestable in two cycles: no loaded state both launches the transition and
lets the capture edge see it. Most of them are in the pedestal trackers
(1,980 and 1,952), the register file (869), the solvers (about 300 a lane)
and the BIST sequencer (242), and 972 are flop pins (623 Q, 349 D). The
clock-network faults left undetected are mostly the clock pins of the read
registers (832 of 1,171), whose missed edge only changes an unknown word.

What we tried
-------------

The aim was met by the first full run, so no attempt was needed for it. We
measured three changes on the transition part alone.

===========================================  ========  ============  ===========
Transition part (run 15 netlist)             Patterns  Test cov.     Time (4 th.)
===========================================  ========  ============  ===========
rounds of 2,048 faults, hold fill            3,261     not recorded  245 s
rounds of 8,192 after the first, hold fill   2,961     85.17%        244 s
the same, random fill (2 threads)            1,646     not recorded  395 s
the same as the second, aborted faults       2,962     85.17%        584 s
searched again at five times the limit
the same, clock multiplexer recognized       2,927     85.19%        526 s
(the run whose figures are given here)
===========================================  ========  ============  ===========

The random fill needs 44% fewer patterns and detects slightly more faults at
the same search count (451,260 against 448,668 after 83,968 searches), but
it lets every don't-care bit of an open bank change at the launch edge, which
the review found can pass the bank count and still draw more than the
busiest functional cycle (finding A3). We keep the hold fill. The second
search of the aborted faults decided 1,094 of the 1,431 without a coverage
change; we keep it, since it leaves fewer faults undecided.

Pattern set
-----------

The set is applied in the order of the table. A transition pattern takes its
1,482 shift cycles, a shift period of dead time on each side of its two pulses
and the 7.299 ns between them. The last unload is counted with the stuck-at
part.

=========================================  ========  =====================
Part (run 15 netlist)                      Patterns  Test time at 20 MHz
=========================================  ========  =====================
chain test                                 1         0.07 ms
transition patterns                        2,927     217.20 ms
stuck-at top-off (one reset, 131 capture)  132       9.86 ms
all                                        3,060     227.14 ms
=========================================  ========  =====================

The stuck-at set of run 15 alone needed 472 patterns and 35.1 ms. The
transition patterns detect 392,492 collapsed stuck-at faults first, the chain
test 85,376, and the top-off set searches the 7,549 left after a block of
random patterns. The stuck-at coverage of the whole set is a little higher
than run 15's.

=====================================  =========  ===========
Stuck-at class (run 15 netlist)        Collapsed  Uncollapsed
=====================================  =========  ===========
detected                               484,448    654,935
possibly detected                      1,272      1,514
undetectable: tied                     12,838     13,692
undetectable: redundant                1,490      2,355
ATPG-untestable: held pins             177        242
ATPG-untestable: macros                4,728      9,872
not detected                           26         26
test coverage                          98.74%     98.25%
test coverage, half credit for PD      98.87%     98.37%
fault coverage                         95.93%     95.94%
=====================================  =========  ===========

Run 15 read 98.66% and 98.18%.

Both tests by unit group, as the stuck-at fault counts group them
(dft/fault_units.py), test coverage collapsed and uncollapsed:

================  ===============  ===============  ===============  ===============
Group             Stuck-at, coll.  Stuck-at, unc.   Transition, col  Transition, unc
================  ===============  ===============  ===============  ===============
u_lane0.u_solver  99.93%           99.94%           89.59%           91.12%
u_lane1.u_solver  99.90%           99.91%           89.55%           91.10%
u_lane0.u_input   99.21%           99.36%           63.90%           66.47%
u_lane1.u_input   99.56%           99.64%           63.57%           65.76%
u_lane0.u_ped     99.31%           99.48%           80.18%           82.53%
u_lane1.u_ped     99.68%           99.75%           80.06%           82.38%
the rest          97.43%           96.47%           82.65%           81.54%
================  ===============  ===============  ===============  ===============

The stuck-at tables by unit are in ``coverage.rst`` and the transition ones in
``transition_coverage.rst``, both written by ``make patterns``. Of the units
outside these groups, the tables beside the macros have the lowest coverage in
both tests (about 84% stuck-at and 55% transition, collapsed, in each lane).
In lane 0 the read registers take 1,830 of their untested transition faults
and the macros 1,084.

``make patterns`` took 4,056 s on 4 threads.
Of these, 3,519 s went to the faults that disturb the shift, which are
simulated cycle by cycle through every pattern: 789 of them stay undetected
in 35 groups of machines and are carried through all 2,927 transition
patterns. The transition search took 526 s. ``make patterns_short`` on the
placed netlist took 1 min 25 s (490 patterns, transition test coverage 66.98%
after two rounds of search).

Checks
------

``make check_atpg`` passes: the naive evaluation agrees with the 64-wide
simulation on all 2,048 loads and inputs of the small model for its 194
transition faults (397,312 pairs), the cycle-by-cycle bench agrees with the
procedure simulation on a set with four transition patterns, and the classes
and first patterns of the generator's own run on that model pass the plain
check, transition classes included. ``check_atpg_classes_bad`` refuses eight
planted transition classes as well as the nine stuck-at ones. Two runs of the
small model on 3 threads wrote the same files.

Not checked in this run: the patterns in the simulator on the gate netlist
(``check_patterns`` and the delay sample), the power of the worst edges in
the power tool, and a second full run to show that the run 15 files repeat.
