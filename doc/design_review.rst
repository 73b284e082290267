Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case. The second table holds cases from a later reading of the
plan and the requirements, and the third holds cases from a reading of the
flow, the constraints and the run records of the first signed-off layout
(run 06). The fourth holds the review of the power and clock recovery plan for
release 1.3, and the fifth the findings on release 1.2's layout that it took
up. The sixth holds the review of the datapath power plan for release 1.4, and
the seventh the findings of that release's work. The eighth holds the review
of the release 1.5 plan, and the ninth the findings of release 1.5's work on
release 1.4's layout. The tenth holds the review of the release 1.6 plan, the
eleventh the project's own review of the at-speed test plan, and the twelfth
the findings of release 1.6's work. The "Covered by" column names the testbench run (``+test=NAME``),
the flow step or the run that shows the case.

First review
------------

==== ======== ============================================== ============================================== ====================================
ID   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ====================================
R1   high     ``rst_n`` held low during an AHB read left     Each domain's reset state crosses to the       ``reset_clk``, ``reset_ahb``:
              ``hreadyout`` low for the whole reset, and a   other. ERROR while the ``clk`` domain is in    each reset alone at every phase of a
              short ``hresetn`` returned stale read data.    reset. The ``clk`` side drops a pending        transfer, checking that transfer and
                                                             access on an AHB reset and waits for the       the next
                                                             request to go low. Holding registers have no
                                                             reset. Minimum reset lengths are specified.
R2   high     ``hresetn`` through a synchronizer lost a      ``hresetn`` is used directly, with recovery    ``reset_ahb``: a write and a read in
              write in the first ``hclk`` cycle after its    and removal timed on ``hclk``.                 the first cycle after the release;
              release.                                                                                      recovery and removal in sign-off
R3   high     BIST started in mid-traffic switched           BIST entry drains the lanes and FIFOs and      ``bist``, with an assertion in each
              ``A_BIST_EN`` next to an access and put March  switches each macro with an idle cycle on      collar on the idle cycles
              patterns into records.                         each side. Table accesses end with ERROR
                                                             during BIST. A status bit asks for a reload.
R4   medium   A 64-bit table word written as two halves was  64-bit staging register. Host pedestal writes  ``tables``, ``pedestal``,
              read half new by a fit. A host write into an   wait for an open read-modify-write. Update     ``reset_clk`` (reset right after a
              open pedestal update was lost.                 bits flag records. Sums are recomputed after   quiet frame, then readback)
                                                             ``rst_n``.
R5   medium   Only highest-gain frames could be quiet, so    Quiet is judged per gain, with one threshold   ``pedestal``: quiet frames on each
              four of six pedestal macros never updated.     per gain, and updates only that gain's table.  gain with drifting pedestals
R6   medium   The latency budget gave the input stage two    Budget corrected to 70 of 72 cycles at P = 5.  ``workload``: FIGURE
              cycles where it needs three.                                                                  ``latency_cycles``
R7   medium   Drop was judged on the functional workload     Drop judged on both workloads, with straps     Sign-off drop on ``workload`` and a
              alone, but BIST draws more in the north rows.  over the north macro rows sized for BIST.      second run on ``bist``
R8   medium   The cell estimate was low.                     Estimate rebuilt from a register inventory.    First synthesis: counts by unit in
                                                                                                            the floorplan description (Size)
==== ======== ============================================== ============================================== ====================================

Second review
-------------

==== ======== ============================================== ============================================== ====================================
ID   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ====================================
S1   high     An asynchronous ``rst_n`` inside a macro's     Registers that drive macro inputs and macro    ``reset_clk``: reset at random
              input window could change its address or cut   clock-gate enables are reset synchronously     phases during traffic and host
              its clock and overwrite another word.          from the synchronized reset.                   writes, then every table word read
                                                                                                            back
S2   medium   A fit that read half-updated tables could      The update flag is sticky from the header to   ``pedestal``, ``tables``, and the
              leave unflagged once the bit was cleared.      the formatting of the record.                  flag check of every run
S3   medium   A quiet-frame update between the host's        The update bit suspends the tracker for its    ``pedestal``
              history and sum writes left a lasting          channel, and clearing it recomputes the
              pedestal error.                                channel's sums from the history.
S4   medium   Scan capture paths between the two domains     The shift mode's constraints fix only          Sign-off timing in mode ``shift``
              were hold-checked in no mode.                  ``test_mode`` and leave ``scan_en`` free, so
                                                             shift and capture are both timed on ``clk``.
