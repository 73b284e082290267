Run 16: power at the launch and capture edges
=============================================

In the launch-on-capture test every clock gate whose enable is high clocks
its whole bank at both pulses, and the macro gates follow their functional
enables. A loaded state that has no functional meaning can therefore open far
more banks and macros in one cycle than the traffic ever does. The power grid
was sized for the functional peak, which sign-off's power run of run 15 reads
at 103.1 mW averaged over the testbench's peak window. We want no transition
pattern to draw more at either edge than the busiest single cycle of that
peak run.

``make launch_power`` estimates every pattern's launch and capture cycle and
the functional run's cycles the same way, from the final netlist's own
energies, and checks the patterns against the busiest functional cycle. All
figures below come from the run 15 netlist (release 1.5) and its sign-off
parasitics, in the build folder ``build/h_lp``.

Estimate of one cycle
---------------------

A cycle runs from one falling edge of ``clk`` to the next, so it holds one
rising edge. Its energy is the sum of these parts, and its power is that
energy over 7.299 ns.

=============================== ==============================================================
Part                            Counted
=============================== ==============================================================
clock ahead of the gates        every tree cell with no gate above it and the clock pins of the
                                632 flops on no gate, at every edge of their clock
closed gates                    the gate cell with its clock running and its output still
open gates and their banks      the gate cell, every tree cell below it and the clock pin of
                                every flop it reaches
flops that change               the flop's own energy for a new output and the switching of its
                                output net
macro accesses                  the macro's Liberty energy at the clock pin of the port that
                                ``A_BIST_EN`` selects, for the state of that port's enables at
                                the edge
leakage                         0.022 mW
=============================== ==============================================================

The energies come from three runs of the power tool (OpenSTA's
``report_power`` in OpenROAD) on the final layout with sign-off's typical
parasitics, the typical libraries and the interface of the integration notes,
as sign-off's power run has them. Each run holds the inputs still and sets
the clock and flop pins itself: all gates open, all gates closed, and all
gates open with every flop's output toggling once a cycle. An instance's power over the cycle gives its
energy, and the difference between the last two runs gives each flop's output
energy.

====================================== =============
Energy (run 15 netlist, typical)       Value
====================================== =============
flop clock pin, mean of 11,851         0.041 pJ
flop output change with its net, mean  0.153 pJ
all 308 gates open, no data change     105.6 mW
all gates closed                       10.3 mW
256x64 macro read, write               49.6, 63.4 pJ
256x32 macro read, write               26.0, 33.5 pJ
256x16 macro read, write               14.2, 18.5 pJ
====================================== =============

The functional side is the testbench's peak run (``+test=peak``) on the final
netlist in the simulator, with a monitor that ``flow/launch_power.py`` writes
from the netlist. For each cycle the monitor prints the gates whose output
rose, the macros whose clock rose with their enables, and the flops whose
output went between two known values. We did not reuse the clock-gating
check's runs, because they run on the RTL and count whole runs, and the
netlist run gives the same instances as the estimate without any mapping of
names. The run takes about 20 s.

The test side reads the generator's ``recon.activity``. It gives each edge's
open gates and enabled macros, and only the number of flops that change, with
an unknown value counted as open, enabled or changing. Both pulses see the
hclk registers on ``clk`` through the test clock multiplexer. The changed
flops are taken at the mean output energy of the flops clocked at that edge,
and each enabled macro at its largest access energy (write and read
together), since the file gives neither which flops nor the kind of access.
A macro makes one access, at the port that ``A_BIST_EN`` selects, although
its Liberty model charges both clock pins when both ports' enables are high.
The estimate takes the selected port alone on both sides.

Busiest functional cycle
------------------------

Of the 9,836 cycles out of reset, cycle 5610 (40,960 ns) is the busiest at
109.3 mW. It lies inside sign-off's power window, over which the estimate
averages 78.5 mW.

=========================================== ========
Part (cycle 5610)                           mW
=========================================== ========
clock ahead of the gates and free flops     9.70
closed gates                                0.50
open gates (65) and their banks             27.17
flops that change (1,442)                   28.51
macro accesses (11 macros clocked)          43.45
leakage                                     0.02
total                                       109.34
=========================================== ========

Calibration
-----------

Each calibrated cycle is dumped from a second run of the same bench and read
by the power tool with ``read_vcd``, on the same layout, parasitics and
libraries. The tool gives the clock tree ahead of the gates its clock's own
activity, so the dump's clock is given the window's length as its period, and
``test_mode`` is set by case analysis. The power of the tree and the gates
then agrees with the estimate within 3% in every calibrated cycle.

The functional cycles are the two busiest and four spread down to the middle
of the ranks. The test cycles are the launch and capture windows of the three
worst patterns of the activity file, each applied alone by the pattern bench.
The launch window runs from the last shift edge, so it is longer than a
period, and its energy is taken over one period.

