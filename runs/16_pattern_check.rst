Run 16: pattern check
=====================

Transition patterns in the simulator
------------------------------------

The pattern check (``make check_patterns``) simulates every pattern of the
pattern file on the final netlist, shifted through the real chains with every
expected bit compared. Since this run it also applies the transition patterns
of pattern file version 3, whose header gives the capture period
(``capture_period_ns 7.299``). The bench applies a transition pattern as the
tester does, launch-on-capture:

=========================================  =====================================
Step                                       Time after the last shift edge (ns)
=========================================  =====================================
inputs take the pattern's values           before the load, held to the unload
``scan_en`` falls                          25
launch edge of ``clk``                     75
capture edge of ``clk``                    82.299
``scan_en`` rises                          139.598
first unload edge                          164.598
=========================================  =====================================

No output is strobed between the load and the unload. The chain test, the
reset pattern and the stuck-at capture patterns are applied as before. The
cells have no delays, so a transition pattern checks the logic of the two
functional cycles from the loaded state. Its timing is checked only by the
planted delays below. The reader refuses a transition pattern that strobes an
output, one that changes an input for the capture edge (written as a second
input line, ``capture_in``) and one that follows a stuck-at pattern.

Planted delays
--------------

A late transition is planted on one pin of a copy of the final netlist as a
continuous assignment with a rise or a fall delay, behind a run-time select,
with the macros as black boxes. The simulator honours such a delay, because
``-nospecify`` turns off specify paths only. We checked this first on a small
probe (a rise delay of 8 ns, a fall delay of 8 ns and a 3 ns pulse that the
inertial delay swallows). On the netlist each site is planted at 8 ns and at
7 ns. The first must fail and the second must pass, so a simulator that dropped
or stretched the delay would fail the check.

Sites on the clock network's fan-in are left out (3,057 nets in run 15). An
inertial delay there swallows the 3.6 ns pulses, while the generator takes a
late rise on the clock as a missed launch edge alone.

Results on the generator's run 15 set
-------------------------------------

The set holds the chain test, 2,962 transition patterns, one reset pattern and
133 capture patterns (3,097 in all). Its transition fault listing
(``recon.tfaults.sites``) counts 451,790 of 558,148 collapsed faults as
detected. The files were copied to ``build/h_pc/tt``. ``check_patterns``
passed all 3,097 patterns with 36,532,698 bits compared and none unknown.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Printed
   * - ``check_transition_rise_bad``
     - slow-to-rise on ``u_lane0.u_nv.fields[4].u_product._1767_/Y``
       (``sg13g2_xnor2_1``), fault 85113, first detected by pattern 3. At 8 ns
       ``PATTERNS MISMATCH pattern 3 chain 3 cycle 82: expected 0, seen 1``, at
       7 ns and without the delay ``PATTERNS PASS 1 patterns in 1 ranges, 11819
       bits compared``
   * - ``check_transition_fall_pin_bad``
     - slow-to-fall on pin B of ``u_lane0.u_ped._6897_`` (``sg13g2_nand2_1``),
       the output left on time, fault 103786, first detected by pattern 1711.
       At 8 ns ``PATTERNS MISMATCH pattern 1711 chain 7 cycle 466: expected 0,
       seen 1``, at 7 ns and without the delay ``PATTERNS PASS``
   * - ``check_transition_held_bad``
     - ``pattern 1 changes hwrite between the launch and capture edges, but the
       tester holds every input through both pulses`` and ``pattern 1 strobes an
       output, which no transition pattern may do between its launch and capture
       edges``
   * - ``check_transition_sample``
     - ``DELAY SAMPLE PASS 40 of 40 agree, in 50 s`` (20 faults on logic gates,
       each at 8 ns and 7 ns, first detected by patterns 3 to 447)
   * - ``check_transition_sample_bad``
     - one 7 ns delay listed as 8 ns, as a fault credited to a pattern that does
       not test it would be: ``DELAY 2 fault 100967 str u_lane0.u_ped._6450_/X
       8 ns (past the capture period), pattern 4: no difference ... DISAGREES``
   * - ``check_stil_bad``
     - ``the launch and capture edges are 7.500 ns apart, the pattern file's
       capture period is 7.299 ns``, ``pattern 1 is applied as chain, the
       pattern file has transition`` and ``pattern 0 expects other bits out of
       chain 3``

