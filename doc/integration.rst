Integration notes
=================

The reconstructor is delivered as a hard block for the back-end ASIC's top
level. This page lists what the top level must provide and what it can rely
on. Ports, registers and protocols are in the interface description
(Interface of the reconstructor).

Placement and pins
------------------

The block's signal pins are all on the north edge, in the order of the
interface description, on Metal4 at a 2.88 um pitch. The link receivers that
drive the sample streams and the event builder that takes the records should
sit north of the block, in the same order, so that no bus crosses another.

The order is frozen in ``flow/pin_order.txt``. The pins form five groups, and
each group is centred on its share of the core width unless the group before
it reaches further, with at least 20 um between groups. Inside a group the
pins follow the order file west to east, 2.88 um apart, with their centres on
the die's north edge (y = 1,799.28 um). The placed centres of the release
layout are:

======== ========================= ================= ====================================
Group    Pins                      Centred on        First and last pin centre (x, um)
======== ========================= ================= ====================================
lane 0   ``s0_*`` (23)             0.25 of the core  ``s0_data[0]`` 555.96, ``s0_ready`` 619.32
lane 1   ``s1_*`` (23)             0.44 of the core  ``s1_data[0]`` 994.91, ``s1_ready`` 1,058.27
records  ``rec_*`` (66)            0.58 of the core  ``rec_data[0]`` 1,256.42, ``rec_ready`` 1,443.62
bus      ``h*`` (92)               0.77 of the core  ``hclk`` 1,657.92, ``hresp`` 1,920.00
control  the other 23              0.93 of the core  ``clk`` 2,126.92, ``bist_fail`` 2,190.28
======== ========================= ================= ====================================

The pin of index n in a group lies at the first pin's x plus 2.88 n um. The
floorplan check compares the placed order with the order file on every
layout.

The block routes signals on Metal1 to Metal5 and its grid on Metal5 and
TopMetal1. TopMetal2 above the block belongs to the top level, and the block
draws nothing on it.

Supply
------

Each rail enters at five taps on TopMetal1 along the south edge, at
x = (k + 0.5) W / 5 for k = 0 to 4, where W is the die width, with the VDD
and VSS taps of each pair side by side. The top level's TopMetal2 core grid
must drop a via stack onto each of the ten taps. The block has no other
supply pins, and its drop figures are measured from these taps only. The
static drop limit of 2% at 1.25 times peak power is the block's share, and a
top-level drop adds to it.

Clocks and resets
-----------------

================ ======================================================================
Signal           Requirement
================ ======================================================================
``clk``          137 MHz, the reference for every port but the AHB-Lite group
``hclk``         50 MHz, asynchronous to ``clk``
``rst_n``        asynchronous assertion, at least 100 ns low
``hresetn``      released synchronously to ``hclk``, at least two ``hclk`` cycles low
``test_mode``    low in functional use, static
``scan_en``      low in functional use
================ ======================================================================

Port budgets
------------

Delays are counted from the mean clock arrival at the block's registers, as
the timing views give them.

=========================================== ========= ======================
Ports                                       Clock     Budget outside the block
=========================================== ========= ======================
``s0_*``, ``s1_*`` inputs                   ``clk``   2.9 ns input delay
``s0_ready``, ``s1_ready``                  ``clk``   3.65 ns output delay
``rec_data``, ``rec_valid``                 ``clk``   3.65 ns output delay
``rec_ready``, ``bist_start``               ``clk``   2.9 ns input delay
``bist_done``, ``bist_fail``                ``clk``   3.65 ns output delay
AHB-Lite inputs and outputs, ``hresetn``    ``hclk``  9 ns each way
``scan_in``, ``scan_out``                   ``clk``   10 ns at the 20 MHz shift clock
=========================================== ========= ======================

Inputs are assumed driven by an ``sg13g2_buf_4`` and outputs loaded with
10 fF.

Software
--------

After ``rst_n`` the block comes up with its tables as they were, so a warm
reset does not need a reload. After power-up or a BIST run (``STATUS[3]``
set), software loads all twelve tables before it enables traffic. To rewrite
a channel's templates, factors or pedestals during traffic, software sets the
channel's bit in ``UPDATE0`` or ``UPDATE1``, writes the words (for 64-bit
tables half 0 first, then half 1), and clears the bit. Records of that
channel carry the update flag meanwhile, and clearing the bit makes the lane
recompute the channel's pedestal sums from the written history.

