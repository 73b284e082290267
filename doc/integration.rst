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
data and reset ports in mode ``capture``    ``clk``   2.9 ns in, 3.65 ns out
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
figures on this page come from release run 15 (release 1.5), whose layout was
built from a clean checkout of commit ``e8950ac``, with run 14's figures beside
them. Run 15's views and their timing models were still being written when
these figures were read, so the port figures of the timing models, the hold
read in the views sessions and the insertion delays under Clock insertion are
still run 14's. So are the figures by unit under Supply and drop, because
``make power_units`` stops on run 15's netlist.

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
for every mode). In the ``func`` and ``bist`` sessions it lists the 96
registers of the test observers as unconstrained endpoints, since
``test_mode`` at 0 holds their clock gate shut and they have no clock.

Port figures of the timing models
---------------------------------

The tables below are generated by ``flow/liberty_ports.py`` from the nine
models of run 14 (``make liberty_ports``), since run 15's models were not
written yet. Each figure is the largest (or smallest) entry of its table, so it
holds at the tables' corners of slew and load, far from the 10 fF loads and
``sg13g2_buf_4`` drivers of the port budgets, and each arc starts at the
block's clock pin, so it contains the block's clock insertion delay (Clock
insertion). ``scan_en`` and ``test_mode`` have no arcs in the ``func`` and
``bist`` models, where they are held by case analysis.

.. table:: Largest setup constraint of the inputs (ns) and its clock

   ===== ====== ==================== ========= ============== ========== =========== ========== =============
   Mode  Corner File                 ``s0_*``, ``rec_ready``, AHB-Lite   ``scan_in`` ``rst_n``  ``scan_en``,
                                     ``s1_*``  ``bist_start`` (``h*``)                          ``test_mode``
   ===== ====== ==================== ========= ============== ========== =========== ========== =============
   func  slow   recon_func_slow.lib  0.111 clk -0.030 clk     2.223 hclk -0.343 clk  -1.593 clk none
   func  typ    recon_func_typ.lib   0.071 clk 0.063 clk      1.371 hclk -0.219 clk  -0.975 clk none
   func  fast   recon_func_fast.lib  0.027 clk 0.035 clk      0.878 hclk -0.136 clk  -0.629 clk none
   bist  slow   recon_bist_slow.lib  0.111 clk -0.030 clk     2.223 hclk -0.343 clk  -1.593 clk none
   bist  typ    recon_bist_typ.lib   0.071 clk 0.063 clk      1.371 hclk -0.219 clk  -0.975 clk none
   bist  fast   recon_bist_fast.lib  0.027 clk 0.035 clk      0.878 hclk -0.136 clk  -0.629 clk none
   shift slow   recon_shift_slow.lib 0.111 clk -0.030 clk     -0.176 clk -0.343 clk  3.172 clk  1.952 clk
   shift typ    recon_shift_typ.lib  0.071 clk 0.063 clk      -0.118 clk -0.219 clk  1.976 clk  1.136 clk
   shift fast   recon_shift_fast.lib 0.027 clk 0.035 clk      -0.086 clk -0.136 clk  1.324 clk  0.677 clk
   ===== ====== ==================== ========= ============== ========== =========== ========== =============

.. table:: Largest hold constraint of the inputs (ns) and its clock

   ===== ====== ==================== ========= ============== ========= =========== ========= =============
   Mode  Corner File                 ``s0_*``, ``rec_ready``, AHB-Lite  ``scan_in`` ``rst_n`` ``scan_en``,
                                     ``s1_*``  ``bist_start`` (``h*``)                        ``test_mode``
   ===== ====== ==================== ========= ============== ========= =========== ========= =============
   func  slow   recon_func_slow.lib  3.209 clk 3.274 clk      2.514 clk 3.171 clk   none      none
   func  typ    recon_func_typ.lib   2.035 clk 2.065 clk      1.636 clk 2.016 clk   none      none
   func  fast   recon_func_fast.lib  1.345 clk 1.359 clk      1.108 clk 1.328 clk   none      none
   bist  slow   recon_bist_slow.lib  3.209 clk 3.274 clk      2.514 clk 3.171 clk   none      none
   bist  typ    recon_bist_typ.lib   2.035 clk 2.065 clk      1.636 clk 2.016 clk   none      none
   bist  fast   recon_bist_fast.lib  1.345 clk 1.359 clk      1.108 clk 1.328 clk   none      none
   shift slow   recon_shift_slow.lib 3.209 clk 3.274 clk      3.357 clk 3.171 clk   2.688 clk 2.970 clk
   shift typ    recon_shift_typ.lib  2.035 clk 2.065 clk      2.117 clk 2.016 clk   1.737 clk 1.883 clk
   shift fast   recon_shift_fast.lib 1.345 clk 1.359 clk      1.387 clk 1.328 clk   1.162 clk 1.232 clk
   ===== ====== ==================== ========= ============== ========= =========== ========= =============

