Run 15: stuck-at patterns of releases 1.3 and 1.4
==================================================

Release 1.4 needs 663 stuck-at patterns where release 1.3 needed 482, so the
test time grew from 35.8 ms to 49.2 ms at the 20 MHz shift. Both releases ran
the same generator: ``git diff de3ceea e89c7b6 -- 'dft/*.cpp' 'dft/*.hpp'`` is
empty, and both runs used 8 threads and seed 1. The tables below are generated
by ``dft/pattern_trace.py`` (``make pattern_trace``) from the test models, fault
classes, summaries and generator logs of four runs: the released runs 13 and 14
(``13``, ``14``) and our generator after this run's changes on the same two
final netlists (``13 new``, ``14 new``). Run 14 new was made before the last
change, to the random phase, which leaves its pattern set as it is. The released runs were read from
their build folders, ``R13`` and ``R14`` below:

.. code-block:: text

   make pattern_trace PATTERN_TRACE_RUNS="\
     13=R13/atpg/recon.model=R13/atpg/recon.faults=R13/atpg/recon.summary=R13/logs/atpg.log \
     14=R14/atpg/recon.model=R14/atpg/recon.faults=R14/atpg/recon.summary=R14/logs/atpg.log \
     13_new=build/h_tt/run13/atpg/recon.model=build/h_tt/run13/atpg/recon.faults=build/h_tt/run13/atpg/recon.summary=build/h_tt/run13/logs/atpg.log \
     14_new=build/h_tt/atpg/recon.model=build/h_tt/atpg/recon.faults=build/h_tt/atpg/recon.summary=build/h_tt/logs/atpg.log"

Cause
-----

Compaction and fault order did not change. Compaction dropped 4% of the
patterns in run 13 (501 to 482) and 6% in run 14 (708 to 663), and the
deterministic phase searched every fault left in one round, in fault order, in
both. What changed is how many faults the random patterns leave and how many
patterns their tests need. The random phase left 39,679 faults in run 14
against 26,948 in run 13, and the first-fit merge needed 451 patterns for them
against 308.

The 62 clock gates of release 1.4 decode their enables from the step counters
of the solvers and pedestal trackers together with the valid bits
(``round_step``, ``link_step``, ``ahead_step``, ``tag_wait``). A random load
selects the right step only now and then. All gated clocks together are on in
31% of random patterns (the log of run 14 new), and a gate whose enable needs a
four-bit step value and its valid bit is on far less often. The data logic in
front of those banks is observed only when their clock is on, and the product
banks of the three update stages in a lane are clocked at different values of
``link_step``, so one pattern can test only one of them per lane. In release
1.3 the 1,990 flip-flops of these banks were on the free clock and took every
capture. The patterns whose first detections are mostly the banks' data logic
went from 16 to 297, and the solvers lead 511 patterns instead of 234.

.. pattern_trace: runs

============================================  ======  ======  ======  =======
figure                                        13      14      13 new  14 new
============================================  ======  ======  ======  =======
clock gates                                   246     308     246     308
logic levels                                  38      48      38      48
collapsed faults                              504162  507855  504162  507855
clock gates turned on in the fill             0       0       210     272
gated clocks on, random patterns (%)                          32      31
gated clocks on, with the fill (%)                            67      70
random blocks                                 3       4       2       2
random patterns kept                          193     257     129     129
faults left after the random patterns         26948   39679   34632   49667
searches                                      35182   47786   183731  251337
generated patterns kept                       308     451     334     343
patterns before compaction                    501     708     463     472
patterns                                      482     663     452     461
test time (ms)                                35.81   49.24   33.59   34.26
test coverage, collapsed (%)                  98.67   98.65   98.67   98.65
test coverage, uncollapsed (%)                98.20   98.14   98.20   98.14
tests searched again into a pattern           0       0       2552    3751
shift faults stopped before the last pattern  4       1249    0       0
shift pattern limit (0: none)                 512     512     0       0
generator run time (s)                        155.75  296.81  822.83  1239.41
threads                                       8       8       3       3
============================================  ======  ======  ======  =======

.. pattern_trace end

A pattern is counted under the unit, or kind, of most of the collapsed faults
that it detects first. A pattern that detects no fault first is left out, so a
column can sum to a little less than the pattern count.

.. pattern_trace: units

================  ===  ===  ======  ======
unit              13   14   13 new  14 new
================  ===  ===  ======  ======
u_lane0.u_solver  121  264  136     191
u_lane1.u_solver  113  247  139     160
u_lane0.u_ped     67   55   32      45
u_lane1.u_ped     62   30   44      19
u_lane1.u_xp      40   25   31      11
u_lane0.u_xp      47   17   38      21
u_lane1.u_nv      5    6    9       2
u_lane0.u_nv      5    5    1       4
u_regs            10   5    2       1
u_records         8    3    16      5
u_lane0.u_input   1    2    1       0
u_lane1.u_input   1    2    0       0
(top)             1    1    2       1
u_lane0.u_tables  1    1    1       1
all               482  663  452     461
================  ===  ===  ======  ======

.. pattern_trace end