BIST overwrites every table. It is started by a rising edge of
``bist_start`` or by writing 1 to ``CTRL[0]``, and takes about 2,600 cycles
after the lanes have drained.

Deliverables
------------

``make views`` writes the hand-off views into ``build/recon/views/``. The
figures on this page come from release run 10, whose layout and views were
built from a clean checkout (runs, Run 10).

==================================== ====================================================
View                                 How it is made
==================================== ====================================================
``recon.gds``                        the final layout streamed with the cells' and the
                                     macros' own layouts
``recon.lef``                        abstract of the final layout: outline, pins and
                                     obstructions on Metal1 to TopMetal1
``recon.v``                          final netlist, scan included
``recon_func.sdc`` and the bist and  each mode's constraints as the block was timed, with
shift files                          every value written out
``recon_slow.spef``, typ and fast    extraction of the final layout by the kit's rules
``recon_MODE_CORNER.lib``            timing model of the final layout, one for each mode
                                     and corner, each corner in a session of its own
==================================== ====================================================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). Each model is written from constraints without the input
driving cells, so the top level adds its own drivers. The models leave out the
block's exceptions with ``-through`` or ``-to``, so they can be tighter than
the block. The ``func`` and ``bist`` models are equal, since the two modes are
constrained alike. Each hand-off SDC reads in a plain timing session with the
typical models, the netlist and the SPEF, without the sign-off command's helper
file and without any environment variable (``make views`` runs that session
for every mode).

Port figures of the timing models
---------------------------------

The tables below are generated by ``flow/liberty_ports.py`` from the nine
models of run 10 (``make liberty_ports``). Each figure is the largest (or
smallest) entry of its table, so it holds at the tables' corners of slew and
load, far from the 10 fF loads and ``sg13g2_buf_4`` drivers of the port
budgets, and each arc starts at the block's clock pin, so it contains the
block's clock insertion delay (Clock insertion). ``scan_en`` and ``test_mode``
have no arcs in the ``func`` and ``bist`` models, where they are held by case
analysis.

.. table:: Largest setup constraint of the inputs (ns) and its clock

   ===== ====== ==================== ========= ============== ========== =========== ========== =============
   Mode  Corner File                 ``s0_*``, ``rec_ready``, AHB-Lite   ``scan_in`` ``rst_n``  ``scan_en``,
                                     ``s1_*``  ``bist_start`` (``h*``)                          ``test_mode``
   ===== ====== ==================== ========= ============== ========== =========== ========== =============
   func  slow   recon_func_slow.lib  0.410 clk -0.070 clk     1.711 hclk -0.242 clk  -1.686 clk none
   func  typ    recon_func_typ.lib   0.330 clk -0.058 clk     1.104 hclk -0.046 clk  -1.033 clk none
   func  fast   recon_func_fast.lib  0.286 clk -0.039 clk     0.700 hclk 0.029 clk   -0.659 clk none
   bist  slow   recon_bist_slow.lib  0.410 clk -0.070 clk     1.711 hclk -0.242 clk  -1.686 clk none
   bist  typ    recon_bist_typ.lib   0.330 clk -0.058 clk     1.104 hclk -0.046 clk  -1.033 clk none
   bist  fast   recon_bist_fast.lib  0.286 clk -0.039 clk     0.700 hclk 0.029 clk   -0.659 clk none
   shift slow   recon_shift_slow.lib 0.410 clk -0.070 clk     -0.331 clk -0.242 clk  3.255 clk  2.747 clk
   shift typ    recon_shift_typ.lib  0.330 clk -0.058 clk     -0.187 clk -0.046 clk  2.085 clk  1.773 clk
   shift fast   recon_shift_fast.lib 0.286 clk -0.039 clk     -0.147 clk 0.029 clk   1.368 clk  1.188 clk
   ===== ====== ==================== ========= ============== ========== =========== ========== =============