S5   medium   Six record FIFO entries could not sustain one  Eight entries per lane.                        ``workload``: FIGURE
              fit per 12 cycles.                                                                            ``fit_interval_cycles``
==== ======== ============================================== ============================================== ====================================

Review of the first signed-off layout
-------------------------------------

==== ======== ============================================== ============================================== ====================================
ID   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ====================================
L1   medium   The floorplan stage sized the outline from     The outline is fixed at 4,813 sites by 470     Floorplan check (``outline``) and
              the netlist it read, so another synthesis, a   rows in the flow's settings, and the           its refusal of a wider die;
              resize or an ECO would have moved the die.     floorplan check refuses any other die or       sign-off goal ``die_area_um2``
                                                             core.
L2   high     The ECO stage of run 06 held a list of 26      A buffer at every signal port before           Run 10: the router's markers, DRC,
              dropped supply cuts, three resized drivers,    placement; slew and load repaired with 20%     antenna and electrical checks of
              five rerouted nets and the port buffers, all   margins; antenna repair to zero in the         sign-off, with no fix list
              valid for that build only.                     routing stage; the rails' stacks on Metal2
                                                             tracks and clear of cell pins; Metal1 guards
                                                             round the macros only while routing.
L3   medium   Chain 5 ended on an AHB register, so           Stitching ends every chain on a ``clk``        Floorplan check (chain ends and
              ``scan_out[5]`` needed a crossing from         register that is no synchronizer stage, and    their clocks), the scan shift of
              ``hclk`` listed under an instance name.        the crossing entry is gone.                    the final netlist, sign-off
                                                                                                            crossings and shift-mode hold
L4   medium   Power was judged on a workload with 35%        A bench run of the functional peak drives      ``peak`` as sign-off's power
              large pulses and 15% quiet frames, so its      both lanes with gain-switching pulses at full  workload, ``bist`` as the second
              40.7 mW could understate the functional peak,  rate while the host writes tables as fast as   run; our grid check at 1.25 times
              and the claim that BIST is the higher case     the slave accepts. Power, drop and current     each
              rested on it.                                  density are measured at both peaks.
L5   low      In the solver, ``need_phase0`` never rises     None in the frozen RTL. The terms cost a few   Coverage leaves ``tri_solver.v``
              while fits arrive 11 or more cycles apart, so  gates and change no output, so they stay       lines 426 and 429 unreached;
              the ``!need_phase0`` terms of the grants of    until the next RTL change.                     mutant 90 (``need_phase0`` stuck
              phases 4 to 1 and the branches at lines 426                                                   at 0) survives; a reachability
              and 429 are dead code.                                                                        search of the scheduling logic
                                                                                                            (185,035 states), run once
==== ======== ============================================== ============================================== ====================================

Review of the power and clock recovery plan
-------------------------------------------

==== ======== ============================================== ============================================== ====================================
ID   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ====================================
P1   high     Gating the lanes for the whole BIST window     Only the five stage units would be gated,      Closed in release 1.4 another way
              stops the drain that BIST entry waits for, and from the sequencer's entry to the end of its   (Q3, G1): the stage units' banks
              gating a whole lane also stops the BIST bus    exit; the BIST bus registers, collars, read    load only with the valid bits they
              registers, collars and read registers inside   registers and macro gates keep their clock.    serve, so drained lanes are idle;
              it.                                                                                           ``check_gating_bist`` passes in run
                                                                                                            14
P2   high     A gating check that counts a gate's open       Open cycles are counted against the cycles     ``check_gating`` (no gate fails in
              cycles against its own enable passes a macro   the bank needs the clock, from register        the three runs);
              gate whose enable is held at 1.                changes or a macro's ``A_MEN`` and             ``check_gating_bad`` (a macro gate
                                                             ``A_BIST_MEN``, failing above 1.25 times       held open wastes 91.5% to 99.1% of
                                                             needed plus 4 where the waste exceeds 10%.     the cycles); ``check_gating_bist``
                                                                                                            fails on the stage units
P3   high     Comparing macro inputs only in accessed        The proof keeps every output and every macro   ``make equivalence_frozen`` on the
              cycles would pass a change that moves an       input in every cycle. No condition on          RTL of release 1.3: 2,738 points
              ``A_BIST_EN`` edge or adds macro clock pulses. address or write data was needed.              (111 outputs, 1,976 macro input
                                                                                                            bits, 651 cell pins) from reset
