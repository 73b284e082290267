Run 12: release 1.2, test observation and the usual reckoning
=============================================================

Run 12 is the release run of release 1.2. The RTL gains a test observer beside
each macro (commit ``a1efe5e``), the stuck-at test gains a chain test, fault
classes on the usual reckoning and a gate-level check of every pattern, and
the layout is rebuilt from synthesis with the flow of release 1.1 and three
fixes that the rebuild called for. A fresh clone of commit ``48fbd74`` was
placed beside a copy of the locked limits and built with ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder in 62 minutes,
every part passing, and the same clone was then judged with ``signoff run
signoff/recon.toml --release``. The figures moved, so ``runs/signoff.csv``
holds run 12's. Releases 1.0 and 1.1 stay buildable from ``b51ea54`` and
``a5c42a4``.

.. image:: 12_final.png
   :width: 480

Closure
-------

The first layout of the new RTL (12a) stopped in the ECO stage with "no
larger size of clkbuf_17_10__f_clk (sg13g2_buf_16)". The tree buffer drove a
leaf buffer 190 um away on the other side of lane 1's template macro, and its
net was routed 1,780 um round the macro row, so the leaf's input slew was
over the 0.25 ns limit with the largest buffer. The guides had taken such nets
through the 10 um die margin beside the macro, which stands on the core's edge,
and the detailed router never laid wire there. We closed the margin beside
every such macro to the router (an obstruction on Metal1 to Metal5) and gave
each clock net whose path along the guides is long a chain of repeaters
placed in the core clear of the macros.

With a limit of 450 um (12b) 42 repeaters went in, also on nets that a larger
tree buffer serves, and each put about 0.19 ns into its branch. The layout
signed off at setup +0.089 ns and hold +0.045 ns, and repair at global route
left 5,608 congested gcell edges. With the limit at 900 um (12c) 29 repeaters
went in and the flow ended at setup +0.565 ns, but sign-off's electrical check
failed on one pin:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer4675/A 2.59 ns (at most 2.507)

That net runs 1.5 mm between the two halves of lane 1's normal-vector unit.
The router's own extraction read it at 1.67 ns, because it gives long nets
about half and short nets about a sixth of the resistance of OpenROAD's
extraction, which sign-off runs with the same rules. The ECO stage now checks
slew and load on OpenROAD's extraction, found the net and sized its driver
from buf_2 to buf_4. Run 12 is that flow.

=============================  ==============  ==============
Figure                         Run 11 (1.1)    Run 12 (1.2)
=============================  ==============  ==============
Setup, slow (ns, sign-off)     +0.530          +0.205
Hold, worst (ns, sign-off)     +0.083          +0.044
Clock slew, typical (ps)       113             111
Clock skew (ns, sign-off)      0.464           1.555
Port skew, func, slow (ns)     0.143           0.395
Port skew, shift, slow (ns)    0.283           1.374
Congested edges after repair   1,523           1,907
Wire length (mm)               6,373           6,950
Power, functional (mW)         124.3           128.7
Power, BIST (mW)               124.3           126.7
Drop, worst (sign-off)         0.532%          0.555%
Drop at 1.25 x (own, mV)       8.0             8.3
Current density, 1.25 x        84% of bar      86% of bar
Cells synthesized              81,646          82,380
Flip-flops                     11,755          11,851
Cell area (um2, sign-off)      1,546,400       1,583,880
Utilization                    53.3%           53.8%
Clock repeaters                0               29
=============================  ==============  ==============

Setup fell by 0.33 ns and the clock skew grew. Both come from the clock
branches that reach round a macro row. The latest register clock pin,
``u_lane1.u_nv.fields[3].total_sum[18]``, sits in the far half of lane 1's
normal-vector unit, behind two repeaters and about 2 mm of routed tree wire,
and is clocked 1.37 ns after the mean at the slow corner. The tree builder
balanced that branch by straight-line distance, and nothing balances it again
after the repeaters, so the shift mode's port skew is 1.37 ns of the 1.5 ns
that sign-off allows and the functional one 0.39 of 0.5 ns. The worst setup
path lies in the same unit. The flow's own routed slack (+0.565 ns) is
optimistic because its timing repair still reads the router's extraction.

Power rose by 4.4 mW at the functional peak, 3.5 mW of it in cells outside
the units: fanout buffers (1,842 to 3,857, +1.55 mW), the clock repeaters
(+0.62 mW), tree buffers (+0.52 mW), rebuffers (+0.47 mW) and slew buffers
(+0.38 mW). The fanout buffers most likely follow the observers' taps, which
add loads to every net that feeds a macro; we did not trace them one by one.
The observers' own flops and gates draw 0.12 mW, since their clock is off
outside test mode.

A first clone of ``33b98a8`` passed the main sign-off run and the release
run with the same figures, but ``make signoff`` stopped in the views: "no
rising clock arrival at u_lane0.u_tables.u_chol.u_observer.signature[0]". The
observers' registers have no clock in functional mode, where ``test_mode``
holds their gate shut, so the clock insertion report now counts them apart
(``48fbd74``), and the release was built again from a fresh clone.

Worst paths
-----------

Sign-off's worst setup and hold path of each mode at its worst corner:

========  =====  ==========  ===================================================
Mode      Check  Slack (ns)  Path
========  =====  ==========  ===================================================
func      setup  +0.205      ``u_lane1.u_nv.sample[12]`` to
                             ``u_lane1.u_nv.fields[3].sum_pair[23]``, slow