.. table:: Largest hold constraint of the inputs (ns) and its clock

   ===== ====== ==================== ========= ============== ========= =========== ========= =============
   Mode  Corner File                 ``s0_*``, ``rec_ready``, AHB-Lite  ``scan_in`` ``rst_n`` ``scan_en``,
                                     ``s1_*``  ``bist_start`` (``h*``)                        ``test_mode``
   ===== ====== ==================== ========= ============== ========= =========== ========= =============
   func  slow   recon_func_slow.lib  3.302 clk 3.476 clk      2.889 clk 3.153 clk   none      none
   func  typ    recon_func_typ.lib   2.148 clk 2.236 clk      1.899 clk 2.049 clk   none      none
   func  fast   recon_func_fast.lib  1.440 clk 1.493 clk      1.295 clk 1.384 clk   none      none
   bist  slow   recon_bist_slow.lib  3.302 clk 3.476 clk      2.889 clk 3.153 clk   none      none
   bist  typ    recon_bist_typ.lib   2.148 clk 2.236 clk      1.899 clk 2.049 clk   none      none
   bist  fast   recon_bist_fast.lib  1.440 clk 1.493 clk      1.295 clk 1.384 clk   none      none
   shift slow   recon_shift_slow.lib 3.302 clk 3.476 clk      3.195 clk 3.153 clk   3.148 clk 2.874 clk
   shift typ    recon_shift_typ.lib  2.148 clk 2.236 clk      2.075 clk 2.049 clk   2.060 clk 1.880 clk
   shift fast   recon_shift_fast.lib 1.440 clk 1.493 clk      1.393 clk 1.384 clk   1.392 clk 1.271 clk
   ===== ====== ==================== ========= ============== ========= =========== ========= =============

.. table:: Largest input capacitance (fF)

   ===== ====== ==================== ========= ============== ======== =========== ========= =============
   Mode  Corner File                 ``s0_*``, ``rec_ready``, AHB-Lite ``scan_in`` ``rst_n`` ``scan_en``,
                                     ``s1_*``  ``bist_start`` (``h*``)                       ``test_mode``
   ===== ====== ==================== ========= ============== ======== =========== ========= =============
   func  slow   recon_func_slow.lib  91.30     171.41         10.51    6.30        5.63      13.74
   func  typ    recon_func_typ.lib   91.42     171.52         10.60    6.50        5.80      14.10
   func  fast   recon_func_fast.lib  91.60     171.70         10.70    6.74        6.00      14.45
   bist  slow   recon_bist_slow.lib  91.30     171.41         10.51    6.30        5.63      13.74
   bist  typ    recon_bist_typ.lib   91.42     171.52         10.60    6.50        5.80      14.10
   bist  fast   recon_bist_fast.lib  91.60     171.70         10.70    6.74        6.00      14.45
   shift slow   recon_shift_slow.lib 91.30     171.41         10.51    6.30        5.63      13.74
   shift typ    recon_shift_typ.lib  91.42     171.52         10.60    6.50        5.80      14.10
   shift fast   recon_shift_fast.lib 91.60     171.70         10.70    6.74        6.00      14.45
   ===== ====== ==================== ========= ============== ======== =========== ========= =============

.. table:: Largest clock-to-output delay (ns) and its clock

   ===== ====== ==================== ============= ============= ============== ============== ============
   Mode  Corner File                 ``s0_ready``, ``rec_data``, ``bist_done``, ``hrdata``,    ``scan_out``
                                     ``s1_ready``  ``rec_valid`` ``bist_fail``  ``hreadyout``,
                                                                                ``hresp``
   ===== ====== ==================== ============= ============= ============== ============== ============
   func  slow   recon_func_slow.lib  6.037 clk     6.370 clk     6.607 clk      4.212 hclk     6.526 clk
   func  typ    recon_func_typ.lib   3.887 clk     4.080 clk     4.226 clk      2.723 hclk     4.209 clk
   func  fast   recon_func_fast.lib  2.592 clk     2.713 clk     2.783 clk      1.791 hclk     2.852 clk
   bist  slow   recon_bist_slow.lib  6.037 clk     6.370 clk     6.607 clk      4.212 hclk     6.526 clk
   bist  typ    recon_bist_typ.lib   3.887 clk     4.080 clk     4.226 clk      2.723 hclk     4.209 clk
   bist  fast   recon_bist_fast.lib  2.592 clk     2.713 clk     2.783 clk      1.791 hclk     2.852 clk
   shift slow   recon_shift_slow.lib 6.037 clk     6.370 clk     6.607 clk      6.359 clk      6.526 clk
   shift typ    recon_shift_typ.lib  3.887 clk     4.081 clk     4.227 clk      4.077 clk      4.209 clk
   shift fast   recon_shift_fast.lib 2.592 clk     2.713 clk     2.783 clk      2.687 clk      2.852 clk
   ===== ====== ==================== ============= ============= ============== ============== ============