The kinds follow the 62 gates that release 1.4 adds. Their banks are the
flip-flops that an added gate clocks, matched by instance name in release 1.3,
and the data logic is the logic whose every path ends at a data input of those
flip-flops. The columns "late" count the faults that a pattern after the random
ones detects first.

.. pattern_trace: kinds

=================================  =========  =========  =======  =======  ===========  ===========  ===============  ===============
kind                               faults 13  faults 14  late 13  late 14  patterns 13  patterns 14  patterns 13 new  patterns 14 new
=================================  =========  =========  =======  =======  ===========  ===========  ===============  ===============
added gates: enable pin            0          68         0        0        0            0            0                0
added gates: test enable pin       0          124        0        0        0            0            0                0
added gates: clock pin and output  0          67         0        0        0            0            0                0
added gates: enable logic          0          363        0        1        0            1            0                0
their banks: flip-flops            14196      18282      12       10       0            0            0                0
their banks: data logic            130270     144932     789      3822     16           297          40               112
other clock gates                  919        925        1        5        0            0            0                1
the rest                           358777     343094     9224     4585     466          365          412              348
=================================  =========  =========  =======  =======  ===========  ===========  ===============  ===============

.. pattern_trace end

Fix
---

The generator now turns the clock gates on where a pattern leaves it free to.
Before the random phase it searches a test for every clock gate's enable stuck
at 0, and keeps only the values of that test which the enable needs, found by
three-valued simulation. Every second random pattern and the fill of every
generated pattern take these values, gate by gate in a random order, wherever
they agree with the values already set. Faults that need a gate off keep their
own tests, and half of the random patterns are left as drawn.

The random phase stops once a block of 64 patterns detects less than half of
the faults left, where it stopped at a fifth before. A random pattern kept for
a few faults costs more test time than the merged tests of the same faults. On
run 14's netlist the phase stops after two blocks under either rule, with the
same log line, so its set does not change.

A test that fits none of the patterns of the round is searched again under the
values of the 48 patterns that it conflicts with least, and goes into the first
of them that takes a new test. Without this, each such test opened a pattern of
its own.

Every fault that disturbs the shift is now simulated through the whole pattern
set. The limit of 512 patterns is gone, and so is the stop after 32 patterns of
the heavy faults (the faults whose shift cycle touches more than 2,000 gates and
flip-flops), which stays only in a run with a pattern limit such as
``patterns_short``. ``make patterns`` fails when the summary counts a shift
fault stopped before the last pattern, and ``check_atpg`` shows the check
refusing a run stopped after one pattern.

Results
-------

Figures of runs 13 and 14 are those of the releases, on 8 threads. The new runs
used 3 threads pinned with ``taskset -c 12-14`` and the options of ``make
patterns``, on copies of the final models in ``build/h_tt``. The released
generator needs 722 s on run 14's netlist with the same 3 threads, and writes
the same 663 patterns. On run 14's netlist the new generator reports:

.. code-block:: text

   atpg: 272 of 308 clock gates turned on in the fill
   atpg: gated clocks on in 31% of random patterns, 70% with the fill
   atpg: 1 search rounds, 251337 searches, 3751 tests searched again into a pattern, 343 patterns kept, 0 aborted, 0 not searched
   atpg: compaction kept 460 of 472 patterns
   atpg: 89321 of 91055 shift faults detected, 516 never known, 14779 with a frozen flop, 0 stopped, 24110 group patterns, 2 regroupings

The figures are those of the first table. On run 14's netlist the patterns go
from 663 to 461 and the test time from 49.2 ms to 34.3 ms (685,144 cycles),
with the test coverage unchanged at 98.65% collapsed and 98.14% uncollapsed.
On run 13's netlist they go from 482 to 452 (33.6 ms, 671,797 cycles) at
98.67% and 98.20%, as before. With the random phase of commit ``d7eacbc``, which ran a third block
there, run 13's netlist needed 485 patterns (36.0 ms).

The test coverage holds because every fault is still searched or simulated
against the new set. The price is run time. On 3 threads the second searches
take the deterministic phase from 73 s to 357 s on run 14's netlist, and the
shift faults that the limit used to stop take the simulation of the shift from
645 s to 878 s, so the whole run takes 1,239 s instead of 722 s (823 s on run
13's netlist, where the released generator was not rerun on 3 threads). The old
summary counted stopped simulations, not faults (a fault with a frozen flop has
two), so the 1,249 of run 14 are simulations.

The count of 48 patterns for the second search was chosen on run 14's netlist,
with 12 and 24 giving 507 and 486 patterns there. The enable values and both
searches are derived from the netlist alone, so they carry over to another
layout, but the pattern count of the next release will move by some tens.

What was not checked
--------------------

The pattern check passes on run 14's netlist with the new set (``make
BUILD=build/h_tt PATTERN_JOBS=3 SIM_THREADS=3 check_patterns``):

.. code-block:: text

   PATTERNS PASS 461 patterns in 3 ranges, 5415004 bits compared

It passes on run 13's netlist as well (``BUILD=build/h_tt/run13``) with the
485 patterns of commit ``d7eacbc`` (5,696,924 bits compared) and with the final
set of 452 patterns (5,309,962 bits compared). The fault sample (``check_fault_sample``)
was not run on the new sets.
