Clock-gating check
==================

The block has 290 clock gates, all instances of ``clock_gate`` around the
kit's latch gate: 229 up to release 1.2, 17 more in release 1.3 on banks that
hold their value when their load enable is low, and 44 in release 1.4 on the
solver's operand and stage banks, 22 per lane. Each gate should open only in
cycles where the registers or the macro behind it take something new. The
testbench cannot see a gate that opens too often, because the registers
behind it load the same value or a macro sees a clock with its enables low.
Surviving mutants that hold a macro gate's enable at 1 are of this kind.
``make check_gating`` measures every gate in the ``peak``, ``bist`` and
``workload`` runs of the testbench, and it also checks that the lanes' stage
units get no clock during memory BIST, apart from a list of registers that
keep it.

How the counts are taken
------------------------

``flow/check_gating.py prepare`` elaborates a copy of the RTL with Yosys
(slang front end, flattened) and follows each gate's output to the registers,
register arrays and macro clock pins that it reaches. From that it writes a
monitor module, ``gating_monitor``, with hierarchical references into
``recon_tb.dut``. The monitor is compiled as a second root module beside the
testbench, which stays unchanged. Each run prints one line per gate at the end,
and ``flow/check_gating.py report`` judges the three logs.

Counts start only when ``reset_n``, ``reset_sync_n`` and ``hresetn`` are all
high. The collars' gates open during the synchronous reset on purpose, and
those cycles are left out of both counts.

============== ================================================================
Count          Taken as
============== ================================================================
open           rising edges of the gate's ``gated_clk``, which is the enable
               as the latch passes it to the rising edge
needed, bank   rising edges of the gate's source clock at which at least one
of registers   register or array word of the bank holds a value other than
               at the edge before, so a bank that reloads its own value needs
               no clock