.. table:: Largest input capacitance (fF)

   ===== ====== ==================== ========= ============== ======== =========== ========= =============
   Mode  Corner File                 ``s0_*``, ``rec_ready``, AHB-Lite ``scan_in`` ``rst_n`` ``scan_en``,
                                     ``s1_*``  ``bist_start`` (``h*``)                       ``test_mode``
   ===== ====== ==================== ========= ============== ======== =========== ========= =============
   func  slow   recon_func_slow.lib  109.90    85.60          209.50   5.90        21.72     30.42
   func  typ    recon_func_typ.lib   98.43     76.74          187.40   5.90        19.82     28.60
   func  fast   recon_func_fast.lib  87.00     67.91          165.25   5.90        18.00     26.90
   bist  slow   recon_bist_slow.lib  109.90    85.60          209.50   5.90        21.72     30.42
   bist  typ    recon_bist_typ.lib   98.43     76.74          187.40   5.90        19.82     28.60
   bist  fast   recon_bist_fast.lib  87.00     67.91          165.25   5.90        18.00     26.90
   shift slow   recon_shift_slow.lib 109.90    85.60          209.50   5.90        21.72     30.42
   shift typ    recon_shift_typ.lib  98.43     76.74          187.40   5.90        19.82     28.60
   shift fast   recon_shift_fast.lib 87.00     67.91          165.25   5.90        18.00     26.90
   ===== ====== ==================== ========= ============== ======== =========== ========= =============

.. table:: Largest clock-to-output delay (ns) and its clock

   ===== ====== ==================== ============= ============= ============== ============== ============
   Mode  Corner File                 ``s0_ready``, ``rec_data``, ``bist_done``, ``hrdata``,    ``scan_out``
                                     ``s1_ready``  ``rec_valid`` ``bist_fail``  ``hreadyout``,
                                                                                ``hresp``
   ===== ====== ==================== ============= ============= ============== ============== ============
   func  slow   recon_func_slow.lib  6.020 clk     6.140 clk     6.121 clk      3.675 hclk     7.097 clk
   func  typ    recon_func_typ.lib   3.791 clk     3.852 clk     3.946 clk      2.371 hclk     4.519 clk
   func  fast   recon_func_fast.lib  2.466 clk     2.531 clk     2.742 clk      1.780 hclk     3.001 clk
   bist  slow   recon_bist_slow.lib  6.020 clk     6.140 clk     6.121 clk      3.675 hclk     7.097 clk
   bist  typ    recon_bist_typ.lib   3.791 clk     3.852 clk     3.946 clk      2.371 hclk     4.519 clk
   bist  fast   recon_bist_fast.lib  2.466 clk     2.531 clk     2.742 clk      1.780 hclk     3.001 clk
   shift slow   recon_shift_slow.lib 6.020 clk     6.140 clk     6.121 clk      6.204 clk      7.098 clk
   shift typ    recon_shift_typ.lib  3.791 clk     3.852 clk     3.946 clk      3.933 clk      4.520 clk
   shift fast   recon_shift_fast.lib 2.466 clk     2.531 clk     2.742 clk      2.795 clk      3.001 clk
   ===== ====== ==================== ============= ============= ============== ============== ============

