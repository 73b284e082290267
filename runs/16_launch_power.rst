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
macro accesses                  the macro's Liberty energy at its clock pins for the state of
                                its enables at the edge
leakage                         0.022 mW
=============================== ==============================================================

The energies come from three runs of the power tool (OpenSTA's
``report_power`` in OpenROAD) on the final layout with sign-off's typical
parasitics, the typical libraries and the interface of the integration notes,
as sign-off's power run has them. Each run sets the activity of every pin
itself: all gates open, all gates closed, and all gates open with every flop's
output toggling once a cycle. An instance's power over the cycle gives its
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
then agrees with the estimate within 3% in the functional cycles and within 9%
in the test cycles, where more gate enables switch.

Until the generator's transition patterns exist, the test side is calibrated
on stuck-at capture cycles, each pattern applied alone by the pattern bench
with its capture window dumped. Their capture edge is a launch edge in all but
name: the loaded state's functional response with the inputs held.

=================== ===== ======= ====== ======== ====== ===== ========== ============ =========== ========== ========== ========== ===========
Cycle               Gates Changed Macros Estimate Tool   Ratio Est. clock Est. changes Est. macros Tool clock Tool flops Tool logic Tool macros
=================== ===== ======= ====== ======== ====== ===== ========== ============ =========== ========== ========== ========== ===========
243                 2     47      0      11.66    15.77  1.353 10.77      0.87         0.00        7.16       5.07       3.53       0.00
4634                42    974     4      75.65    108.65 1.436 32.53      15.90        27.20       14.21      34.13      33.10      27.21
5610                65    1,442   11     109.34   127.40 1.165 37.36      28.51        43.45       15.89      46.04      36.01      29.47
6071                56    1,067   2      58.68    90.16  1.536 30.52      14.55        13.60       13.83      36.74      25.98      13.60
7434                65    1,473   11     109.03   132.08 1.211 37.35      28.21        43.45       15.93      48.60      38.07      29.48
7901                60    1,385   4      87.13    126.85 1.456 38.14      21.77        27.20       16.21      43.97      39.40      27.26
pattern 243 capture 190   3,747   12     226.18   339.35 1.500 74.48      72.39        79.29       29.80      156.87     83.25      69.44
pattern 3 capture   219   4,418   10     228.34   344.89 1.510 85.46      82.97        59.88       33.39      169.64     81.03      60.83
pattern 4 capture   97    1,693   9      109.11   223.15 2.045 35.93      35.06        38.09       16.99      121.33     55.37      29.47
pattern 471 capture 212   4,146   11     227.49   329.06 1.446 81.05      83.27        63.14       31.94      163.00     82.69      51.43
=================== ===== ======= ====== ======== ====== ===== ========== ============ =========== ========== ========== ========== ===========

Power is in mW. The estimate's clock part holds the flops' clock pins, which
the tool books with the flops.

The tool finds 1.36 times the estimate on the functional cycles (1.17 to
1.54) and 1.63 times on the test cycles (1.45 to 2.05). Over sign-off's whole
power window, sign-off's 103.1 mW is 1.31 times the estimate's mean of
78.5 mW, in line with the single cycles. The estimate leaves
out the logic and the flops' data and scan-data pins, which take more in a
test cycle, where three times as many flops change. The macros differ in both
directions: the tool weighs each access by the share of the window in which
the enables are high, where the estimate takes the state at the edge. So the
raw ratio of a pattern to the busiest functional cycle understates the
pattern by about 1.2, and the check's table gives the calibrated ratio beside
it (each side times its own mean ratio).

The busiest functional cycle by the tool is at least 132.1 mW (cycle 7434).
The three heaviest stuck-at captures are 329 to 345 mW by the tool, 2.5 to
2.6 times that. All 28 stuck-at captures of the pattern bench's sample
estimate at 1.0 to 2.1 times the busiest functional cycle, since a randomly
filled load opens 97 to 219 of the 308 gates and 9 to 12 macros.

Transition patterns
-------------------

The generator's activity of its first full run on the run 15 netlist
(``build/h_tt/atpg/recon.activity``, 2,962 transition patterns) gives each
edge 64 open gates on average (178 at most), 527 changed flops (2,618 at most)
and up to all twelve macros. The mean edge is 51.3 mW and the median 43.1 mW.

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
aim fails. With each side taken at its own calibration the count rises to 367
patterns, since the test cycles carry more of what the estimate leaves out.

======== ======= ====== ===== ========== ===== ======= ======= ====== ===========================
Pattern  Edge    mW     Ratio Calibrated Gates Flops   Flops   Macro  Macros
                              ratio      open  clocked changed mW
======== ======= ====== ===== ========== ===== ======= ======= ====== ===========================
1446     capture 182.73 1.67  2.00       149   6,230   2,205   66.8   all 12
156      capture 179.61 1.64  1.96       137   6,423   2,404   64.0   all but lane 1 ped1
158      capture 178.50 1.63  1.95       139   6,090   2,382   61.6   all but lane 0 xpt
1203     launch  178.40 1.63  1.95       163   7,363   1,744   66.8   all 12
952      capture 176.76 1.62  1.93       130   5,922   2,162   66.8   all 12
642      capture 174.05 1.59  1.90       141   5,807   2,183   66.8   all 12
634      launch  170.41 1.56  1.86       144   6,622   1,759   61.2   10
2054     capture 169.43 1.55  1.85       112   5,058   1,856   66.8   all 12
157      capture 168.14 1.54  1.84       142   6,362   2,612   43.3   7
160      capture 166.61 1.52  1.82       124   5,630   1,900   66.8   all 12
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
test cycles' mean calibration ratio, and ``flow/launch_drop.tcl`` solves both
rails in OpenROAD's grid analysis, fed at the block's supply pins, for our
drop script (``flow/check_grid.py`` at 1.0 times that power). Only the drop is
judged. The current-density limits hold for the average current, and a test
edge comes once per pattern, 74 us apart. Each run takes about 5 minutes, so
only the worst three edges get their own. The rest are bounded by the
envelope, which takes every instance at its largest power over all 271 edges:
the static drop of a grid only grows with each load's current.

=============================== ========== ======== ========
Edge                            Power (mW) VDD (mV) VSS (mV)
=============================== ========== ======== ========
pattern 1446 capture            297.0      14.5     15.8
pattern 156 capture             292.0      14.5     15.7
pattern 158 capture             290.2      14.5     15.7
envelope of the 271 edges       444.7      21.7     23.6
every gate and macro, no change 280.2      13.8     15.2
=============================== ========== ======== ========

The limit is 24 mV (2%). The functional peak's own drop at 1.25 times
sign-off's power was 7.2 mV (integration notes, Supply and drop). Since the
268 edges without their own drop are listed only through the envelope, the
check still fails on them.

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
``launch_power_bad``        must refuse an edge that opens every gate and macro and has no drop
``launch_power_unread``     must refuse an activity file with an unread line, a name that is
                            no gate, a wrong free count, a missing edge and no end line
=========================== =================================================================

The check fails on any edge above the busiest functional cycle that is not
listed with its drop, on a drop over the limit, and on any input it can't
read.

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
  them. Our grid analysis feeds the rails at the block's pins with the
  technology file's resistances, which is not sign-off's own set-up.
- 268 edges above the bar have only the envelope's drop, so the check fails on
  them as the rule asks.