func      hold   +0.053      ``u_lane0.u_nv.fields[1].carry_pair[24]`` to
                             ``total_carry[25]``, fast
bist      setup  +0.205      as func
bist      hold   +0.053      as func
shift     setup  +33.395     ``rst_n`` to ``u_lane1.u_ped.ped_addr_q[2]``, slow
shift     hold   +0.044      ``u_ahb.hrdata_q[23]`` to
                             ``u_lane1.u_nv.fields[2].total_carry[30]`` (scan
                             data), fast
========  =====  ==========  ===================================================

Congestion
----------

.. image:: 12_congestion.png
   :width: 480

``12_congestion.png`` shows the gcells that the global router reported
congested in its last pass. The margin beside the template and transparency
macros, the worst spot of run 10, is now closed, and the traffic between the
two halves of each normal-vector unit gathers at the inner ends of the
template macros instead. The global router's first pass found 6,197 gcell
edges over their adjusted capacity (3,732 without the margin closed, 2,115 in
run 11) and its last 1,907, all with free tracks. The picture counts 1,674
congested gcells (1,430 in run 10). The detailed router left no marker, and
the ECO stage found none.

Stuck-at test
-------------

The test model of the final netlist has 692,224 faults, 505,872 after
equivalence collapsing. The generator (8 threads, seed 1) kept 193 random and
309 searched patterns from 34,331 SAT searches, none aborted, and compaction
left 483 with the chain test and the reset pattern.

.. code-block:: text

   class detected 484764              class_uncollapsed detected 660694
   class possibly_detected 1233       class_uncollapsed possibly_detected 1493
   class unused 3                     class_uncollapsed unused 8
   class tied 13412                   class_uncollapsed tied 16247
   class blocked 0                    class_uncollapsed blocked 0
   class redundant 1244               class_uncollapsed redundant 2056
   class untestable_held 170          class_uncollapsed untestable_held 213
   class untestable_macro 5001        class_uncollapsed untestable_macro 11466
   class not_detected 45              class_uncollapsed not_detected 47
   class aborted 0                    class_uncollapsed aborted 0
   chain_test_detected 86221
   test_coverage_percent 98.69        test_coverage_uncollapsed_percent 98.04
   test_coverage_pd50_percent 98.81   test_coverage_pd50_uncollapsed_percent 98.15
   fault_coverage_percent 95.83       fault_coverage_uncollapsed_percent 95.45
   patterns 483    test_cycles 717770    test_time_ms 35.89

The units that hold test coverage back (collapsed, from ``coverage.rst``):

================  ======  ======  ===  ====  ===  ==  ====  ==  =================
unit              faults  DT      PD   TI    RE   UH  UM    ND  test coverage (%)
================  ======  ======  ===  ====  ===  ==  ====  ==  =================
(repair buffers)  24986   21552   133  1912  37   16  1334  0   93.56
u_lane0.u_tables  12944   10174   233  864   3    36  1626  8   84.24
u_lane1.u_tables  12979   10227   233  857   3    34  1616  9   84.39
(top)             20090   19382   92   29    142  19  425   1   97.30
================  ======  ======  ===  ====  ===  ==  ====  ==  =================

The same generator on release 1.1's final netlist gives 98.24% and 97.45%,
with 6,918 collapsed faults in the macro class. The gate-level checks on the
final netlist:

.. code-block:: text

   PATTERNS PASS 483 patterns in 8 ranges, 5675128 bits compared
   pattern_bench 92 s wall on 8 jobs, 1.49 s of the simulator a pattern
   plant_faults 55 of 505872 faults planted: 48 detected, 1 not_detected,
       1 possibly_detected, 1 redundant, 1 tied, 1 untestable_held,
       1 untestable_macro, 1 unused
   FAULT SAMPLE PASS 55 of 55 agree, in 794 s
   PATTERNS FAIL 353 of 5675128 compared bits differ in 483 patterns, 0 unknown
   check_patterns refused the planted fault, as it must
   PATTERNS FAIL 1 of 23702 compared bits differ in 2 patterns, 0 unknown
   check_patterns refused the chain test with an inverted bit, as it must

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
   PASS  slack        63 of 63 items passed
   PASS  clocks       21 of 21 items passed
   PASS  power        4 of 4 items passed
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 304 of 37356 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS recon-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL recon-bist (not signed off): 2 passed
   (release run)
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS recon-func: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks and the views, from the same ``make signoff``:

.. code-block:: text

   check_grid ok   build/signoff/recon VSS drop: 8.3 mV at 1.25x against 24.0 mV
   check_grid ok   build/signoff/recon VDD wires: 86% of 70% of the limit: Metal5
   check_floorplan ok   utilization          53.82% against 53% +- 1.5
   check_floorplan ok   chain_balance        lengths 1482 1482 1482 1481 1481 1481 1481 1481
   check_clock_slew ok   func_slow   worst 0.194 ns, 0 of 17576 pins over 0.250 ns
   SCAN PASS 16005 bits through 8 chains
   XPROP PASS
   views clock slow test observer registers, unclocked in functional mode: 96
   equivalence: proved
   equivalence: the new RTL equals the frozen RTL with test_mode 0
   equivalence_frozen refused the inverted write strobe, as it must

Not checked here: transition faults, the possibly detected faults beyond
those the sample drew, and anything that one pattern leaves for the next,
since every range of the pattern check starts from an unknown state.