.. table:: Smallest clock-to-output delay (ns) and its clock

   ===== ====== ==================== ============= ============= ============== ============== ============
   Mode  Corner File                 ``s0_ready``, ``rec_data``, ``bist_done``, ``hrdata``,    ``scan_out``
                                     ``s1_ready``  ``rec_valid`` ``bist_fail``  ``hreadyout``,
                                                                                ``hresp``
   ===== ====== ==================== ============= ============= ============== ============== ============
   func  slow   recon_func_slow.lib  4.218 clk     4.282 clk     4.437 clk      1.737 hclk     4.485 clk
   func  typ    recon_func_typ.lib   2.623 clk     2.653 clk     2.733 clk      1.071 hclk     2.766 clk
   func  fast   recon_func_fast.lib  1.715 clk     1.710 clk     1.762 clk      0.696 hclk     1.793 clk
   bist  slow   recon_bist_slow.lib  4.218 clk     4.282 clk     4.437 clk      1.737 hclk     4.485 clk
   bist  typ    recon_bist_typ.lib   2.623 clk     2.653 clk     2.733 clk      1.071 hclk     2.766 clk
   bist  fast   recon_bist_fast.lib  1.715 clk     1.710 clk     1.762 clk      0.696 hclk     1.793 clk
   shift slow   recon_shift_slow.lib 4.218 clk     4.282 clk     4.437 clk      4.261 clk      4.485 clk
   shift typ    recon_shift_typ.lib  2.623 clk     2.653 clk     2.733 clk      2.638 clk      2.766 clk
   shift fast   recon_shift_fast.lib 1.715 clk     1.710 clk     1.762 clk      1.710 clk      1.793 clk
   ===== ====== ==================== ============= ============= ============== ============== ============

