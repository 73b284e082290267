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

Release 1.7 changed the function of the pedestal tracker, the register file,
the AHB slave and the BIST sequencer, and release 1.8 that of the pedestal
tracker again. Release 1.3's front group and the frozen RTL therefore carry
those mends as patches (``formal/front_mends.patch`` and
``formal/frozen_mends.patch``), written in each reference's own ungated style,
so that both steps still compare the gating alone.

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
proofs on three bad copies. Each must fail at the named output or macro
pin, the group proof with a trace from reset, or the target fails:

* one Cholesky read a cycle late (``entry_second`` delayed): a search of 8
  cycles finds a trace on which ``chol_rd`` and ``chol_addr`` differ in
  cycle 3;
* the record register loaded one cycle early, so that ``rec_data`` holds the
  previous fit's energy while ``rec_valid`` is high: a search of 55 cycles
  finds a trace on which ``rec_data`` differs in cycle 54;
* the write strobe of one macro inverted: the frozen proof finds the
  difference at that macro.

A search builds the same miter as the proof, multiplier cuts and lemma
included, and compares every output in every cycle from reset (cycle 0). It
has no invariant, so a trace it finds is a real difference between the two
copies, which a failed induction step is not.

The stale record shows only at the end of a fit. A fit requested in cycle 1
leaves the solver in cycle 52 (``a_valid``), the bad copy loads its record
in cycle 53 and release 1.3's in cycle 54. In cycle 54 the bad copy already
holds the new fit's tag while release 1.3's still holds the record before
(on the trace, its power-up value), and in the next cycle ``rec_valid``
rises over a record whose energy and pile-up fields belong to the fit
before.

With every input free the search does not get that far, so the stale-record
search (``--one-fit``) holds reset off after cycle 0 and raises ``b_valid``
in cycle 1 only. Every other input stays free: the fit's vector and tag, the
Cholesky and transparency words, the frame inputs and ``fit_update``. The
searches tried on the stale-record copy, each on one thread:

=====================  ===============  ========================================
Inputs                 Cycles compared  Result
=====================  ===============  ========================================
all free               every cycle      cycles 0 to 18 in 203 s, stopped
all free               cycle 54 only    no verdict in 30 minutes, stopped
all free (Yices)       cycle 54 only    no verdict in 9 minutes, stopped
one fit                cycle 54 only    trace, ``rec_data`` in cycle 54, 110 s
one fit                every cycle      trace, ``rec_data`` in cycle 54, 290 s
=====================  ===============  ========================================

The last row is the refusal as
``make BUILD=build/h_proof8 equivalence_pair_bad`` runs it (308 s for both
searches with their lemma tasks, at commit ``fa20977``). The first row is
the script's search of 64 cycles at commit ``b511c65``, stopped by hand.
The other three were run by hand on the model that the script writes for a
search of 55 cycles, with ABC's ``bmc3`` started at frame 54 or with Yosys's
``smtbmc`` skipping 54 steps, and the fourth with the one-fit assumptions
added by hand. With free inputs each cycle compared took longer than the one
before (19 s, 31 s, 45 s and 50 s for the last four), since every cycle
before the fit is a proof that the two copies agree there. The one-fit
search of 40 cycles finds no difference (157 s, ``STALE_RECORD_SEARCH=40``).

Undecided mutants
-----------------

Sign-off's mutants 91 and 110 hold lane 1's
``request_stages[1].keep_row_q`` and ``request_stages[0].diagonal_q`` at 1
(``held_keep_row.patch`` and ``held_diagonal.patch`` in
``tests/cases/equivalence``). A Cholesky read then also loads a slot's row
or diagonal register, with a value that a later read replaces before any
step uses it, so each mutant is equal to release 1.3's group at every
output. The group proof leaves each undecided. Its base case passes, and the
induction step fails at the invariant that names the held register:

======  =====================================================  ==============
Mutant  Invariant that fails                                   Verdict
======  =====================================================  ==============
91      ``request_stages[1].keep_row_q`` equals                UNKNOWN, 7 s
        ``request_keep_row[1]`` while ``request_valid[1]``
110     ``request_stages[0].diagonal_q`` equals                UNKNOWN, 16 s
        ``request_diagonal[0]`` while ``request_valid[0]``
======  =====================================================  ==============

A failed induction step refuses nothing, so the proof does not refuse these
mutants. Nor can it prove them, since the invariant asks for a register that
the mutant changes while no output does. A one-fit search of 60 cycles finds
no output that differs in cycles 0 to 54 on either mutant (320 s and 307 s,
side by side), and had no verdict on cycle 55 after another 14 minutes,
since that is the first cycle that compares the fit's record and so the
arithmetic of the whole fit. The figures come from
``formal/solver_proof.py --group solver --lane 1`` with each patch, run by
hand at commit ``bcef225``.

Weaknesses
----------

* The proof holds for ``test_mode`` and ``scan_en`` at 0 only. Scan is
  covered by the scan and pattern checks.
* The clock gates are modelled as load enables. The kit's cell model and the
  flow's clock-gating timing checks stand behind that step; the proof does
  not look at glitches.
* The stale-record search follows one fit with fixed control inputs. A
  search with reset and fit requests free as well has not reached the end of
  a fit in 30 minutes.
* A copy that changes only a register whose value never reaches an output,
  as mutants 91 and 110 do, fails the induction without a trace, just as a
  correct copy with too weak an invariant would.