==================== ===== ======= ====== ======== ====== ===== ========== ============ =========== ========== ========== ========== ===========
Cycle                Gates Changed Macros Estimate Tool   Ratio Est. clock Est. changes Est. macros Tool clock Tool flops Tool logic Tool macros
==================== ===== ======= ====== ======== ====== ===== ========== ============ =========== ========== ========== ========== ===========
243                  2     47      0      11.66    15.77  1.353 10.77      0.87         0.00        7.16       5.07       3.53       0.00
4634                 42    974     4      75.65    108.65 1.436 32.53      15.90        27.20       14.21      34.13      33.10      27.21
5610                 65    1,442   11     109.34   127.40 1.165 37.36      28.51        43.45       15.89      46.04      36.01      29.47
6071                 56    1,067   2      58.68    90.16  1.536 30.52      14.55        13.60       13.83      36.74      25.98      13.60
7434                 65    1,473   11     109.03   132.08 1.211 37.35      28.21        43.45       15.93      48.60      38.07      29.48
7901                 60    1,385   4      87.13    126.85 1.456 38.14      21.77        27.20       16.21      43.97      39.40      27.26
pattern 1446 launch  167   1,707   9      115.60   172.82 1.495 66.65      30.60        18.33       26.43      65.98      41.83      38.58
pattern 1446 capture 149   2,145   12     149.98   171.42 1.143 58.32      41.56        50.07       23.72      61.38      38.14      48.18
pattern 156 launch   144   1,884   6      110.03   163.84 1.489 66.40      34.24        9.37        25.87      70.30      44.18      23.49
pattern 156 capture  137   2,276   12     152.98   215.84 1.411 59.37      42.68        50.90       23.67      63.71      43.01      85.46
pattern 158 launch   137   1,647   12     142.60   205.09 1.438 59.67      30.92        51.99       23.53      63.36      51.49      66.71
pattern 158 capture  139   2,288   12     145.84   211.97 1.453 56.53      40.90        48.40       22.76      61.58      44.86      82.78
==================== ===== ======= ====== ======== ====== ===== ========== ============ =========== ========== ========== ========== ===========

Power is in mW. Changed counts the flops whose output changed between known
values in the simulation. The estimate's clock part holds the flops' clock
pins, which the tool books with the flops.

The tool finds 1.36 times the estimate on the functional cycles (1.17 to
1.54) and 1.41 times on the test cycles (1.14 to 1.50). Over sign-off's whole
power window, sign-off's 103.1 mW is 1.31 times the estimate's mean of
78.5 mW, in line with the single cycles. The estimate leaves out the logic
and the flops' data and scan-data pins. The macros differ in both directions:
the tool weighs each access by the share of the window in which the enables
are high, where the estimate takes the state at the edge, and it charges both
clock pins of a macro whose two ports are enabled. Since the two ratios are
close, the raw ratio of a pattern to the busiest functional cycle is within
4% of the calibrated one (each side times its own mean ratio), which the
check's table gives beside it.

By the tool, the six test windows draw 164 to 216 mW against at most
132.1 mW in the functional cycles (cycle 7434), so the worst patterns are
about 1.6 times the busiest functional cycle either way.

The activity file's estimate of the same edges (139 to 183 mW) is 1.17 to
1.26 times the estimate from the simulated cycles, because of its unknown
values, the largest access energy of each macro and the mean energy of the
changed flops. Against the tool it reads 0.81 to 1.07 times, so the file's
pessimism covers much of what the estimate leaves out, but not all.

A first calibration on stuck-at capture cycles of the pattern bench's sample,
whose loads are filled at random, read 329 to 345 mW by the tool for the three
heaviest. The transition patterns' fill opens far fewer banks.

Transition patterns
-------------------

The generator's activity of its run on the run 15 netlist
(``build/h_tt/atpg/recon.activity``, 2,962 transition patterns of the 3,097 in
its pattern file) gives each edge 64 open gates on average (178 at most), 527
changed flops (2,618 at most) and up to all twelve macros. The mean edge is
51.3 mW and the median 43.1 mW.

============================ =========================== ============ =============
Ratio to 109.34 mW           Patterns, by the worse edge Launch edges Capture edges
============================ =========================== ============ =============
below 0.25                   83                          516          134
0.25 to 0.5                  1,387                       2,023        1,340
0.5 to 0.75                  963                         247          961
0.75 to 0.9                  245                         70           253
0.9 to 1.0                   83                          26           83
1.0 to 1.1                   58                          30           58
1.1 to 1.25                  61                          29           56
1.25 to 1.5                  68                          18           65
1.5 to 2.0                   14                          3            12
2.0 and above                0                           0            0
============================ =========================== ============ =============

So 201 patterns (271 edges) are above the busiest functional cycle, and the
aim fails. With each side taken at its own calibration the count is 216
patterns.

======== ======= ====== ===== ========== ===== ======= ======= ====== ===========================
Pattern  Edge    mW     Ratio Calibrated Gates Flops   Flops   Macro  Macros
                              ratio      open  clocked changed mW