.. table:: Smallest clock-to-output delay (ns) and its clock

   ===== ====== ==================== ============= ============= ============== ============== ============
   Mode  Corner File                 ``s0_ready``, ``rec_data``, ``bist_done``, ``hrdata``,    ``scan_out``
                                     ``s1_ready``  ``rec_valid`` ``bist_fail``  ``hreadyout``,
                                                                                ``hresp``
   ===== ====== ==================== ============= ============= ============== ============== ============
   func  slow   recon_func_slow.lib  4.266 clk     4.071 clk     4.629 clk      1.665 hclk     4.031 clk
   func  typ    recon_func_typ.lib   2.704 clk     2.574 clk     2.901 clk      1.043 hclk     2.592 clk
   func  fast   recon_func_fast.lib  1.781 clk     1.702 clk     1.909 clk      0.686 hclk     1.755 clk
   bist  slow   recon_bist_slow.lib  4.266 clk     4.071 clk     4.629 clk      1.665 hclk     4.031 clk
   bist  typ    recon_bist_typ.lib   2.704 clk     2.574 clk     2.901 clk      1.043 hclk     2.592 clk
   bist  fast   recon_bist_fast.lib  1.781 clk     1.702 clk     1.909 clk      0.686 hclk     1.755 clk
   shift slow   recon_shift_slow.lib 4.266 clk     4.071 clk     4.629 clk      3.814 clk      4.031 clk
   shift typ    recon_shift_typ.lib  2.704 clk     2.574 clk     2.901 clk      2.402 clk      2.591 clk
   shift fast   recon_shift_fast.lib 1.781 clk     1.702 clk     1.909 clk      1.578 clk      1.755 clk
   ===== ====== ==================== ============= ============= ============== ============== ============

Beside these, sign-off read the block's own worst slacks with the specified
drivers and loads in run 10:

====== ============ ============ ============
Mode   Corner       Setup (ns)   Hold (ns)
====== ============ ============ ============
func   slow         +0.530       +0.227
func   typical      +2.206       +0.140
func   fast         +2.564       +0.083
shift  slow         +33.543      +0.226
shift  fast         --           +0.083
====== ============ ============ ============

The ``bist`` mode reads as ``func``. The sessions that write the models have
no input driving cells, and there hold reads +0.013 ns at the slow corner,
-0.013 ns at the typical one and +0.034 ns at the fast one, so hold at the
block's inputs is for the top level to confirm with its own drivers.

Clock insertion
---------------

The top level's tree should reach the block's ``clk`` pin at the arrival
that balances its own registers against these insertion delays. They are the
earliest and latest rising arrivals at the block's registers and macros in
functional mode, from the pin, in the views sessions of run 10
(``views/clock_latency_CORNER.txt``).

========= ======================== ==================== ======================
Corner    ``clk`` registers (ns)   ``clk`` macros (ns)  ``hclk`` registers (ns)
========= ======================== ==================== ======================
slow      2.317 to 3.621           2.317 to 2.835       0.817 to 1.012
typical   1.472 to 2.288           1.472 to 1.798       0.510 to 0.637
fast      0.975 to 1.512           0.975 to 1.190       0.341 to 0.425
========= ======================== ==================== ======================

Sign-off read a mean arrival at the ``clk`` registers of 3.37, 2.07 and
1.34 ns at the three corners, a skew of 0.46 ns and a slew of 113 ps at the
typical corner. The macros are clocked on purpose 0.42 to 0.70 ns ahead of
the mean register arrival at the slow corner (floorplan description, Clock
tree). The port budgets count from the mean arrival at the registers.

Supply and drop
---------------

The two peak cases of the specification draw the same power within 0.1 mW.
Sign-off's power runs in run 10 read 124.3 mW at the typical corner in both:
the functional peak (``+test=peak``, both lanes at full rate with a gain
switch in every frame and the host writing tables back to back, over its
29.2 us window) and BIST (all twelve macros, from the busy status to
``bist_done``, 18.0 us). The functional peak is higher by 0.06 mW.

The two cases agree by a balance of different mixes, as the power by group
shows (``make power_groups`` on the same two sign-off runs of run 10). The
clock network is traced in the final netlist from ``clk`` and ``hclk`` to
every register and macro clock pin: 2,539 tree buffers, the 217 clock gates
and the test clock multiplexer. Registers are the 11,755 scan flops, and
combinational logic is every other standard cell.

