Equivalence with the frozen RTL
===============================

Every RTL change after the freeze keeps the function seen outside the block.
``make equivalence_frozen`` proves it with ``test_mode`` and ``scan_en`` at 0,
from reset, in two steps joined by substitution.

What is compared
----------------

* Every output in every cycle. ``rec_data`` is undefined while ``rec_valid``
  is low (interface description, Record stream), but the proof compares it in
  every cycle all the same.
* Every macro input in every cycle: access, read and write enables, clock-gate
  enable, mask, every ``A_BIST_*`` input and ``A_BIST_EN``, address and write
  data.

Together these are the 2,738 compare points of the frozen proof: 111 output
bits, 1,976 macro input bits and 651 cell pins (the clock gates' and the
test observers' pins of the synthesized netlist).

The two steps
-------------

1. Each gated group of lane units is proved equal to release 1.3's group at
   every one of its outputs, in every cycle, from reset, for any inputs:

   * the solver group: ``tri_solver`` with ``solver_multiplier`` and
     ``transparency``, wired as in ``fit_lane`` (``formal/solver_record.v``),
     once for each lane's ``LANE`` value;
   * the front group: ``input_stage``, ``pedestal_tracker`` and
     ``normal_vector`` with ``template_multiplier`` (``formal/lane_front.v``).

2. The RTL with release 1.3's files of both groups in place of its own is
   proved equal to the frozen RTL of ``d8fb879`` at all 2,738 points, as
   release 1.3's RTL was.

``fit_lane`` instantiates both groups exactly as the wrappers do, and nothing
else in the lane reads their inner signals. A group whose outputs equal
release 1.3's for every input sequence can take its place in the lane, so the
new RTL equals the composed RTL at every point and in every cycle, and by
step 2 the frozen RTL.

Group proofs
------------

``formal/solver_proof.py`` builds a miter of the two copies of a group: the
gated RTL as it stands and release 1.3's, read from git (``de3ceea``) with its
modules renamed. Both copies share every input. The script then:

* assumes reset in the first cycle and ``scan_en`` low in every cycle, and
  nothing else of the inputs;
* couples the power-up values of every register that no reset sets and that
  both copies hold under the same name;
* turns each clock gate into a load enable (``GATE`` or ``SCE``) of the
  registers behind it. The latch of the kit's gate passes the enable that
  stands before the rising edge, which is what a load enable samples, since
  every enable comes from registers of the same clock;
* proves by k-induction (depth 2, Yices) that every output of the two copies
  is equal in every cycle, together with the invariant below.

The invariant is written down with the proof and proved in the same run:

* every register that both copies hold under the same name, and that the
  gated copy does not hold back, is equal in every cycle (small arrays word by
  word);
* every held register (``formal/solver_invariant.txt``,
  ``formal/front_invariant.txt``) equals release 1.3's register whenever the
  condition beside it holds. Each condition is release 1.3's own loop state
  or valid bit in that cycle, and holds exactly when the gated bank loaded in
  the cycle before: for example the link multiplier's stage registers while
  ``link_active`` is set and ``link_step`` is neither 0 nor 5;
* two facts of release 1.3's pedestal tracker that the induction needs: a
  pending early read is for a channel below 12 and a gain below 3, and a
  quiet frame for a gain below 3, so their pointer reads stay inside the
  array.

Multipliers
-----------

The five solver multipliers, the four products of the transparency unit, the
five template multipliers and the pedestal tracker's two ratio products are
cut out of both copies (``formal/solver_cuts.txt``,
``formal/front_cuts.txt``). Each cut is a free value in each copy, joined by
one assumption: when the cut's inputs are equal in a cycle, its outputs are
equal in that cycle. A lemma task proves that assumption once, on the uncut
logic of both copies side by side with shared inputs (for the ratio products,
both whole groups from any state with the products' input registers equal).
The induction then needs no multiplier arithmetic; with the ratio products
left whole it had not ended after 15 minutes, and with them cut it takes
30 seconds.

Budget and verdicts
-------------------

Each task runs with a time-out of 30 minutes (``PROOF_TIMEOUT``); the frozen
proof of step 2 has its own budget of 15 minutes in ``tools/``. Only a
decided proof of every task passes: a failed or undecided induction, a
time-out or an error fails the target. The figures of each run are in the
run record.

Refusals
--------

``make equivalence_pair_bad`` and ``make equivalence_frozen_bad`` run the
proofs on three bad copies, and each must fail:

* one Cholesky read a cycle late (``entry_second`` delayed): a search from
  reset finds a trace on which ``chol_rd`` and ``chol_addr`` differ in
  cycle 3;
* the record register loaded one cycle early, so that ``rec_data`` holds the
  previous fit's energy while ``rec_valid`` is high: the induction fails at
  ``rec_data``. A trace from reset would need a whole fit through the solver,
  about 56 cycles, which the search does not reach in its budget;
* the write strobe of one macro inverted: the frozen proof finds the
  difference at that macro.

Weaknesses
----------

* The proof holds for ``test_mode`` and ``scan_en`` at 0 only. Scan is
  covered by the scan and pattern checks.
* The clock gates are modelled as load enables. The kit's cell model and the
  flow's clock-gating timing checks stand behind that step; the proof does
  not look at glitches.
* A stale-record copy is refused by the induction, not by a trace.