The slow-to-fall on one NAND input is a fault of its own, since transition
faults collapse only through buffers, inverters and fanout-free connections,
and its credit held: the generator's detecting pattern fails with the delay on
that pin alone.

STIL
----

``make stil`` writes the whole pattern set as STIL into ``build/recon/stil``
and ``make check_stil`` reads it back. The check takes the procedures, the
launch-to-capture timing and every pattern's loads, unloads, inputs and
outputs from the STIL, compares them with the pattern file and counts the
vectors. The at-speed procedure reads:

.. code-block:: text

   "launch_capture" {
     W "shift";
     "dead_before": V { "scan_en"=0; "clk"=0; "_po"=XXX...; "_si"=00000000; "_so"=XXXXXXXX; }
     W "at_speed";
     "launch": V { "clk"=P; }
     "capture": V { "clk"=P; }
     W "shift";
     "dead_after": V { "clk"=0; }
   }

``clk``'s pulse is ``'0ns' U; '3.649ns' D;`` in the 7.299 ns table and
``'0ns' D; '25ns' U; '45ns' D;`` in the 50 ns table. The shift pulse ends at
45 ns where the bench's ends at 50 ns, which no flop sees.

=====================================  =================  ======================
Set (``build/h_pc``)                   STIL               Read back
=====================================  =================  ======================
run 15 stuck-at, 472 patterns          12.1 MB            701,459 vectors,
                                                          35.07 ms
run 15 with transitions, 3,097         75.7 MB            4,603,220 vectors,
patterns                                                  229.91 ms
=====================================  =================  ======================

The vector counts are the generator's test cycles (701,457 and 4,597,294) with
the two cycles of the start and, for each transition pattern, the two vectors
of dead time around the pulses.

Times
-----

=====================================================  =========================
Run (``build/h_pc``)                                   Time
=====================================================  =========================
``check_patterns``, run 15's 472 stuck-at patterns,    104 s wall, 1.58 s a
8 jobs (load average 11 to 14)                         pattern, 5,543,874 bits
16 transition patterns, one job                        28 s, 1.76 s a pattern
16 capture patterns of run 15, one job                 27 s, 1.70 s a pattern
``check_patterns``, 3,097 patterns, 4 jobs (load       834 s wall, 1.06 s a
average about 4)                                       pattern
each late-transition refusal                           23 to 29 s
``check_transition_sample``                            59 s
``check_stil`` on the 3,097 patterns                   5 s
=====================================================  =========================

A transition pattern costs the simulator what a capture pattern costs, 1.06 s
to 1.58 s depending on the machine's load. At 8 jobs a set of twice run 15's
size (about 950 patterns) therefore takes 2 to 3.5 minutes and the 3,097
patterns 7 to 10 minutes. The jobs stay pinned at 8 (``PATTERN_JOBS``) and the
delay sample at 4.

Stuck-at checks on the new set
------------------------------

``check_patterns_bad`` passed on the new set. Its planted fault (5560,
``fanout88491/out`` stuck at 1) is credited to transition pattern 1 and showed
there first, with 8,498 of 36,532,698 bits differing (1,351 s at 4 jobs, load
average about 9). The 50 detected faults of the stuck-at fault sample
(``pattern_bench.py faults`` on the sample without its six faults of other
classes, 70 s) gave 49 of 50 in agreement. The one that disagrees is fault
384858, ``u_lane1.u_solver.slots[2].partials[1].value[7]$_DFF_P_/SCE`` stuck
at 0, which the generator now credits to the chain test:

.. code-block:: text

   FAULT 384858 u_lane1.u_solver.slots[2].partials[1].value[7]$_DFF_P_/SCE sa0 detected by 0
   (chain test) shift: no difference, x at pattern 0 chain 1 cycle 0: expected 0, seen x
   (flops powered up at 0) (7 s) DISAGREES

The flop shifts in its functional input, which is unknown from power-up, so
1,190 bits of chain 1 come out unknown and none differs. Run 15's generator
credited the same fault to pattern 1, where it differs. So
``check_fault_sample`` will fail on this set until the generator's credit for
this kind of shift fault is mended.

Not checked
-----------

The clock network's transition faults (28,080 detected in the run 15 set) are
not checked by a planted delay. The six faults of the stuck-at fault sample
outside the detected class were not run on the new set. Each of them runs every
pattern, so ``check_fault_sample`` will take several times its 883 s of run 15.
No STIL reader but our own has read the STIL.