===================== ================= =================
Group                 Functional peak   BIST
===================== ================= =================
clock network         16.32 mW, 13.1%   12.20 mW, 9.8%
registers             52.71 mW, 42.4%   34.96 mW, 28.1%
combinational logic   43.06 mW, 34.6%   28.99 mW, 23.3%
macros                12.24 mW, 9.8%    48.12 mW, 38.7%
total                 124.33 mW         124.27 mW
of it leakage         0.021 mW          0.021 mW
===================== ================= =================

At the functional peak both lanes run at full rate, and their registers,
logic and clock draw 112.1 mW against 12.2 mW in the macros. During BIST all
twelve macros are accessed every cycle and draw 35.9 mW more. The
normal-vector units fall quiet in that window (19.7 mW less), and the other
registers, logic and clock tree give up 16.2 mW, although the solvers keep
working on the traffic that the testbench runs beside BIST. Because BIST
loads the macros, its drop is slightly larger. Power recovery should start
with the registers and the combinational logic of the functional case,
which draw three quarters of it.

========================== ============== ================ ================
Figure                     Rail           Functional peak  BIST
========================== ============== ================ ================
Drop at peak (sign-off)    VDD            0.486%, 5.84 mV  0.484%, 5.81 mV
                           VSS            0.527%, 6.32 mV  0.532%, 6.38 mV
Drop at 1.25 x peak (own)  VDD            7.3 mV           7.3 mV
                           VSS            7.9 mV           8.0 mV
Current density at 1.25 x  VDD, Metal5    82% of the bar   84% of the bar
peak (own), worst segment  VSS, Metal5    80% of the bar   80% of the bar
========================== ============== ================ ================

Sign-off's limit on static drop at peak is 1.6%, and the specification's
limit at 1.25 times peak is 2% (24 mV). The current-density bar is 70% of each
layer's DC limit, so the worst segment carries 59% of its limit. Both worst
segments are Metal5 straps near the south taps, and the vias reach at most 20%
of the bar. Drop and current are measured from the ten taps alone, by our own
check on the routed grid with each sign-off run's currents (run 10).

Memory BIST
-----------

Memory BIST passes in simulation on the final netlist: sign-off's gate-level
runs of ``+test=bist`` on the routed netlist of run 10 pass from three random
start states and from all ones, with ``bist_done`` high and ``bist_fail`` low
on good macros, as the RTL runs do.

Stuck-at test
-------------

The block is full scan. Every one of its 11,755 flip-flops is a scan flop on
one of eight chains of 1,469 or 1,470, and the twelve SRAMs are tested by the
memory BIST alone. ``make patterns`` writes the stuck-at test of the final
netlist into ``build/recon/atpg/``: the patterns (``recon.patterns``), the
chain order (``recon.chains``), the class of every fault (``recon.faults``),
a summary and the coverage tables. The generator runs on 8 threads with seed 1
and writes the same files on any thread count.

The test runs in scan mode. The tester holds these pins for the whole test:

================ ======================================================
Pin              Held at
================ ======================================================
``test_mode``    1, so ``hclk``'s registers run on ``clk`` through the
                 test clock multiplexer and both reset synchronizers
                 are bypassed
``hclk``         0
``rst_n``,       1, except low for two periods before the first load
``hresetn``      and during the reset cycle of a reset pattern
``scan_en``      1 while shifting, 0 in the capture or reset cycle
``scan_in``      0 outside the shift
other inputs     0 while shifting, the pattern's values in its capture
================ ======================================================

The resets are held inactive in capture because they clear registers
asynchronously, so a reset that changed during the capture edge would race
it. They are tested instead by a reset pattern, in which the clock stays low
for one period while both resets are low.

Each pattern is applied in four steps, all at the 20 MHz shift clock
(50 ns): 1,470 shift cycles with ``scan_en`` high load all eight chains (a
chain of 1,469 takes one padding bit first), and unload the previous
pattern's response at the same time. Inputs change at the falling edge and
outputs are strobed just before the rising edge. In the capture cycle
``scan_en`` is low and the inputs take the pattern's values. The outputs are
strobed, and the rising edge captures. A last unload follows the last
pattern. The pattern file is plain text. Its header gives each chain's
length and pins, the order of the free inputs and of the strobed outputs
(every output but ``scan_out``) and the held pins. Each pattern then gives
its kind (``capture`` or ``reset``), the input bits, the expected outputs, and
per chain the bits for ``scan_in`` in shift order and the expected
``scan_out`` bits in unload order, where ``X`` is not compared.
``recon.chains`` names the flop at every chain position. No chain
inverts.