needed, read   the edge after a read at the macro's pins (``A_MEN`` with
register       ``A_REN``, or ``A_BIST_MEN`` with ``A_BIST_REN``)
needed, macro  edges at which ``A_MEN`` or ``A_BIST_MEN`` is high (both are
               active high in the kit's model)
needed, solver edges at which the loop stage that loads the bank holds a slot
bank           at a step whose result reads it (next section)
cycles         rising edges of the clock ahead of the gate, and ahead of any
               gate in front of it
============== ================================================================

A read register takes the macro's output after every read, whatever the data,
and the BIST compare reads it after each March read of a solid word. Counting
only its changes would call most of those loads unneeded, so it is judged on
the reads at the macro instead. The macro pins are separate signals from the
read gate's enable (``read_pending``), so a stuck enable is still found.
Every register is sampled before the edge's loads, in the active region of the
source clock's rising edge. A bank that holds X through a run (such as the
observers' signatures outside test mode) counts as unchanged.

Solver operand and stage banks
------------------------------

The inputs of these 44 banks change in every cycle, so a change says nothing
about use. Each is needed at an edge where the stage that loads it is busy
and the slot's step reads the result. Busy bits and steps come from the
loop-control registers (``link_active`` and ``link_step``, and so on), and
for the issue stage from ``start_pending``, ``ring`` and ``ahead_active``
(step 0 for a new fit). The gates' enables are never read.

============================================  =======  ===============================
Gates (in ``u_solver`` of each lane)          Stage    Steps
============================================  =======  ===============================
``issue_banks[0]``                            round    1 to 3
``issue_banks[1]``, ``issue_banks[2]``        round    2, 3, 9 and 3, 9
``u_issue_done_gate`` (partials 3, 4, tag)    round    9
``u_link_coefficient_gate``                   round    all but 4 and 9
``coefficient_banks[u]``                      round    s with U(s + 1, u)
``u_link.u_stage_gate``                       issue    all but 0 and 5
``u_link.gated.u_product_gate``               link     all but 0 and 5
``updates[u].u_update.u_stage_gate``          issue    s with U(s, u)
``updates[u].u_update.gated.u_product_gate``  link     s with U(s, u)
``u_step_partial_gate``                       link     all
``u_scale_operand_gate``                      sum      all
``u_scale.u_stage_gate``                      scale    all
``request_stages[k]``                         request  ``request_valid[k]``, next edge
============================================  =======  ===============================

U(s, u) holds for the forward updates, 2 + u <= s <= 4, and the backward
ones, 6 <= s <= 8 - u. Field 0 of the coefficients also clocks the operand
select, and the scale multiplier's product stays on the free clock. A request
stage loads with the grant or the valid bit ahead of it, and its own valid
bit shows that load at the next edge, where it is counted.

On the RTL of release 1.4 all 44 gates open exactly in their needed cycles in
all three runs, from 346 times (``u_issue_done_gate``) to 3,460 (step
partial, scale operands and scale stage) in ``peak``.

Bar for the gates
-----------------

A gate fails a run when both of these hold:

* its open cycles exceed 1.25 times its needed cycles plus 4, and
* the wasted cycles (open minus needed) exceed 10% of the run's counted
  cycles.

The counted cycles are the rising edges of the clock ahead of the gate while
the block is out of reset. That is the core clock (``clk``) for the lanes, the
tables and the register file, and the bus clock (``ahb_clk``) for
``u_ahb``. A gate behind another gate is counted against the clock ahead of
both. The counts are 9,829 core and 3,588 bus clock
cycles in ``peak``, 66,029 and 24,101 in ``bist``, and 61,092 and 22,299 in
``workload``, for the RTL of releases 1.2 to 1.4 alike.

The ratio alone finds every gate that opens more often than its bank takes a
new value, but most of those open cycles reload a value that the bank already
holds. A reload costs the clock power of one edge, so it matters only where it
adds up to a real share of the run. The waste share is what a stuck enable
drives up. A gate whose enable is held at 1 opens in every counted cycle, and
on the RTL of release 1.2 each of its 229 gates would then waste more than 89%
of the counted cycles in at least one run (the closest is ``u_ahb.u_address_gate``
in ``peak``, 424 needed of 3,588). Reloads stay far below that. The largest
waste of a passing gate is 1,593 of 24,101 bus clock cycles (6.6%,
``u_ahb.u_rdata_gate`` in ``bist``), and no lane or table gate wastes more
than 2.5%. In ``workload``, 194 of the 205 gates that open at all are within
5% of their needed count, and the 24 macro and read-register gates are at
exactly 1.00 in all three runs. The constant of 4 covers a load on the last
cycle of a run and a first load whose value happened to match the start
value.

Note that a gate which only stops its bank during BIST (a stage gate whose
enable is the lane's run signal) is open in nearly every other cycle. It passes
only if its bank takes a new value in at least 90% of the counted cycles, so
such a gate should sit in front of registers that load every cycle, or its
enable should also carry the bank's own load condition.

Reloads of equal values
-----------------------

A gate that passes the waste share but not the ratio is listed as a finding,
with the verdict ``reload`` in the table and a ``FINDING`` line in the log.
Findings don't fail the check. They show where a finer enable could save clock
power. On the RTL of release 1.2 there were 146 findings, 14 in ``peak``, 128
in ``bist`` and 4 in ``workload``, listed below. The RTL of release 1.3 adds
16 from its new gates (162 in all: 22, 134 and 6), each wasting at most 3.0%
of the cycles: the pedestal trackers' accumulate gates (ratio 3.1 to 4.7),
read gates (271 and 292 open with none needed in ``peak``, ratio 2.3 in
``bist``), forward gates (ratio 1.9 and 2.2 in ``peak``) and write-data gates
(12 open, 1 needed in ``peak``). Their enables cover more cycles than the
registers' own load conditions, which were left as they are so that no
register changes in any cycle. The solver gates of release 1.4 add none.

==================================== ======== ============ ============ ============
Gates                                Run      Open         Needed       Ratio
==================================== ======== ============ ============ ============
``u_tables.u_response_gate`` (2)     peak     132, 156     75, 92       1.76, 1.70
``u_tables.u_response_gate`` (2)     bist     908, 936     22, 53       41.3, 17.7
``u_tables.u_response_gate`` (2)     workload 922, 938     67, 97       13.8, 9.67
``u_regs.u_response_gate``           bist     2,599        1,007        2.58
``u_regs.u_response_gate``           workload 2,668        1,664        1.60
``u_ahb.u_rdata_gate``               bist     2,599        1,006        2.58
``u_ahb.u_rdata_gate``               workload 2,668        1,663        1.60
``u_ped.u_sum_gate`` (2)             peak     346, 346     161, 181     2.15, 1.91
``u_ped.u_sum_gate`` (2)             bist     287, 286     194, 194     1.48, 1.47
solver diagonals, lane 1 (10)        peak     69 to 70     50 to 51     1.37 to 1.38
solver registers (110)               bist     55 to 420    21 to 180    2.21 to 2.71
``u_nv`` pair and sum (4)            bist     2,870, 2,860 1,232, 1,212 2.33 to 2.36
``u_nv`` total and ``u_xp`` (8)      bist     287, 286     125, 123     2.30 to 2.33
==================================== ======== ============ ============ ============

The number of gates in a row is given in parentheses. Where two figures are
given, they are lanes 0 and 1 in that order. The solver registers are the
diagonal, partial and row gates of both lanes, and ``u_xp`` stands for its
factor, slope and stage B gates. Every figure is also in the check's table,
one row per gate and run.

The answer registers are reloaded because the host reads the same registers
and table words again. In ``bist`` the tables are zeroed after BIST, and the
traffic that follows carries the same values through the lanes, so most of
the normal-vector, solver and transparency registers load what they hold.

Stage units in BIST
-------------------

The BIST window is the set of cycles in which the sequencer's ``state`` is
``ENTER``, ``RUN``, ``TAIL`` or ``LEAVE``, so it starts after the drain and
ends with the exit. The ``bist`` run has two windows of 2,576 cycles. For
each window the monitor records the cycles in which each clock net of a
stage unit's registers and arrays rose (``u_input``, ``u_ped``, ``u_nv``,
``u_solver`` and ``u_xp`` of each lane, 216 nets). A register is clocked in
the window when its clock rose more than 2 cycles inside either end. The 2
cycles allow a registered enable to lead or lag the window.

Registers that keep their clock are listed in ``flow/bist_clocked.txt``, in
groups with one reason each. Every other register of the five units that is
clocked in the window fails the rule. A data register is listed only where a
rule keeps its clock, as for the scale product. The list is refused if an
entry matches no register in a lane or a register falls in two groups.

=================== ================================================= ======
Group               Registers (per lane)                              mW
=================== ================================================= ======
slot ring           ``ring``, ``at_phase1`` to ``at_phase4``, 25 bits 0.443
solver loop control stage valid bits and steps, ``busy``,             0.860
                    ``start_pending``, ``entry_*``,
                    ``request_valid``, 53 bits
table read requests solver, transparency, template and pedestal       0.623
                    request registers, 45 bits
scale product       ``u_scale.product``, 34 bits                      0.688
valid bits          pipeline valid bits of ``u_input``, ``u_ped``,    0.269
                    ``u_nv`` and ``u_xp``, 23 bits
port handshake      ``ready_q``, frame position, 14 bits              0.164
pedestal control    read tags, quiet-frame write and recomputation    0.678
                    state, ``update_prev``, ``entry_read``, 58 bits
fit update flags    ``entry_flag``, 8 bits                            --
=================== ================================================= ======

The power is the groups' flip-flops of both lanes in the sign-off BIST power
table, their own power without the clock tree ahead of them, matched by
register name. ``check_gating_bist`` reads the table from
``GATING_BIST_POWER`` with its netlist ``GATING_BIST_NETLIST`` (by default
the sign-off folders of the build). The figures above come from release 1.3's
table, which predates the solver's new banks; every listed register has its
name there.

For each unit and window the report lists the groups clocked, with their
registers, bits, cycles and reason, and each unlisted register clocked, with
its bits and power, in a ``FAIL`` line.

With the solver's banks gated alone, ``u_nv``, ``u_solver`` and ``u_xp`` of
both lanes passed in both windows, and ``u_input`` and ``u_ped`` failed: per
lane 13 registers of 54 bits in ``u_input`` (the port and sample registers
and the frame flags) and 16 of 143 bits in ``u_ped`` (the pedestal pipeline
from ``diff_q`` to ``out_value``, the header read's channel, ``entry_flag``
and ``quiet_blocked``), 0.32 mW and 0.79 mW in release 1.3's table. Those
banks now load only with the valid bit they serve (commit ``242d18d``), and
``entry_flag`` is listed. On that RTL every stage unit of both lanes passes in
both windows; the figures of each release are in its run record.

Results
-------

The report goes to ``build/gating/check/table.txt``, with one row for each gate
and run, followed by the stage units' rows for each BIST window, the listed
groups and the unit blocks. The log ``build/gating/check.log`` also holds a
``FAIL`` line for each failure and a ``FINDING`` line for each reload.
``check_gating_bist`` writes its own table, with the groups' power, to
``build/gating/check/bist_table.txt``.

On the RTL of release 1.4 no gate fails in any of the three runs.

=========== ===================================================================
Column      Content
=========== ===================================================================
bank        bits of registers behind the gate (``read`` for a macro read
            register) and the macros that it clocks
needed from ``changes``, ``reads``, ``accesses``, or a solver bank's stage
            and steps
open        open cycles
needed      needed cycles
cycles      counted cycles of the clock ahead of the gate
ratio       open over needed (``inf`` where nothing was needed)
wasted      open minus needed
share       wasted cycles as a share of the counted cycles
verdict     ``pass``, ``reload`` (a finding) or ``FAIL``
=========== ===================================================================

Power-only mutants
------------------

A clock gate held open changes no value that the testbench sees, so the
testbench can't kill such a mutant. These were tried on copies of the RTL of
release 1.2, and the gates' bar refused each:

=========================================================== ===================================
Mutant                                                      Refused as
=========================================================== ===================================
macro gate enable held at 1 (sign-off's survivors 11 and    91.5% to 99.1% of the cycles wasted
19)                                                         in every run (``check_gating_bad``)
collar gate ``command[ENABLE] | command[CLEAR]`` stuck at   all 12 collars: 9,829 open with none
1 (survivor 4)                                              needed in ``peak``
read-register gate enable at 1 (``sram_256x16``)            6 gates, e.g. 9,829 open, 714 needed
record FIFO entry gate enable at 1                          16 gates, e.g. 9,829 open, 346 needed
observer gate enable at 1                                   12 gates, 9,829 open, 1 needed
=========================================================== ===================================

On the RTL of release 1.4, the stage gate of ``updates[2].u_update`` opened
on every busy step, its step term dropped (``check_gating_solver_bad``),
opens 3,460 times in ``peak`` against 692 needed, 28.2% of the cycles
wasted, in both lanes and in no other gate. Counted from its bank's changes
it would have needed 2,418, a waste of 10.6%.

The first mutant and this one are targets that run on every ``make
signoff``. The others were run once, by hand.

Targets
-------

========================= ===========================================================
Target                    Passes when
========================= ===========================================================
``check_gating``          every gate meets the bar in all three runs
``check_gating_bist``     no stage unit register outside the list is clocked inside
                          a BIST window, judged on the runs of ``check_gating``
``check_gating_bad``      the check fails on a copy with the enable of the
                          transparency tables' macro gate (``sram_256x32``, both
                          lanes) held at 1, naming those two gates with their
                          wasted cycles
``check_gating_solver_``  the check fails on a copy with the stage gate of the
``bad``                   third update multiplier opened on every busy step,
                          naming that gate of both lanes and no other
``check_gating_unread``   the report fails on a run log cut off before its counts
                          and on a missing log
``check_gating_bist_bad`` the BIST rule fails on a copy whose input stages keep
                          the port register on the free clock, naming both lanes'
                          input stages and no other unit
========================= ===========================================================

``make signoff`` runs ``check_gating`` among its own checks, and
``check_gating_bist`` with its refusal after the BIST power run, whose table
it reads. ``GATING_RTL``
selects the RTL folder (``rtl`` by default). The check stops with a failure on
anything it can't read: RTL that does not elaborate, a gate that drives logic
or nothing, a missing reset or state register, a solver gate of the table
above that is not found, a run that did not pass, a log without its counts,
a list entry that matches nothing, or a power table it can't read.
