Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case. The second table holds cases from a later reading of the
plan and the requirements, and the third holds cases from a reading of the
flow, the constraints and the run records of the first signed-off layout
(run 06). The "Covered by" column names the testbench run (``+test=NAME``),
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