Beside these, sign-off read the block's own worst slacks with the specified
drivers and loads in run 15 (run 14's in parentheses):

====== ============ ================== ==================
Mode   Corner       Setup (ns)         Hold (ns)
====== ============ ================== ==================
func   slow         +0.401 (+0.458)    +0.230 (+0.179)
func   typical      +1.894 (+1.987)    +0.133 (+0.124)
func   fast         +2.454 (+2.519)    +0.070 (+0.083)
shift  slow         +33.197 (+33.187)  +0.230 (+0.179)
shift  fast         +37.160 (+37.115)  +0.070 (+0.083)
====== ============ ================== ==================

The ``bist`` mode reads as ``func``. The sessions that write the models have no
input driving cells and read sign-off's extraction, and in run 14 hold read
+0.179 ns there at the slow corner, +0.125 ns at the typical one and +0.083 ns
at the fast one in functional mode (+0.082 ns in shift mode at the fast
corner). Hold at the block's inputs is still for the top level to confirm with
its own drivers.

Clock insertion
---------------

The top level's tree should reach the block's ``clk`` pin at the arrival that
balances its own registers against these insertion delays. They are the
earliest and latest rising arrivals at the block's flip-flops and macros in
functional mode, from the pin, in the views sessions of run 14
(``views/clock_latency_CORNER.txt``), with the spread of the flip-flops' late
arrivals. Run 15's views were not written yet, so the table is still run 14's.
Note that run 15's tree is earlier: sign-off reads its latest flip-flop at
2.745 ns at the slow corner, before the earliest of run 14's. The 96 registers
of the test observers have no clock in functional mode and are counted apart.

========= ======================== ==================== ======================
Corner    ``clk`` flip-flops (ns)  ``clk`` macros (ns)  ``hclk`` flip-flops
                                                        (ns)
========= ======================== ==================== ======================
slow      2.949 to 3.808 (0.549)   2.610 to 3.352       0.752 to 0.959
typical   1.835 to 2.366 (0.338)   1.632 to 2.088       0.468 to 0.599
fast      1.184 to 1.535 (0.226)   1.063 to 1.359       0.310 to 0.395
========= ======================== ==================== ======================

Sign-off read a mean arrival at the ``clk`` registers of 2.52, 1.59 and
1.08 ns at the three corners, a skew of 0.42 ns and a slew of 120 ps at the
typical corner (run 15; run 14: 3.57, 2.22 and 1.44 ns, 0.62 ns and 116 ps).
With release 1.5's tree, whose gates start at their registers and whose trunk
is ``sg13g2_buf_16``, the mean arrival at the slow corner is 1.05 ns earlier.
In sign-off's timing at the slow corner the latest flip-flops are the partial
sums of slot 2 in lane 0's solver, at 2.745 ns, where run 14's sat behind the
slot gates of lane 1's solver. The macros are clocked on purpose 0.49 to
0.67 ns ahead of the mean register arrival at the slow corner (run 15; run 14:
0.25 to 0.67 ns, floorplan description, Clock tree). The port budgets count
from the mean arrival at the registers.

Supply and drop
---------------

The functional peak draws 26.0 mW more than BIST (26.9 mW in run 14).
Sign-off's power runs in run 15 read 103.1 mW at the typical corner for the
functional peak (``+test=peak``, both lanes at full rate with a gain switch in
every frame and the host writing tables back to back, over its 29.2 us
window), 77.1 mW for BIST (all twelve macros, from the busy status to
``bist_done``, 18.0 us) and 102.4 mW for the typical workload
(``+test=workload``, 30.7 us). Run 14 read 104.8, 78.0 and 104.1 mW.

The cases differ in their mix, as the power by group shows (``make
power_groups`` on the sign-off runs of run 15, and ``make power_units`` by
unit, whose tables for run 14 are in ``runs/14_power_units.rst``). The clock
network is traced in the final netlist from ``clk`` and ``hclk`` to every
register and macro clock pin: 2,737 tree buffers, the 308 clock gates and the
test clock multiplexer. Registers are the 11,851 scan flops (11,219 of them
behind a clock gate, counted by ``make power_units`` in run 14), and
combinational logic is every other standard cell.

===================== ================= ================= =================
Group (run 15)        Functional peak   BIST              Workload
===================== ================= ================= =================
clock network         15.01 mW, 14.6%   8.35 mW, 10.8%    14.97 mW, 14.6%
registers             39.44 mW, 38.3%   12.20 mW, 15.8%   39.10 mW, 38.2%
combinational logic   36.44 mW, 35.3%   8.46 mW, 11.0%    36.20 mW, 35.4%
macros                12.21 mW, 11.8%   48.12 mW, 62.4%   12.12 mW, 11.8%
total                 103.11 mW         77.14 mW          102.40 mW
of it leakage         0.022 mW          0.022 mW          0.022 mW
===================== ================= ================= =================

``power_groups`` reads the peak and BIST runs only. In run 14 the workload
column came from the unit tables of ``make power_units``, but that script
stops on run 15's netlist at the 33 hold delay cells of release 1.5, which it
can't place in a unit, and writes no tables. The workload column is therefore
sign-off's own split of its power run. On the peak run that split differs from
``power_groups`` by at most 0.03 mW in a group.

At the functional peak both lanes run at full rate, and their registers,
logic and clock draw 90.9 mW against 12.2 mW in the macros. During BIST all
twelve macros are accessed every cycle and draw 35.9 mW more, while the rest
falls by 61.9 mW, so BIST's power is mostly the macros. The 62 clock gates of
release 1.4 (commits ``72f60f3`` and ``242d18d``) load the lanes' banks only
with the valid bits they serve. In BIST the five stage units of both lanes drew
13.7 mW in run 14, 11.9 mW of it in the two solvers, against 51.0 mW in run 13
before the gates. Run 15 has no figure by unit, since its unit tables were not
written.

Release 1.5 changes the flow and not the RTL. Against run 14 the functional
peak fell by 1.7 mW: the logic draws 1.6 mW less and the clock network
0.5 mW less, while the registers draw 0.3 mW more. The final layout of run 15
has 31,021 um2 less of repair buffers and 20 fewer tree buffers (floorplan
description, Size).

========================== ============== ================ ================
Figure (run 15)            Rail           Functional peak  BIST
========================== ============== ================ ================
Drop at peak (sign-off)    VDD            0.429%, 5.15 mV  0.333%, 3.99 mV
                           VSS            0.477%, 5.73 mV  0.371%, 4.45 mV
Drop at 1.25 x peak (own)  VDD            6.4 mV           5.0 mV
                           VSS            7.2 mV           5.6 mV
Current density at 1.25 x  VDD, Metal5    69% of the bar   53% of the bar
peak (own), worst segment  VSS, Metal5    67% of the bar   53% of the bar
========================== ============== ================ ================

Sign-off's limit on static drop at peak is 1.6%, and the specification's
limit at 1.25 times peak is 2% (24 mV). The functional peak sets the worst
drop (7.2 mV, VSS) and the worst current density, as in run 14 (6.7 mV and
70% of the bar). The current-density bar is 70% of each layer's DC limit, so
the worst segment carries 48% of its limit. Both worst segments are Metal5
straps near the south taps, and the vias reach at most 17% of the bar. Drop
and current are measured from the ten taps alone, by our own check on the
routed grid with each sign-off run's currents (run 15). In run 14 sign-off
read at most 0.45% (5.35 mV, VSS, functional) at the peaks. The grid is that
of release 1.2.

Memory BIST
-----------

Memory BIST passes in simulation on the final netlist: sign-off's gate-level
runs of ``+test=bist`` on the routed netlist of run 15 pass from three random
start states and from all ones, with ``bist_done`` high and ``bist_fail`` low
on good macros, as the RTL runs do.

Stuck-at test
-------------

The block is full scan. Every one of its 11,851 flip-flops is a scan flop on
one of eight chains of 1,481 or 1,482, and the twelve SRAMs are tested by the
memory BIST alone. 96 of the flip-flops belong to the test observers beside
the macros (specification, Modes): in test mode each folds its macro's inputs
into an eight-bit signature, so that a capture pattern sees the logic that
only feeds the macro. ``make patterns`` writes the stuck-at test of the final
netlist into ``build/recon/atpg/``: the patterns (``recon.patterns``), the
chain order (``recon.chains``), the class of every fault (``recon.faults``), a
summary and the coverage tables (``coverage.rst``). The generator runs on 8
threads with seed 1 and writes the same files on any thread count.

The test runs in scan mode. The tester holds these pins for the whole test:

================ ======================================================
Pin              Held at
================ ======================================================
``test_mode``    1, so ``hclk``'s registers run on ``clk`` through the
                 test clock multiplexer, both reset synchronizers
                 are bypassed and the test observers are clocked
``hclk``         0
``rst_n``,       1, except low for two periods before the first load
``hresetn``      and during the reset cycle of a reset pattern
``scan_en``      1 while shifting and through the chain test, 0 in the
                 capture or reset cycle
``scan_in``      0 outside the shift
other inputs     0 while shifting, the pattern's values in its capture
================ ======================================================

The resets are held inactive in capture because they clear registers
asynchronously, so a reset that changed during the capture edge would race
it. They are tested instead by a reset pattern, in which the clock stays low
for one period while both resets are low.

The pattern set starts with a chain test. It shifts 0011 repeated (each chain
at its own phase) through all eight chains with ``scan_en`` high and unloads
it with no capture in between, so a broken chain shows before any capture
pattern and can be located by its chain. The reset pattern follows, then the
capture patterns. Each capture pattern is applied in four steps, all at the
20 MHz shift clock (50 ns): 1,482 shift cycles with ``scan_en`` high load all
eight chains (a chain of 1,481 takes one padding bit first) and unload the
previous pattern's response at the same time. Inputs change at the falling
edge and outputs are strobed just before the rising edge. In the capture
cycle ``scan_en`` is low and the inputs take the pattern's values. The outputs
are strobed, and the rising edge captures. A last unload follows the last
pattern.

The pattern file is plain text (version 2). Its header gives each chain's
length and pins, the order of the free inputs and of the strobed outputs
(every output but ``scan_out``) and the held pins. Each pattern then gives
its kind (``chain``, ``reset`` or ``capture``), the input bits, the expected
outputs, and per chain the bits for ``scan_in`` in shift order and the
expected ``scan_out`` bits in unload order, where ``X`` is not compared. The
chain test's outputs are all ``X`` and its expected unload equals its load.
``recon.chains`` names the flop at every chain position. No chain inverts.

======================================== ==============================
Figure (release run 15)                  Value
======================================== ==============================
patterns                                 472 (the chain test, one
                                         reset pattern, 470 capture)
test cycles                              701,457
test time at 20 MHz                      35.1 ms
tester memory per chain                  699,504 bits in, as many
                                         expected and masked bits out
======================================== ==============================

Run 14 needed 663 patterns (49.2 ms). The generator of release 1.5 turns the
clock gates on in the fill of its patterns (272 of the 308 in run 15), since
the gates of release 1.4 decode their enables from step counters that a random
load seldom selects, and it searches a test that fits no pattern again under
the values of the patterns it conflicts with least.

Coverage
~~~~~~~~

The fault list has stuck-at-0 and stuck-at-1 on every input and output pin of
every standard cell with a logic function and on every macro pin bit, 682,636
faults in run 15 (697,212 in run 14). Fill cells and the antenna diodes have no
logic function and are left out. Equivalence collapsing joins the faults of a
fanout-free connection (a driver's output with the one pin it drives), the
controlling-value faults of AND, NAND, OR, NOR, buffer and inverter cells with
the matching output fault, and stuck-at-0 with stuck-at-1 on every pin of the
clock network, where either stops the clock. That leaves 504,979 collapsed
faults (run 14: 507,855). No fault is dropped by dominance.

The test model takes every flop's output as a pseudo-input and its next
state as a pseudo-output of one capture cycle. Clock gates act as the cells
do, so a gated register holds its value when its enable is low. The
macros are black boxes whose outputs are unknown and whose inputs are not
seen. Random patterns come first, then a SAT search for each fault left.
Faults that disturb the shift (on the chains' links, the scan enable, the
clock network and the resets) are simulated cycle by cycle through load,
capture and unload, the chain test included.

The classes are those that test tools use. Undetectable faults can't be
detected in any mode: unused, tied and blocked come from the structure and
the values that tie cells alone fix, and redundant faults are proved
untestable by the SAT search with every held pin free, the macro outputs free
and the macro inputs observed. ATPG-untestable faults are proved untestable
under the test set-up, but a test exists once the held pins are freed
(held) or once the macros are opened (macros). They stay in the denominator,
since the fault can still break the function. A possibly detected fault only
ever turned a known response bit into an unknown one.

Test coverage is detected faults over all faults but the undetectable ones,
with no credit for possibly detected faults. This is the headline figure.
The same with half credit for possibly detected faults is given for
comparison. Fault coverage is detected faults over all.

=====================================  ========= ===========
Class (release run 15)                 Collapsed Uncollapsed
=====================================  ========= ===========
detected                               484,054   654,481
possibly detected                      1,666     1,968
undetectable: unused                   0         0
undetectable: tied                     12,838    13,692
undetectable: blocked                  0         0
undetectable: redundant                1,490     2,355
ATPG-untestable: held pins             177       242
ATPG-untestable: macros                4,728     9,872
not detected                           26        26
aborted                                0         0
all                                    504,979   682,636
=====================================  ========= ===========

=====================================  ========= ===========
Figure (release run 15)                Collapsed Uncollapsed
=====================================  ========= ===========
test coverage (headline)               98.66%    98.18%
test coverage, half credit for         98.83%    98.33%
possibly detected
fault coverage                         95.86%    95.88%
=====================================  ========= ===========

Run 14 read 98.65% and 98.14% of test coverage.

Most undetectable faults are inherent in the design. Of the 11,851 registers,
10,606 have no reset, and their reset pin is tied high, so its stuck-at-1 fault
can't be seen (most of the tied class). The chain test is the first pattern to
detect 85,129 collapsed faults (run 15; 85,685 in run 14). It is credited only
where the fault shows whatever the power-up state: a fault that stops the clock
of some flops is simulated with the frozen flop nearest ``scan_out`` starting
at 0 and at 1 and every other flop unknown, and must show in both runs. That
moved about 2,250 faults on the clock tree and the clock gates' clock pins from
possibly detected to detected.

The test observers recover most of the faults that only the macros could
see. Counted before the layout, with the generator of release 1.1 on the
placed netlists, they add 6,107 detected faults and take 1,939 collapsed
faults (3,274 uncollapsed) out of the macro class, for 3,973 collapsed faults
of their own. On the final netlists, with the generator of this release, the
macro class falls from 6,918 to 5,001 collapsed faults (14,828 to 11,466
uncollapsed), and test coverage rises from 98.24% to 98.69% collapsed and
from 97.45% to 98.04% uncollapsed. The observers cost 734 cells and
13,984 um2 in synthesis (0.74%).

The rest of the macro class is on the macro pins themselves and on the
read path. The input pin faults and the hold buffers in front of the macro
pins lie beyond the observers' taps, and only the memory BIST tests them. The
read registers behind the macro outputs load unknown words in capture. A
test-mode path that loads each read register from its macro's observed inputs
would recover most of the read side. Most of the 1,666 possibly detected
faults hold a scan enable at 0 (on a flop, on a clock gate or in the
scan-enable tree), so that the register shifts in its functional input, which
is unknown where it depends on a macro output or on such registers. Release
1.3's 17 clock gates bring their own scan enables into this class. (In run 12,
about 1,210 of the 1,233 were of this kind, 416 of them the read registers.)
Since release 1.5 the faults that disturb the shift are simulated cycle by
cycle through the whole pattern set, and ``make patterns`` fails if one of
them is stopped. In run 15 none of the 90,318 was stopped, and 88,626 of them
were detected. In run 14 the simulation still stopped every fault left open at
512 patterns, 1,249 in all.
The full tables by unit are in ``coverage.rst``.

These patterns test stuck-at faults at the shift clock only. Transition
faults are left to the at-speed test (section At-speed test).

Checks of the patterns
~~~~~~~~~~~~~~~~~~~~~~

Every pattern is simulated on the final netlist in the simulator, shifted
through the real chains at 20 MHz with every expected bit compared
(``check_patterns``). The 472 patterns run as eight ranges side by side,
each from an unknown start state, and each range must report its exact
pattern and bit count. In release run 15 they passed with 5,543,874 bits
compared and no unknown bit, in about a minute and a half. A sample of 56
faults drawn over every class with members is planted in one copy of the
netlist, with the macros as black boxes. Each fault the generator calls
detected must change the response of its detecting pattern, from both a
power-up at 0 and at 1 for the faults that disturb the shift. Each fault of
another class must leave every compared bit unchanged over all patterns,
except a possibly detected fault, which may go either way because the
simulator's cell models resolve some unknown values that the generator keeps
unknown (``check_fault_sample``). The pattern check fails on a netlist with
one planted fault and on a chain test with one flipped expected bit
(``check_patterns_bad``).

At-speed test
-------------

The transition-fault test is launch-on-capture. The chains are loaded and
unloaded at the shift clock as for the stuck-at test, and between the load and
the unload the block takes two pulses of its functional clock with
``scan_en`` low. The first launches the transitions from the loaded state and
the second captures them. The top level's clock controller must therefore
switch ``clk`` from the tester's shift clock to exactly two pulses from the
functional clock source and back, keep ``scan_en`` low with a dead time of at
least one shift period on each side of the pulses, and hold ``test_mode`` at 1.
``hclk`` is not needed in test mode, because the AHB slave then runs on
``clk``. The tester holds every input from the last shift edge of the load
until the unload and strobes no output at speed. The waveforms and the share
of each pin are in the interface description (Interface of the reconstructor,
section Test mode).

No port path is tested at speed. Sign-off times the block in the modes
``func``, ``bist``, ``shift`` and ``capture``, and ``capture`` gives every
data and reset port the functional ``clk`` budget of section Port budgets,
the AHB-Lite group included, since the AHB slave is clocked by ``clk`` in that
mode. The hand-off views are still written for the first three modes only,
and no transition patterns have been generated yet, so this page gives no
figures for the at-speed test.

A pattern may draw no more in its launch and capture cycles than the busiest
cycle of the functional peak run (specification, section Modes), so the test
asks no more of the supply than the function does.
