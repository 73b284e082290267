Run 11: release 1.1, the stuck-at test
======================================

Run 11 is the release run of release 1.1. It adds the stuck-at test of the
full-scan netlist to release 1.0, and the layout is the same. A fresh clone of
commit ``a5c42a4`` was placed beside a copy of the locked limits and built
with ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in 51
minutes, every part passing. The
recorded figures came out equal to run 10's, so ``runs/signoff.csv`` did not
change, and the same clone was judged again with ``signoff run
signoff/recon.toml --release``. The final netlist and DEF are byte for byte
those of run 10, and the GDS differs only in its time stamps, because
neither the RTL nor the flow changed. Release 1.0 stays buildable from
``b51ea54``.

.. image:: 11_final.png
   :width: 480

Stuck-at test
-------------

The test model of the final netlist has 97,632 nodes and 676,350 faults,
498,597 after equivalence collapsing. The generator (8 threads, seed 1) kept
193 random patterns and 339 from 77,507 SAT searches, none aborted, and
reverse-order compaction left 511. It ran 3.7 minutes in the release build,
3.1 of them in the cycle-by-cycle simulation of the 89,997 faults that
disturb the shift. A rerun on 4 threads wrote the same pattern and fault
files.

.. code-block:: text

   faults_uncollapsed 676350
   faults_collapsed 498597
   class detected 473185
   class redundant 1294
   class tied_or_held 13500
   class macro_blocked 6918
   class not_detected 26
   class possibly_detected 3674
   class aborted 0
   fault_coverage_percent 94.90
   test_coverage_percent 99.22
   test_coverage_uncollapsed_percent 98.30
   patterns 511
   test_time_ms 37.66

The gate-level checks in the simulator on the final netlist:

.. code-block:: text

   PATTERNS PASS 30 patterns, 349301 bits compared
   plant_faults 54 of 498597 faults planted: 49 detected, 1 macro_blocked,
       1 not_detected, 1 possibly_detected, 1 redundant, 1 tied_or_held
   FAULT SAMPLE PASS 54 of 54 agree
   check_patterns refused the planted fault, as it must

Three rounds of the fault sample on the way failed, and each led to a change
in the generator or the check rather than in the design:

* The first sample ran in Verilator with random start values and the kit's
  SRAM models. Two faults that the generator called not detected showed a
  difference: a register whose clock a fault stops holds its random start
  value, and a read register behind a macro shifts in the model's word.
  The check moved to the simulator in four states, with the macros as black
  boxes. The generator now simulates a fault that freezes one register
  twice, from 0 and from 1, and calls it detected only if both show. The
  check powers that register up at 0 and at 1 in turn.
* Powering every flop up through an initial block in the cell models made
  the simulator more than ten times slower, and the runs over all patterns hit
  their time limit. Only the frozen flop is set now, by its state.
* The simulator's multiplexer model gives a known value where an unknown
  select chooses between equal inputs, and its clock-gate and flop models
  resolve some other unknown values. The generator's multiplexers now take
  their consensus term. A fault whose effect only ever met an unknown value
  against a known expected bit is counted "possibly detected", within not
  detected, and the sample accepts either outcome for it (3,674 faults).

Equivalence and power
---------------------

Sign-off's ``rtl`` check again rested 305 of 37,356 compare points on random
cycles, as in run 10. Our own equivalence run on the final netlist is now part of
``make signoff``. It proved the final netlist equal to the RTL from reset with
``scan_en`` at 0, at every output and macro input (2,730 of 2,730 compare
points). The power by group of both peak cases is in the integration notes
(Supply and drop).

Sign-off
--------

The main run of ``make signoff`` and the BIST power and drop run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 180 s
   PASS  slack        63 of 63 items passed, 326 s
   PASS  gatesim      24 of 24 items passed, 465 s
   PASS  power        4 of 4 items passed, 576 s
   PASS  ir           2 of 2 items passed, 772 s
   PASS  rtl          7 of 7 items passed, 783 s
           note: not a full proof: 305 of 37356 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed, 1058 s
   SIGNOFF PASS recon-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL recon-bist (not signed off): 2 passed

The release run in the same clone:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1139 s
   PASS  lvs          12 of 12 items passed, 1143 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS recon-func: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks, the views and the new steps, from the same ``make signoff``:

.. code-block:: text

   check_grid ok   build/signoff/recon_bist VSS drop: 8.0 mV at 1.25x against 24.0 mV
   check_floorplan: all checks passed
   SCAN PASS 16005 bits through 8 chains
   XPROP PASS
   check_views_sdc: recon_shift: all passed
   power_groups ok   recon-func test=peak: 277460 instances sum to 124.3338 mW
   power_groups ok   recon-bist test=bist: 277460 instances sum to 124.2719 mW
   equivalence: proved

Every check of ``check_bad`` refused its bad input (21 lines ending "as it
must", and the test model's five cases with the exit they expect), among them the pattern check on the planted fault (46 of 349,301 compared
bits differ) and the generator on a model with a chain out of order and one
with a combinational loop. CI (``make ci``) passed on ``a5c42a4`` from a
clean clone with an empty home folder in 10.7 minutes, with the short
generator run on the placed netlist (211 patterns, 92.3% test coverage).

Not checked here: transition faults, and the 3,674 possibly detected faults
beyond the one of them that the sample drew.