======== ======= ====== ===== ========== ===== ======= ======= ====== ===========================
1446     capture 182.73 1.67  1.73       149   6,230   2,205   66.8   all 12
156      capture 179.61 1.64  1.70       137   6,423   2,404   64.0   all but lane 1 ped1
158      capture 178.50 1.63  1.69       139   6,090   2,382   61.6   all but lane 0 xpt
1203     launch  178.40 1.63  1.69       163   7,363   1,744   66.8   all 12
952      capture 176.76 1.62  1.67       130   5,922   2,162   66.8   all 12
642      capture 174.05 1.59  1.64       141   5,807   2,183   66.8   all 12
634      launch  170.41 1.56  1.61       144   6,622   1,759   61.2   10
2054     capture 169.43 1.55  1.60       112   5,058   1,856   66.8   all 12
157      capture 168.14 1.54  1.59       142   6,362   2,612   43.3   7
160      capture 166.61 1.52  1.57       124   5,630   1,900   66.8   all 12
======== ======= ====== ===== ========== ===== ======= ======= ====== ===========================

The macros decide it. Of the 271 edges above the bar, 243 enable five or more
macros, and 1,254 of all 5,924 edges enable none. An enable that the
generator leaves unknown counts as active, so part of this is the file's
pessimism. A fill that holds the macro enables and the gate enables low, where
no fault needs them, would bring the worst edges down more than any change of
the grid could.

Drop at a pattern's power
-------------------------

An edge above the bar is listed with its own static drop. ``flow/launch_power.py
powers`` writes the edge's instance powers from the estimate, raised by the
test cycles' mean calibration ratio (1.41), and ``flow/launch_drop.tcl``
solves both rails in OpenROAD's grid analysis, fed at the block's supply pins,
for our drop script (``flow/check_grid.py`` at 1.0 times that power). Only
the drop is judged. The current-density limits hold for the average current,
and a test edge comes once per pattern, 74 us apart. Each run takes about 5
minutes, so only the worst three edges get their own. The rest are bounded by
the envelope, which takes every instance at its largest power over all 271
edges, since the static drop of a grid only grows with each load's current.

=============================== ========== ======== ========
Edge                            Power (mW) VDD (mV) VSS (mV)
=============================== ========== ======== ========
pattern 1446 capture            256.7      12.5     13.6
pattern 156 capture             252.3      12.5     13.6
pattern 158 capture             250.8      12.6     13.5
envelope of the 271 edges       384.4      18.7     20.4
=============================== ========== ======== ========

Fed with the instance powers of sign-off's own peak run of run 15, the same
grid analysis reads 5.15 mV on VDD and 5.73 mV on VSS, which are sign-off's
figures. The limit is 24 mV (2%). The functional peak's own drop at 1.25 times
sign-off's power was 7.2 mV (integration notes, Supply and drop), so the
worst patterns nearly double it and stay within the limit. Since the 268
edges without their own drop are listed only through the envelope, the check
still fails on them.

An edge that opens all 308 gates and all twelve macros without changing a
flop, which ``launch_power_bad`` uses, is 172.4 mW by the estimate.

Make targets
------------

=========================== =================================================================
Target                      Does
=========================== =================================================================
``launch_power``            the check: every pattern's edges against the busiest functional
                            cycle, the distribution, the worst patterns, and the drop of the
                            worst ``LAUNCH_DROP_COUNT`` edges above it (table in
                            ``LAUNCH_DIR/table.rst``)
``launch_power_energies``   the three energy runs of the power tool
``launch_power_functional`` the monitored peak run and its busiest cycle
``launch_power_calibrate``  the power tool on the dumped functional cycles and on the worst
                            patterns of the activity file (``LAUNCH_WORST`` names others)
``launch_power_drops``      the drop of the worst edges above the busiest functional cycle
                            and of their envelope
``launch_power_bad``        must refuse an edge that opens every gate and macro and has no drop
``launch_power_unread``     must refuse an activity file with an unread line, a name that is
                            no gate, a wrong free count, a missing edge and no end line
=========================== =================================================================

The check fails on any edge above the busiest functional cycle that is not
listed with its own drop, on a drop over the limit, and on any input it can't
read. On the run 15 netlist and the generator's patterns it fails on the 268
edges without their own drop (``build/h_lp/final``), and both refusals were
seen.

What was not checked
--------------------

- The bar is the busiest cycle of the testbench's peak run by the estimate.
  The tool ranks the cycles a little differently (cycle 7434 is its busiest
  of those calibrated), and no other run was searched for a busier cycle.
- The estimate leaves out the logic and the flops' data pins. The calibration
  covers them only as a mean ratio over a few cycles of each kind.
- An edge's changed flops are taken at the mean energy of the flops it
  clocks, and each enabled macro at its largest access energy, since the
  activity file gives neither. Unknown enables count as active.
- The own drops and the envelope spread the estimate's power over the
  instances it charges, raised evenly, so the logic's own spread is not in
  them.
- The macros' models start with unknown words, so the bench's test windows
  carry unknown read data into the logic. How the tool counts those
  transitions was not checked.
- 268 edges above the bar have only the envelope's drop, so the check fails on
  them as the rule asks.