P4   medium   Uncollapsed stuck-at coverage was 259 faults   Each change's fault count is taken at          Stuck-at run of release 1.3
              over 98%, and each new clock gate brings       synthesis and placement, the observers' taps   (run 13): 98.67% collapsed,
              scan-enable faults that end possibly           stay on the macro input nets, and lost
              detected.                                      margin would be recovered by a test change.    98.20% uncollapsed
P5   medium   "No unit on both sides of a macro row" cannot  The rule covers the five stage units. Wrapper  ``check_crossing`` at placement
              hold for the table wrappers, whose registers   registers stay beside their macros, crossing-  (CI) and on the final layout; unit
              sit beside macros in all four rows.            bus registers at the channel ends.             picture of run 13
==== ======== ============================================== ============================================== ====================================

Findings on release 1.2's layout
--------------------------------

==== ======== ============================================== ============================================== ====================================
ID   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ====================================
F1   high     Each normal-vector unit lay in two parts       Placement regions hold each stage unit in one  Run 13: no unit on both sides of a
              across its template row, and the clock and     band during global placement; the fit band     row, no clock net round a row's
              data nets between them went round the macro    grows to 500 of 820 parts; tree loads and      macros, no repeater; sign-off
              row, with 29 repeaters the tree did not        macro taps keep to their own band.             clock skew 0.477 ns (1.555)    
              balance (clock skew 1.555 ns).
F2   high     The flow repaired timing on the router's own   The routed repair and reports read OpenROAD's  Run 13: flow and sign-off slacks
              extraction, which reads a fraction of          extraction with the kit's rules and cut        side by side in the run record
              sign-off's resistance (flow +0.565 ns,         resistances, scaled as sign-off scales it.
              sign-off +0.205 ns).
F3   medium   Data-path transitions were bounded only by     1.0 ns on every data pin in the constraints,   Sign-off's slew check applies it
              the library's 2.507 ns.                        met by the routed repair and the ECO stage.    ("at most 1") and passes in run 13
F4   medium   873 register bits that hold their value in     17 clock gates on 754 flip-flops, each on the  ``make equivalence_frozen``;
              99% of cycles were clocked every cycle         bank's own load enable (commit ``747ab2b``).   ``check_gating``; power by unit in
              (7.4 mW at the functional peak).                                                              run 13
F5   medium   In BIST the five stage units drew 61.1 mW      See P1 and G1.                                 Run 14: BIST at 78.0 mW
              with both lanes empty.                                                                        (aim 101.4 mW)
F6   low      The fanout buffers doubled from release 1.1.   Traced: the setup repair at global route       Run 13: the repair cells' power in
                                                             inserted 1,545 (1,055 on data nets, 428 on     the power tables
                                                             ``scan_en``, 62 on resets), none of them from
                                                             the observers' taps.
==== ======== ============================================== ============================================== ====================================

Review of the datapath power plan
---------------------------------

==== ======== ============================================== ============================================== ====================================
ID   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ====================================
Q1   high     A proof that matches every register one to one The frozen proof takes release 1.3's RTL, and  ``make equivalence_frozen`` in run
              left every gating variant of release 1.3       two group proofs by k-induction show the gated 14: the groups' proofs decided, then
              undecided, and kept beside a new proof it      groups equal to release 1.3's at every output  2,738 points against the frozen RTL
              fails on any landing of the new gates.         in every cycle (equivalence description).      with the inverted write strobe
                                                                                                            refused
Q2   high     A read that may differ where outputs and       Table reads, their addresses and the macros'   ``equivalence_pair_bad``: a
              writes are equal passes an added read or a     clock-gate enables are unchanged; the group    Cholesky read a cycle late is
              macro clock pulse beside ``A_BIST_EN``, and    proofs compare ``chol_rd``, ``chol_addr``,     refused with a trace on which
              a dropped lane read moves the host's accesses. the pedestal, template and transparency        ``chol_rd`` differs in cycle 3
                                                             requests in every cycle.
Q3   high     Stopping the solver's slot ring shifts later   The ring keeps running; its 50 flip-flops are  ``check_gating_bist`` in run 14 (the
              fits into other slots, so equal slot valid     listed apart with the loop control, valid      listed groups' power in its table)
              bits cannot be an invariant.                   bits and table requests.
Q4   medium   Counting needed cycles from value changes      The new solver gates count needed cycles from  ``check_gating`` (each new gate open
              passes a bank loaded on every busy step.       the loop state (slot busy, step uses the       exactly its needed cycles);
                                                             product).                                      ``check_gating_solver_bad``
Q5   medium   A clock gate on ``u_scale.product`` would take The scale product keeps the free clock and its Run 14's worst setup path and power
              the skew that the worst setup path gains; the  operands hold instead; the bank use table      tables; bank use record of runs 13
              functional aim needs most of the side          gives each bank's unused loads and power.      and 14
              products' 10 mW.
