Run 16: at-speed transition test
================================

The block's stuck-at test is applied at the 20 MHz shift clock, so it says
nothing about paths that are too slow for the 137 MHz ``clk``. The at-speed
test adds transition patterns, applied launch-on-capture: the chains are
loaded at 20 MHz, ``scan_en`` falls, and the clock controller gives ``clk``
two pulses 7.299 ns apart. The launch edge loads the functional response of
the loaded state and the capture edge samples the transitions that it set
off. Each site of the stuck-at fault list has a slow-to-rise and a
slow-to-fall fault.

All figures below come from the run 15 netlist (release 1.5, the released
``6_final.v``), in the build folder ``build/h_tt``.

Ceiling
-------

Some transitions can't be tested by launch-on-capture at all. The scan-enable
and scan-data pins never switch or are never selected in the two pulses, the
resets are held inactive, the inputs are held from the last shift edge, no
output is strobed between the pulses, and the macros are black boxes whose
read data are unknown. ``make transition_ceiling`` counts these faults from
the test model alone (dft/transition_ceiling.py). A fault goes to the first
cause in the table that applies to it. Faults are collapsed only through
buffers, inverters and fanout-free connections, since a gate's input and
output transitions are not tested by the same patterns.

===========================================================================  =========  ===========
Transition faults (run 15 netlist)                                           Collapsed  Uncollapsed
===========================================================================  =========  ===========
unused (no path to a flop, a macro or an output)                             0          0
tied (tie cells fix the site)                                                25,676     27,384
scan enable (SCE pins and the scan-enable tree, 0 in both pulses)            29,408     34,646
scan data (SCD pins and the logic that only feeds them)                      23,896     24,842
resets held inactive (``rst_n``, ``hresetn`` and their trees)                3,336      4,232
other held pins (``test_mode``, ``hclk`` and what they fix)                  42         88
blocked by a held value on every path                                        8          16
macros (macro pins, logic only read by macros or only fed by macro outputs)  3,410      7,592
held inputs (logic fed only by inputs and tie cells)                         3,334      4,992
observed only at output ports                                                222        496
untestable by launch-on-capture in all                                       63,656     76,904
left, a pattern may test them                                                468,816    578,348
all transition faults                                                        558,148    682,636
test coverage ceiling                                                        88.05%     88.26%
===========================================================================  =========  ===========

On the usual reckoning only unused, tied, tie-blocked and redundant faults
leave the denominator, so the ceiling is the faults left over all faults but
the tied ones. It is reached only if every other fault is detected, and
redundant faults, read registers that load unknown words and states that no
load reaches lower it further.

The design review estimated 60,400 such faults of 652,900 and a ceiling near
90.7%. Our count differs in three ways:

- The review counted the pins alone. The pins give the same figures here
  (SCE 23,702 on the flops and 616 on the clock gates, SCD 23,702, and
  2,490 on the 1,245 flops whose reset is not tied), but the scan-enable and
  reset trees that drive them can't switch either (10,328 and 1,742 faults),
  nor can the scan-path buffers that only feed SCD pins (1,140).
- The macro class here is structural (7,592). The review took the stuck-at
  test's untestable-macro count (9,872), which also holds faults that a
  search found to need the macros.
- The review's 652,900 faults leave the tied ones out. Every site holds two
  transition faults, 682,636 in all, and both faults of a tied site are tied
  (27,384), which leaves 655,252 in the denominator.

Held inputs (4,992) and outputs seen only at the ports (496) were not in
the estimate.