======================================== ==============================
Figure (release run 11)                  Value
======================================== ==============================
patterns                                 511 (one of them a reset
                                         pattern)
test cycles                              753,151 (511 x 1,471 + 1,470)
test time at 20 MHz                      37.7 ms
tester memory per chain                  751,170 bits in, as many
                                         expected and masked bits out
======================================== ==============================

Coverage
~~~~~~~~

The fault list has stuck-at-0 and stuck-at-1 on every input and output pin
of every standard cell with a logic function and on every macro pin bit,
676,350 faults. Fill cells and the nine antenna diodes have no logic
function and are left out. Equivalence collapsing joins the faults of a
fanout-free connection (a driver's output with the one pin it drives), the
controlling-value faults of AND, NAND, OR, NOR, buffer and inverter cells
with the matching output fault, and stuck-at-0 with stuck-at-1 on every pin
of the clock network, where either stops the clock. That leaves 498,597
collapsed faults. No fault is dropped by dominance.

The test model takes every flop's output as a pseudo-input and its next
state as a pseudo-output of one capture cycle. Clock gates act as the cells
do, so a gated register holds its value when its enable is low. The
macros are black boxes whose outputs are unknown and whose inputs are not
seen. Random patterns come first, then a SAT search for each fault left,
which either finds a test or proves that none exists with the test's
constraints (test mode, held pins, tie cells, black-box macros), with the
macros opened, or with everything opened. Faults that disturb the shift
(on the chains' links, the scan enable, the clock network and the resets)
are simulated cycle by cycle through load, capture and unload.

====================================== ========= ===========
Class                                  Collapsed Uncollapsed
====================================== ========= ===========
detected                               473,185   632,158
redundant (proved untestable)          1,294     2,071
untestable: tie cells and held pins    13,500    16,349
untestable: blocked by a macro         6,918     14,828
not detected                           26        26
not detected, an x hides the           3,674     10,918
difference
all                                    498,597   676,350
====================================== ========= ===========

Test coverage (detected over all but the three untestable classes) is
99.22% of the collapsed faults and 98.30% of the uncollapsed ones. Fault
coverage (detected over all) is 94.90% and 93.47%. No search was aborted,
and no fault is counted untestable without a proof.

Most of the untestable faults are inherent in the design's test mode. Of the
11,755 registers, 10,610 have no reset, and their reset pin is tied high, so
its stuck-at-1 fault can't be seen (10,592 collapsed faults, most of the tied
class). The
cones that feed only macro inputs and the read registers behind the macro
outputs are blocked by the macros: 4,954 of the 6,918 such faults lie in the
two lanes' table units. All 3,700 faults not detected disturb the shift, and
3,674 of them turn a known response bit into an unknown one somewhere in the
generator's three-valued simulation, so it can't decide them. Most (2,046)
are on clock-tree buffers and 184 on clock-gate clock pins: they stop the
clock of a group of registers that hold no known value at power-up. Another
1,048 are scan enables stuck at 0, so the register shifts in its functional
input, which is unknown wherever it depends on a macro output or on those
registers (416 of them are the read registers behind the macros). The other
26 are scan enables stuck at 0 that no pattern showed. Fifteen faults had
their cycle-by-cycle simulation cut off after 32 patterns because it was too
slow. The full tables by unit are in ``coverage.rst``.

A test-mode bypass of the macros (each read register loading the macro's
inputs in test mode) would recover most of the macro class. It is not made,
because the test coverage meets the usual 98% bar without it.

Transition (at-speed) faults are not covered. The patterns test stuck-at
faults at the shift clock only.

Checks of the patterns
~~~~~~~~~~~~~~~~~~~~~~

The patterns are checked in the simulator on the final netlist, shifted
through the real chains at 20 MHz with the kit's SRAM models: the first five
patterns, the last five and 20 drawn at random, 349,301 compared bits in
all, pass with no difference and no unknown bit (``check_patterns``). A
sample of 53 faults is planted in one copy of the netlist, with the macros as
black boxes. Each fault the generator calls detected must change the
unloaded response, from both a power-up at 0 and at 1 for the faults that
disturb the shift. Each fault it calls anything else must leave every
compared bit unchanged over all 511 patterns, except a fault whose difference
an x hides, which may go either way because the simulator's cell models
resolve some unknown values that the generator keeps unknown
(``check_fault_sample``). The check fails on a netlist with one planted fault
(``check_patterns_bad``).