==== ======== ============================================== ============================================== ====================================

Findings of release 1.4
-----------------------

==== ======== ============================================== ============================================== ====================================
ID   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ====================================
G1   high     In run 13's bank use table the solver's        22 gates a lane in the solver and 9 in the     Run 14: functional peak 104.8
              operand, stage and request banks load every    input stage and pedestal tracker, each on the  mW, BIST 78.0 mW; used share
              cycle, 81.7% of their bit loads used at the    valid bit or step count that the bank serves   of the solver's bit loads 99.7% at
              peak and 9.3% in BIST; the input stage and     (commits ``72f60f3``, ``242d18d``).            the peak, 73.1% in BIST
              pedestal tracker use 25% and 44% in BIST.
G2   medium   The routing stage's last reroutes and antenna  A closing timing round on sign-off's           Run 14: setup +0.458 ns at
              repair were not timed again (-0.12 ns in run   parasitics after the antenna repair, with the  sign-off
              13).                                           antenna check repeated.
G3   medium   Three clock leaf buffers drove no load.        Traced to the macro gates' move to earlier     Run 14's clock-tree report
                                                             taps; the clock-tree stage removes unloaded    (18 removed)
                                                             tree buffers right there.
G4   medium   The front group's induction with the ratio     The products are cut out with a lemma, like    ``make equivalence_pair`` in run 14
              products left whole had not ended after 15     the other multipliers; then 30 s.
              minutes.
G5   medium   The induction reached states where the         Two facts of release 1.3's pedestal tracker    ``formal/front_invariant.txt``
              pedestal tracker reads its pointer array out   join the invariant and are proved with it.
              of range (channel 12 or gain 3).
G6   low      The router's own notch repair and track        Both are hooks in ``tools/`` under neutral     ``flow/`` holds only OpenROAD's
              alignment were called by name in ``flow/``.    names.                                         commands
G7   high     The global-route setup repair of run 14        Closed in release 1.5 (K1, K3). Tried in 1.4:  Run 14: cell area 1,628,504 um2,
              inserted 1,250 buffers for the last 0.16 ns of a move list without buffers, a margin of       utilization 55.28%; check_crossing
              its margin and left 26 cells of the solvers    -0.2 ns, no cell moves; each left four units   and the floorplan check fail; run 15:
              and transparency units across the template     split and inserted 953 to 1,229 buffers.       both pass
              row.
G8   medium   Hold at the fast corner fell to +0.083 ns,     Still open (V3, K5). A routed hold margin of   Run 14 and trial 14c; run 15:
              from a host write-data register into a         0.07 ns left the path where it was, since it   +0.070 ns on a chain hop
              Cholesky macro's data input.                   met both margins.
G9   medium   Clock skew rose to 0.615 ns and the shift      Closed in release 1.5 (K4): clock skew 0.422   Run 14's clocks check (passes its
              mode's port skew to 0.469 ns, with 62 more     ns, shift port skew 0.226 ns.                  limits); run 15's clocks check
              gated branches in the tree.
G10  low      Two new mutants hold a request stage's         Left as power-only survivors; the testbench is The group proof leaves each
              ``keep_row_q`` or ``diagonal_q`` at 1: an      locked.                                        undecided (K9)
              extra load that a later read replaces before
              use, invisible at the outputs.
G11  medium   Trial 14a's port registers in lane 1's input   The released clock-tree stage.                 Trial 14b and run 14: 0.106 ns
              stage were clocked 0.598 ns after the mean
              (limit 0.5 ns), with the clock-tree stage in
              mid-edit.
==== ======== ============================================== ============================================== ====================================

Review of the release 1.5 plan
------------------------------

==== ======== ============================================== ============================================== ====================================
ID   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ====================================
V1   high     Utilization is cells and macros (640,462 um2)  The aim is 1,584,839 um2 (54.22%: run 13 and   Run 15: 1,582,609 um2 (54.16%);
              over the core (4,104,372 um2), so the          the gates' synthesis area), the check's        repair, tree, hold and port cells
              floorplan check's 54.5% allows 1,596,421 um2   1,596,421 um2 the release bar. The buffer aim  130,841 um2; floorplan check passes
              of cells. Taking back only release 1.4's       is a joint budget of repair, tree, hold and    on the final layout
              31,010 um2 of extra repair buffers leaves      port cells at run 13's 131,673 um2.
              1,597,494 um2 (54.53%), and run 13's 54.06%
              cannot be met while the new gates keep their
              6,612 um2.
V2   high     The global-route stage wrote its database only A report-only global-route stage (make         Run 15: the setup repair at global
              after its repair, so the pre-repair paths of   repair_paths) on the clock-tree checkpoints of route (paths of runs 13 to 15); the
              runs 13 and 14 existed nowhere, and the        both releases' own release builds (8 threads   pattern trace of run 15
              pattern trace needs both releases' final       each); the pattern trace on both final
              netlists.                                      netlists.
V3   medium   Run 13's hold of +0.098 ns was the shift       Aims by mode (functional at least +0.102 ns,   Run 15: +0.070 ns in every mode at
              mode's (scan_in[6] into u_ahb.hrdata_q[19]),   shift at least +0.098 ns), with attempts on    the fast corner, both aims missed
              functional +0.102 ns. Sign-off's hold is the   the macro data inputs and on the scan inputs'  (README, Open items); those pins
              least over the modes, so mending the macro     first registers alone: delay cells on those    over 0.12 ns
              path alone hands the figure to the scan-input  pins up to 0.12 ns in the routed rounds.
              paths.
V4   low      The clock slew aim was set at the slow corner  150 ps at the typical corner (sign-off) and    Run 15: 120 ps typical (sign-off),
              with the 150 ps bar, which is sign-off's bar   0.25 ns at every clock pin at the slow corner  0.188 ns slow at any clock pin
              at the typical corner.                         (check_clock_slew), with no repeater.          (check_clock_slew), no repeater
==== ======== ============================================== ============================================== ====================================

Findings of release 1.5
-----------------------

==== ======== ============================================== ============================================== ====================================
ID   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ====================================
K1   high     Release 1.4's global-route repair started at   A buffer at the row's edge did not shorten the Run 15: -1.127 to +0.079 ns at
              -0.991 ns (release 1.3's at -0.576 ns): 0.33   detour (trial 15a, -1.332 ns). The global-     global route, no rebuffer cell;
              ns more wire on the scale products' nets into  route repair sizes and swaps pins only, before setup +0.401 ns at sign-off
              the transparency units, which cross the        and after the hold repair, with no design
              template row through the channel between the   repair after it.
              lanes' macros; it then rebuffered 1,250 cells.
K2   high     The clock-tree stage's setup repair was undone No setup repair in the clock-tree stage.       Run 15's clock-tree report; trial
              at its end in runs 13 and 14, so global route                                                 15b against 15c
              started from the unrepaired tree; by sizing
              alone it kept 26,000 um2 that the routed
              layout did not need.
K3   high     Run 14's repairs left 26 inverters and buffers No rebuffering at global route (K1), and       Run 15: check_crossing passes at
              of the solvers and transparency units across   keep_units_in_bands returns any stray unit     placement and on the final layout;
              the template row, so the crossing check failed cell, or repair cell inside one unit, to its   nothing to move in any stage
              on the final layout.                           side before each legalization after placement.
K4   medium   The tree's mean register arrival rose by 0.6   Each gate starts at the median of its          Run 15: mean arrival 2.521 ns, clock
              ns: gates placed a median 300 um from their    registers, the trunk takes buf_16, and leaf    skew 0.422 ns; functional port skew
              banks (up to 965 um), the builder padding      buffers take buf_4 unless their loads then     0.217 ns (aim 0.132 ns, missed)
              every ungated leaf to the deepest gated        miss the slew aim.
              branch, and buf_2 on the 300 um trunk legs.
K5   medium   The routed hold repair padded 664 ends that    Hold is repaired to the margin alone (hook     Run 15: hold cells 2,781 um2 (9,039
              met its margin (about 5,000 um2), which took   repair_hold_to_margin), at global route to     in run 14); hold +0.070 ns
              trial 15g to 54.60%.                           0.05 ns instead of 0.1 ns.
K6   medium   The ECO stage resized a tree buffer for slew   Tree buffers over the slew aim take the next   Run 15: no tree buffer resized by
              after the last repair round, which cost 0.04   size inside each routed round.                 the ECO stage
              ns of setup and 0.03 ns of hold in a trial.
K7   medium   A routed round whose repairs took the wires    A round routes every net left without wires.   Run 15: no open net; ECO markers 0
              off seven nets into a Cholesky macro changed
              no cell, so it routed nothing and left them
              open.
K8   medium   Release 1.4 needed 663 patterns where 1.3      The generator turns gates on in its fill and   Run 15: 472 patterns, 35.1 ms,
              needed 482: the 62 gates decode step counters, searches a test again under the values of      98.66% / 98.18%, no shift fault
              so random patterns seldom clock their banks;   other patterns; shift faults are simulated     stopped
              1,249 shift simulations stopped at 512         through the whole set, and a stopped one fails
              patterns.                                      make patterns.
K9   medium   The stale-record refusal rested on a failed    A search of 55 cycles that follows one fit     make equivalence_pair_bad;
              induction step, which proves nothing about a   from reset finds rec_data differing in cycle   equivalence description, Refusals
              design; mutants 91 and 110 were said to be     54; the mutants are called undecided.          and Undecided mutants
              refused by the group proof.
K10  medium   make signoff failed on release 1.4 while       Both failing checks were listed under keys of  Run 15: both checks pass;
              signoff/pending was empty.                     their own with their figures, and the README   signoff/pending empty again
                                                             said release 1.4 was not signed off.
==== ======== ============================================== ============================================== ====================================

Review of the release 1.6 plan
------------------------------

One reviewer read the requirements, the at-speed test section of the plan, the
limits with the new ``capture`` clock and the planned work against release
1.5's constraints, RTL and records. The plan and the work were changed before
the work began.

==== ======== ============================================== ============================================== ====================================
ID   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ====================================
T1   high     Stuck-at collapsing taken over for transition  Transition faults collapse only through        The generator's fault list (558,148
              faults: for a NAND2 the class {A/0, B/0, Y/1}  buffers, inverters and fanout-free             collapsed of 682,636); the pattern
              becomes {A slow-to-fall, B slow-to-fall, Y     connections. The pattern check refuses a slow- check's slow-to-fall refusal on pin B
              slow-to-rise}, and a pattern in which only B   to-fall on one input pin of an AND- or         of a NAND2
              falls credits A without A ever switching.      NAND-type cell that the set credits.
T2   high     With ``test_mode`` free in the placement       The layout's repair reads the capture          Run 16: capture setup +0.419 ns in
              constraints every AHB register is a ``clk``    constraints as scenes of their own             the flow (slow), against sign-off's
              register through the test mux, and about 90    (capture_slow, capture_fast); the placement    figure in the run record
              port paths that no mode times start near -1.7  constraints keep ``test_mode`` at 0.
              ns (``haddr[2]`` into ``u_ahb.state``).
T3   medium   ``scan_en`` is 0 and the resets are held in    The faults that launch-on-capture cannot test  make transition_ceiling: ceiling
              both pulses, so the scan-enable, scan-data and are tabled from the netlist before the         86.77% / 87.03% (81.23% / 81.56%
              reset pins and the macro class (about 60,400   generator is judged; the aim is 85% on both    with the clock network untestable)
              faults) cannot be tested; a 90% aim could be   counts, with the gap to the ceiling explained. on the run 15 netlist
              met only by false credit.
T4   medium   Counting changed flip-flops misses that every  Each pulse's power from the clocked banks,     make launch_power and its run record
              open gate clocks its whole bank and the macro  the changed flip-flops and the macro           (aim not met; README, Open items)
              gates follow their functional enables: twelve  accesses, calibrated by the power tool on the
              open macros draw about the BIST run's 48.1 mW  worst patterns; a fill that keeps macro and
              of macro power.                                unneeded gate enables closed.
T5   low      Cell area of run 15 plus the capture repair    One allowance: the capture repair first, then  Run 16: 1,595,828 um2 (54.49%),
              and separately hold cells on the scan-data     the scan-data hold cells, all within           area by kind in the run record
              pins; the bar leaves 13,812 um2, and the one   1,596,421 um2, or the hold aim is listed.
              trial that reached +0.104 ns read 54.60%.
==== ======== ============================================== ============================================== ====================================

Review of the at-speed test plan (release 1.6)
----------------------------------------------

Reviewers who had no part in the plan read the requirements as the
specification states them (section Modes, At-speed test), the plan in the
interface description (section Test mode) and the integration notes (section
At-speed test), the capture branch of the constraints and the capture mode of
the sign-off settings. They checked the plan against the RTL, the pattern
bench and the tester's vectors, and counted the transition ceiling on the test
model of release 1.5's final netlist (682,636 faults uncollapsed, 558,148
collapsed). Each finding comes with a failing case.

==== ======== ============================================== ============================================== ====================================
ID   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ====================================
A1   high     The 416 read registers beside the macros       The ceiling counts the read registers with the Run 16: ceiling 86.77% / 87.03% with
              cannot launch a transition. At the launch edge macros, and the 85% aim is judged against      the read registers in the macro
              each keeps its loaded word or, with its        86.26% and 86.45%, which leaves the generator  class (run 15 netlist); transition
              read-pending bit set, loads the macro's        about 1.3 points. If the run falls short, a    coverage 85.21% / 85.39%; the RTL
              unknown output. A count on the test model of   test-mode path that loads each read register   path was not needed
              release 1.5's final netlist that takes every   from its macro's write data lets it launch
              flip-flop as a launch point gives a ceiling of (416 multiplexers, about 7,500 um2, to be
              88.05% collapsed and 88.26% uncollapsed. With  timed on the read path).
              the read registers taken out, 9,486 collapsed
              (11,860 uncollapsed) faults on their outputs
              and on logic fed only by them (template and
              Cholesky operands, pedestal sums, transparency
              words, BIST compares) join the macro class,
              and the ceiling is 86.26% and 86.45%.
A2   high     The plan has no rule for transition faults on  The specification states one rule for the      Specification, At-speed test, states
              the clock network, which the stuck-at list     clock-network sites, and the ceiling and the   the clock rule; run 16: 28,311 of
              merges and the chain test detects. On the same generator apply it alike. For example, a slow  29,578 clock-network faults detected
              model 29,580 collapsed (35,934 uncollapsed)    rising edge at a clock pin can be modelled as
              transition faults lie on clock pins and tree   a missed launch edge of the registers behind
              nets. The count takes a clock net as testable  it, and what the model cannot show stays in
              where a gate enable above it can change, so    the denominator as a class of its own.
              the clock pin of ``u_ahb.hold_address[10]``    Coverage is reported with that class shown
              behind ``u_address_gate`` counts as testable   apart.
              and that of ``u_ahb.state[0]`` on an ungated
              branch does not, although both see the same
              two pulses. With all of them untestable the
              ceiling of A1 falls to 81.23% and 81.56%, and
              with all testable it is 86.77% and 87.03%.
A3   medium   The power rule counts open banks, changed      The edges nearest the bar by the count go      Run 16 record, launch power: the
              flip-flops and macro accesses, but not the     through the power tool with their own dumps,   tool calibrates the estimate (1.41,
              combinational logic, which drew 36.44 of the   against the busiest functional cycle from the  run 15 netlist); run 16: 202
              103.11 mW at the functional peak (run 15). The same tool, and are judged by the tool's        patterns above the bar, aim not met
              logic's share of an edge depends on which      figure. The fill gives the don't-care bits of  (README, Open items)
              banks change and with what data. A pattern     open banks the value they would load at the
              whose faults need two solver slots open, with  launch edge, so that only the bits a fault
              the rest of those banks filled at random,      needs change.
              changes about half of their operand bits at
              the launch edge and sets the multiplier arrays
              behind them switching, so the edge can pass
              the count and still draw more than the busiest
              functional cycle.
A4   low      The interface asks for at least 50 ns between  One vector with ``scan_en`` high and ``clk``   Open: bench and vectors give 25 ns
              the rise of ``scan_en`` and the first shift    low ends the launch and capture procedure (50  (README, Open items)
              edge of the unload. The tester's vectors raise ns a pattern), the bench follows it and the
              ``scan_en`` at the start of the first unload   STIL check measures the gap. The shift mode's
              vector, whose ``clk`` rises 25 ns later, and   slack would cover 25 ns, so the interface
              the pattern bench does the same, so every      could state that instead, but the vectors and
              transition pattern gives 25 ns. The STIL check the interface must agree.
              measures the dead time on both sides of the
              pulses but not this gap.
A5   low      Section At-speed test of the integration notes The Deliverables table and section At-speed    Run 16: capture views written;
              says that the hand-off views are written for   test list the capture views.                   integration notes list them
              the first three modes only, and the
              Deliverables table lists the func, bist and
              shift constraints. ``make views`` now also
              writes the capture mode's SDC and a timing
              model at each corner. A chip team that reads
              the notes would time its clock controller's
              two pulses into the block without them.
A6   low      Nothing states how the block leaves test mode. Interface, section Test mode: ``test_mode``    Interface description, Test mode;   
              Every shift edge clocks all twelve macros,     falls while ``rst_n`` and ``hresetn`` are low, no testbench case, since the
              because their gates take ``scan_en`` as test   each for its minimum length, and the tables    testbench is locked
              enable, with enables, addresses and data from  are then loaded as after power-up. Section
              the chains, and a capture edge may write as    Software of the integration notes says the
              well. After the test the tables hold random    same.
              words. A system that then drops ``test_mode``
              and pulses ``rst_n`` reads ``STATUS[3]`` as 0,
              since ``rst_n`` clears it, and software that
              trusts the tables after a warm reset
              (integration notes, section Software) skips
              the reload.
==== ======== ============================================== ============================================== ====================================

The rest was checked and found consistent. Each clock gate's latch is
transparent while ``clk`` is low and ``scan_en`` changes only with ``clk``
low, so neither change of mode cuts a pulse, and the gates take the loaded
state's enables at the launch edge and the launched state's at the capture
edge. In test mode every asynchronous reset comes straight from ``rst_n`` or
``hresetn``, so no loaded register can assert one between the pulses. Only the
``clk`` domain's synchronizer is bypassed, although the comment in the capture
branch speaks of synchronizers. A macro is clocked only on an access, since
its gate's test enable is low, and its read register loads only with
read-pending set. The observers' gates open on ``test_mode`` and each
signature takes the fold alone, so the capture edge sees only what the launch
changed. The capture branch keeps the functional uncertainty and derates,
holds ``scan_en``, ``test_mode`` and both resets by case analysis, and leaves
the scan-data paths to the shift mode, whose timing the 50 ns dead times
cover. The functional constraints have no multicycle path that the pulses
would break, and the handshake's bounds become single-cycle paths with their
hold checks. In the capture timing of release 1.5's layout the worst path is
the functional one (+0.401 ns at the slow corner), and the AHB slave's paths
and the observers' trees keep more than a nanosecond. The sign-off settings'
clock limits, port entry and ``rst_n`` crossing match the branch. The classes
of held pins follow the netlist (the scan-enable and scan-data pins of all
11,851 flip-flops and the test enables of the 308 clock gates). The stuck-at
set alone reaches 98.66% and 98.18%, so the whole set can meet 98%. The plan
adds no cells.

Findings of release 1.6
-----------------------

==== ======== ============================================== ============================================== ====================================
ID   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ====================================
W1   high     With the resets free in ``capture``, recovery  The tester holds both resets inactive from     Release 1.5's layout in ``capture``:
              missed by 2.404 ns at the slow corner: in test before the last shift edge to the unload, so   every timing check passes; run 16:
              mode ``rst_n`` reaches every flip-flop's reset the capture constraints hold them at 1 by case capture setup +0.419 ns, hold +0.108
              through the bypassed synchronizer, and the 2.9 analysis, as they hold ``scan_en``.            ns
              ns budget and the reset tree do not fit one
              period (1,057 endpoints).
W2   high     The first port-register step also moved clock  Only flip-flops move, against the flip-flops'  Run 16: one flip-flop moved; func
              gates on port paths, which took their banks    own mean, and a move that does not bring the   port skew 0.136 ns (0.217 in run 15,
              along: 59 of 91 moves ended further from the   register nearer the mean is undone.            aim 0.132 ns)
              mean and hold before repair fell to -0.575 ns.
W3   medium   With the chain hops padded (trial 16a), the    The data hold aim of 0.11 ns covers every      Run 16: hold +0.108 ns in every mode
              registers behind the sample inputs and the     register data pin and every output port, an    (aims +0.102 and +0.098 ns)
              record outputs set the worst hold: +0.051 ns   output port's cell going ahead of its port
              shift and +0.066 ns functional in the flow,    buffer.
              worse than run 15's +0.070 ns.
W4   high     The routed rounds' power recovery ended at     The recovery keeps 10 ps over the setup        Run 16, first round: 5,772 new sizes
              +0.399 against +0.400 ns and was taken back    margin.                                        kept
              whole (trial 16b), so 5,575 smaller cells were
              lost and the cells read 1,602,110 um2, over
              the floorplan bar.
W5   high     A late routed round (4,000 cells changed from  The ECO stage gives cells with 0.8 ns of setup Run 16: 1,595,828 um2 (54.49%),
              +0.360 ns) left 1,598,024 um2, 1,603 um2 over  slack the next smaller size until the cells    floorplan check on the final layout
              the bar, and the power recovery on the routed  are 600 um2 under the bar, each timed at once  (make signoff)
              layout was taken back for a 1 to 2 ps loss.    against its net's slews.
W6   medium   The ECO stage's first area step left a macro   Drivers of macro pins and ports, and cells     Run 16: sign-off's electrical check
              data pin 15 ps over its slew limit, and its    whose inputs carry more than 0.4 ns of slew,   passes
              second a rerouted input net of a downsized     keep their size.
              gate at 1.043 ns.
==== ======== ============================================== ============================================== ====================================
