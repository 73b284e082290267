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
data ports in mode ``capture``              ``clk``   2.9 ns in, 3.65 ns out
=========================================== ========= ======================

Inputs are assumed driven by an ``sg13g2_buf_4`` and outputs loaded with
10 fF. In mode ``capture`` the resets are held at 1 by case analysis, as the
tester holds them (section At-speed test).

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
figures on this page come from release run 17 (release 1.7), whose layout was
built from synthesis with the RTL, constraints and flow of commit ``8c3780e``,
with run 16's figures beside them where the page compares the two.

==================================== ====================================================
View                                 How it is made
==================================== ====================================================
``recon.gds``                        the final layout streamed with the cells' and the
                                     macros' own layouts
``recon.lef``                        abstract of the final layout: outline, pins and
                                     obstructions on Metal1 to TopMetal1
``recon.v``                          final netlist, scan included
``recon_func.sdc`` and the bist,     each mode's constraints as the block was timed, with
shift and capture files              every value written out
``recon_slow.spef``, typ and fast    extraction of the final layout by the kit's rules
``recon_MODE_CORNER.lib``            timing model of the final layout, one for each of the
                                     four modes (func, bist, shift and capture) and three
                                     corners, each corner in a session of its own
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

The tables below are generated by ``flow/liberty_ports.py`` from the twelve
models of run 17 (``make liberty_ports``). Each figure is the largest (or
smallest) entry of its table, so it holds at the tables' corners of slew and
load, far from the 10 fF loads and ``sg13g2_buf_4`` drivers of the port
budgets, and each arc starts at the block's clock pin, so it contains the
block's clock insertion delay (Clock insertion). ``scan_en`` and ``test_mode``
have no arcs in the ``func``, ``bist`` and ``capture`` models, and ``rst_n``
has none in ``capture``, where they are held by case analysis.

.. table:: Largest setup constraint of the inputs (ns) and its clock

   ======= ====== ====================== ========= ============== ========== =========== ========== =============
   Mode    Corner File                   ``s0_*``, ``rec_ready``, AHB-Lite   ``scan_in`` ``rst_n``  ``scan_en``,
                                         ``s1_*``  ``bist_start`` (``h*``)                          ``test_mode``
   ======= ====== ====================== ========= ============== ========== =========== ========== =============
   func    slow   recon_func_slow.lib    1.067 clk 0.380 clk      2.270 hclk 0.227 clk   -0.744 clk none
   func    typ    recon_func_typ.lib     0.647 clk 0.194 clk      1.403 hclk 0.138 clk   -0.451 clk none
   func    fast   recon_func_fast.lib    0.383 clk 0.057 clk      0.891 hclk 0.054 clk   -0.324 clk none
   bist    slow   recon_bist_slow.lib    1.067 clk 0.380 clk      2.270 hclk 0.227 clk   -0.744 clk none
   bist    typ    recon_bist_typ.lib     0.647 clk 0.194 clk      1.403 hclk 0.138 clk   -0.451 clk none
   bist    fast   recon_bist_fast.lib    0.383 clk 0.057 clk      0.891 hclk 0.054 clk   -0.324 clk none
   shift   slow   recon_shift_slow.lib   1.067 clk 0.380 clk      0.734 clk  0.227 clk   3.062 clk  3.257 clk
   shift   typ    recon_shift_typ.lib    0.647 clk 0.194 clk      0.428 clk  0.138 clk   1.822 clk  1.963 clk
   shift   fast   recon_shift_fast.lib   0.383 clk 0.057 clk      0.222 clk  0.054 clk   1.100 clk  1.197 clk
   capture slow   recon_capture_slow.lib 1.067 clk 0.380 clk      0.734 clk  0.227 clk   none       none
   capture typ    recon_capture_typ.lib  0.647 clk 0.194 clk      0.428 clk  0.138 clk   none       none
   capture fast   recon_capture_fast.lib 0.383 clk 0.057 clk      0.222 clk  0.054 clk   none       none
   ======= ====== ====================== ========= ============== ========== =========== ========== =============

.. table:: Largest hold constraint of the inputs (ns) and its clock

   ======= ====== ====================== ========= ============== ========= =========== ========= =============
   Mode    Corner File                   ``s0_*``, ``rec_ready``, AHB-Lite  ``scan_in`` ``rst_n`` ``scan_en``,
                                         ``s1_*``  ``bist_start`` (``h*``)                        ``test_mode``
   ======= ====== ====================== ========= ============== ========= =========== ========= =============
   func    slow   recon_func_slow.lib    2.385 clk 2.462 clk      1.856 clk 2.215 clk   none      none
   func    typ    recon_func_typ.lib     1.545 clk 1.583 clk      1.230 clk 1.443 clk   none      none
   func    fast   recon_func_fast.lib    1.076 clk 1.092 clk      0.874 clk 1.009 clk   none      none
   bist    slow   recon_bist_slow.lib    2.385 clk 2.462 clk      1.856 clk 2.215 clk   none      none
   bist    typ    recon_bist_typ.lib     1.545 clk 1.583 clk      1.230 clk 1.443 clk   none      none
   bist    fast   recon_bist_fast.lib    1.076 clk 1.092 clk      0.874 clk 1.009 clk   none      none
   shift   slow   recon_shift_slow.lib   2.385 clk 2.462 clk      2.592 clk 2.241 clk   2.009 clk 1.979 clk
   shift   typ    recon_shift_typ.lib    1.545 clk 1.583 clk      1.656 clk 1.444 clk   1.331 clk 1.293 clk
   shift   fast   recon_shift_fast.lib   1.076 clk 1.092 clk      1.131 clk 1.009 clk   0.942 clk 0.907 clk
   capture slow   recon_capture_slow.lib 2.385 clk 2.462 clk      2.592 clk 2.241 clk   none      none
   capture typ    recon_capture_typ.lib  1.545 clk 1.583 clk      1.656 clk 1.444 clk   none      none
   capture fast   recon_capture_fast.lib 1.076 clk 1.092 clk      1.131 clk 1.009 clk   none      none
   ======= ====== ====================== ========= ============== ========= =========== ========= =============

.. table:: Largest input capacitance (fF)

   ======= ====== ====================== ========= ============== ======== =========== ========= =============
   Mode    Corner File                   ``s0_*``, ``rec_ready``, AHB-Lite ``scan_in`` ``rst_n`` ``scan_en``,
                                         ``s1_*``  ``bist_start`` (``h*``)                       ``test_mode``
   ======= ====== ====================== ========= ============== ======== =========== ========= =============
   func    slow   recon_func_slow.lib    82.90     72.10          186.50   6.00        22.81     28.61
   func    typ    recon_func_typ.lib     74.30     65.03          166.82   5.93        21.00     26.20
   func    fast   recon_func_fast.lib    65.80     58.05          147.20   5.94        19.20     23.74
   bist    slow   recon_bist_slow.lib    82.90     72.10          186.50   6.00        22.81     28.61
   bist    typ    recon_bist_typ.lib     74.30     65.03          166.82   5.93        21.00     26.20
   bist    fast   recon_bist_fast.lib    65.80     58.05          147.20   5.94        19.20     23.74
   shift   slow   recon_shift_slow.lib   82.90     72.10          186.50   6.00        22.81     28.61
   shift   typ    recon_shift_typ.lib    74.30     65.03          166.82   5.93        21.00     26.20
   shift   fast   recon_shift_fast.lib   65.80     58.05          147.20   5.94        19.20     23.74
   capture slow   recon_capture_slow.lib 82.90     72.10          186.50   6.00        22.81     28.61
   capture typ    recon_capture_typ.lib  74.30     65.03          166.82   5.93        21.00     26.20
   capture fast   recon_capture_fast.lib 65.80     58.05          147.20   5.94        19.20     23.74
   ======= ====== ====================== ========= ============== ======== =========== ========= =============

.. table:: Largest clock-to-output delay (ns) and its clock

   ======= ====== ====================== ============= ============= ============== ============== ============
   Mode    Corner File                   ``s0_ready``, ``rec_data``, ``bist_done``, ``hrdata``,    ``scan_out``
                                         ``s1_ready``  ``rec_valid`` ``bist_fail``  ``hreadyout``,
                                                                                    ``hresp``
   ======= ====== ====================== ============= ============= ============== ============== ============
   func    slow   recon_func_slow.lib    5.287 clk     5.232 clk     5.616 clk      3.864 hclk     6.656 clk
   func    typ    recon_func_typ.lib     3.347 clk     3.328 clk     3.676 clk      2.674 hclk     4.190 clk
   func    fast   recon_func_fast.lib    2.223 clk     2.249 clk     2.647 clk      2.002 hclk     2.773 clk
   bist    slow   recon_bist_slow.lib    5.287 clk     5.232 clk     5.616 clk      3.864 hclk     6.656 clk
   bist    typ    recon_bist_typ.lib     3.347 clk     3.328 clk     3.676 clk      2.674 hclk     4.190 clk
   bist    fast   recon_bist_fast.lib    2.223 clk     2.249 clk     2.647 clk      2.002 hclk     2.773 clk
   shift   slow   recon_shift_slow.lib   5.287 clk     5.232 clk     5.616 clk      5.463 clk      6.656 clk
   shift   typ    recon_shift_typ.lib    3.347 clk     3.328 clk     3.676 clk      3.676 clk      4.190 clk
   shift   fast   recon_shift_fast.lib   2.223 clk     2.249 clk     2.647 clk      2.684 clk      2.773 clk
   capture slow   recon_capture_slow.lib 5.287 clk     5.232 clk     5.616 clk      5.463 clk      6.656 clk
   capture typ    recon_capture_typ.lib  3.347 clk     3.328 clk     3.676 clk      3.676 clk      4.190 clk
   capture fast   recon_capture_fast.lib 2.223 clk     2.249 clk     2.647 clk      2.684 clk      2.773 clk
   ======= ====== ====================== ============= ============= ============== ============== ============

.. table:: Smallest clock-to-output delay (ns) and its clock

   ======= ====== ====================== ============= ============= ============== ============== ============
   Mode    Corner File                   ``s0_ready``, ``rec_data``, ``bist_done``, ``hrdata``,    ``scan_out``
                                         ``s1_ready``  ``rec_valid`` ``bist_fail``  ``hreadyout``,
                                                                                    ``hresp``
   ======= ====== ====================== ============= ============= ============== ============== ============
   func    slow   recon_func_slow.lib    3.500 clk     3.363 clk     3.844 clk      1.786 hclk     3.717 clk
   func    typ    recon_func_typ.lib     2.201 clk     2.109 clk     2.379 clk      1.101 hclk     2.307 clk
   func    fast   recon_func_fast.lib    1.466 clk     1.412 clk     1.586 clk      0.714 hclk     1.543 clk
   bist    slow   recon_bist_slow.lib    3.500 clk     3.363 clk     3.844 clk      1.786 hclk     3.717 clk
   bist    typ    recon_bist_typ.lib     2.201 clk     2.109 clk     2.379 clk      1.101 hclk     2.307 clk
   bist    fast   recon_bist_fast.lib    1.466 clk     1.412 clk     1.586 clk      0.714 hclk     1.543 clk
   shift   slow   recon_shift_slow.lib   3.500 clk     3.363 clk     3.843 clk      3.403 clk      3.717 clk
   shift   typ    recon_shift_typ.lib    2.201 clk     2.109 clk     2.379 clk      2.127 clk      2.307 clk
   shift   fast   recon_shift_fast.lib   1.466 clk     1.412 clk     1.586 clk      1.419 clk      1.543 clk
   capture slow   recon_capture_slow.lib 3.500 clk     3.363 clk     3.844 clk      3.403 clk      3.717 clk
   capture typ    recon_capture_typ.lib  2.201 clk     2.109 clk     2.379 clk      2.127 clk      2.307 clk
   capture fast   recon_capture_fast.lib 1.466 clk     1.412 clk     1.586 clk      1.419 clk      1.543 clk
   ======= ====== ====================== ============= ============= ============== ============== ============

Beside these, sign-off read the block's own worst slacks with the specified
drivers and loads in run 17 (run 16's in parentheses):

======== ============ ================== ==================
Mode     Corner       Setup (ns)         Hold (ns)
======== ============ ================== ==================
func     slow         +0.417 (+0.419)    +0.281 (+0.289)
func     typical      +1.903 (+1.937)    +0.179 (+0.181)
func     fast         +2.452 (+2.470)    +0.107 (+0.108)
shift    slow         +33.996 (+32.110)  +0.281 (+0.289)
shift    fast         +37.536 (+36.887)  +0.094 (+0.108)
capture  slow         +0.417 (+0.419)    +0.281 (+0.289)
capture  fast         +2.452 (+2.469)    +0.094 (+0.108)
======== ============ ================== ==================

The ``bist`` mode reads as ``func``. The sessions that write the models have
no input driving cells and read sign-off's extraction. In functional mode
hold read there +0.281 ns at the slow corner, +0.179 ns at the typical one
and +0.107 ns at the fast one in run 17 (+0.234, +0.166 and +0.086 ns in
run 16). At the fast corner it read +0.084 ns in shift mode and +0.094 ns
in capture mode (+0.081 and +0.069 ns in run 16), and at the typical corner
capture mode read +0.059 ns. Hold at the block's inputs is still for the
top level to confirm with its own drivers.

Clock insertion
---------------

The top level's tree should reach the block's ``clk`` pin at the arrival that
balances its own registers against these insertion delays. They are the
earliest and latest rising arrivals at the block's flip-flops and macros in
functional mode, from the pin, in the views sessions of run 17
(``views/clock_latency_CORNER.txt``), with the spread of the flip-flops' late
arrivals. The 96 registers of the test observers have no clock in functional
mode and are counted apart.

========= ======================== ==================== ======================
Corner    ``clk`` flip-flops (ns)  ``clk`` macros (ns)  ``hclk`` flip-flops
                                                        (ns)
========= ======================== ==================== ======================
slow      2.236 to 3.013 (0.542)   1.823 to 2.318       0.828 to 1.053
typical   1.411 to 1.906 (0.346)   1.161 to 1.472       0.516 to 0.659
fast      0.957 to 1.286 (0.228)   0.796 to 1.006       0.342 to 0.435
========= ======================== ==================== ======================

Sign-off read a mean arrival at the ``clk`` registers of 2.75, 1.73 and
1.17 ns at the three corners, a skew of 0.52 ns and a slew of 114 ps at the
typical corner (run 17; run 16: 2.51, 1.59 and 1.07 ns, 0.47 ns and 117 ps).
The clock-tree stage moves a flip-flop on a functional port path that lies
far from the mean arrival to a leaf nearer it (none in run 17, one in
run 16). The functional port skew at the slow corner is 0.174 ns (run 16:
0.136 ns). The macros are clocked on purpose 0.51 to 0.66 ns ahead of the
mean register arrival at the slow corner (run 17; run 16: 0.48 to 0.67 ns,
floorplan description, Clock tree). The port budgets count from the mean
arrival at the registers.

Supply and drop
---------------

The functional peak draws 26.0 mW more than BIST (26.4 mW in run 16).
Sign-off's power runs in run 17 read 103.7 mW at the typical corner for the
functional peak (``+test=peak``, both lanes at full rate with a gain switch in
every frame and the host writing tables back to back, over its 29.2 us
window), 77.8 mW for BIST (all twelve macros, from the busy status to
``bist_done``, 18.0 us) and 103.0 mW for the typical workload
(``+test=workload``, 30.7 us). Run 16 read 103.7, 77.3 and 103.0 mW.

The cases differ in their mix, as the power by group shows (``make
power_groups`` on the peak and BIST runs of run 17, and ``make power_units``
by unit, whose tables are written to ``build/recon/power_units.rst``). The
clock network is traced in the final netlist from ``clk`` and ``hclk`` to
every register and macro clock pin: 2,690 tree buffers, the 310 clock gates
and the test clock multiplexer. Registers are the 11,897 scan flops (11,261 of
them behind a clock gate, counted by ``make power_units`` in run 17), and
combinational logic is every other standard cell.

===================== ================= ================= =================
Group (run 17)        Functional peak   BIST              Workload
===================== ================= ================= =================
clock network         14.52 mW, 14.0%   8.27 mW, 10.6%    14.51 mW, 14.1%
registers             39.42 mW, 38.0%   12.22 mW, 15.7%   39.10 mW, 37.9%
combinational logic   37.59 mW, 36.2%   9.15 mW, 11.8%    37.30 mW, 36.2%
macros                12.21 mW, 11.8%   48.12 mW, 61.9%   12.13 mW, 11.8%
total                 103.74 mW         77.76 mW          103.03 mW
of it leakage         0.022 mW          0.022 mW          0.022 mW
===================== ================= ================= =================

``power_groups`` reads the peak and BIST runs only, so the workload column is
the total row of the unit tables, which split the other two runs exactly as
``power_groups`` does.

At the functional peak both lanes run at full rate, and their registers,
logic and clock draw 91.5 mW against 12.2 mW in the macros. During BIST all
twelve macros are accessed every cycle and draw 35.9 mW more, while the rest
falls by 61.9 mW, so BIST's power is mostly the macros. The 62 clock gates of
release 1.4 (commits ``72f60f3`` and ``242d18d``) load the lanes' banks only
with the valid bits they serve. In BIST the five stage units of both lanes drew
14.0 mW in run 17, 12.2 mW of it in the two solvers (13.6 and 11.8 mW in
run 16), against 51.0 mW in run 13 before the gates.

Release 1.7 mends the RTL, and its layout was built again from synthesis.
Against run 16 the functional peak rose by 0.05 mW: the logic draws 0.65 mW
more and the registers 0.08 mW more, while the clock network draws 0.68 mW
less. The final layout of run 16 has 8,076 um2 more of repair buffers and
5,946 um2 more of hold buffers than run 15's (run record of run 16, Area).

========================== ============== ================ ================
Figure (run 17)            Rail           Functional peak  BIST
========================== ============== ================ ================
Drop at peak (sign-off)    VDD            0.397%, 4.76 mV  0.319%, 3.83 mV
                           VSS            0.436%, 5.23 mV  0.350%, 4.20 mV
Drop at 1.25 x peak (own)  VDD            6.0 mV           4.8 mV
                           VSS            6.5 mV           5.2 mV
Current density at 1.25 x  VDD, Metal5    70% of the bar   55% of the bar
peak (own), worst segment  VSS, Metal5    67% of the bar   52% of the bar
========================== ============== ================ ================

Sign-off's limit on static drop at peak is 1.6%, and the specification's
limit at 1.25 times peak is 2% (24 mV). The functional peak sets the worst
drop (6.5 mV, VSS) and the worst current density, as in run 16 (7.2 mV and
69% of the bar). The current-density bar is 70% of each layer's DC limit, so
the worst segment carries 49% of its limit. Both worst segments are Metal5
straps near the south taps, and the vias reach at most 17% of the bar. Drop
and current are measured from the ten taps alone, by our own check on the
routed grid with each sign-off run's currents (run 17). In run 16 sign-off
read at most 0.48% (5.75 mV, VSS, functional) at the peaks. The grid is that
of release 1.2.

Memory BIST
-----------

Memory BIST passes in simulation on the final netlist: sign-off's gate-level
runs of ``+test=bist`` on the routed netlist of run 17 pass from three random
start states and from all ones, with ``bist_done`` high and ``bist_fail`` low
on good macros, as the RTL runs do.

Stuck-at test
-------------

The block is full scan. Every one of its 11,897 flip-flops is a scan flop on
one of eight chains of 1,487 or 1,488, and the twelve SRAMs are tested by the
memory BIST alone. 96 of the flip-flops belong to the test observers beside
the macros (specification, Modes): in test mode each folds its macro's inputs
into an eight-bit signature, so that a capture pattern sees the logic that
only feeds the macro. ``make patterns`` writes the scan test of the final
netlist into ``build/recon/atpg/``: the patterns (``recon.patterns``), the
chain order (``recon.chains``), the class of every stuck-at and transition
fault (``recon.faults`` and ``recon.tfaults``), a summary and the coverage
tables (``coverage.rst`` and ``transition_coverage.rst``). One pattern set
holds both tests: the chain test, the transition patterns of the at-speed test
(section At-speed test) and a stuck-at top-off set. The generator runs on 8
threads with seed 1 and writes the same files on any thread count. ``make
stil`` writes the same set as STIL into ``build/recon/stil``.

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
                 capture or reset cycle and around the two pulses of a
                 transition pattern
``scan_in``      0 outside the shift
other inputs     in a transition pattern, the pattern's values from
                 before its load until its unload; in a stuck-at
                 pattern, 0 while shifting and the pattern's values in
                 its capture or reset cycle
================ ======================================================

The resets are held inactive in capture because they clear registers
asynchronously, so a reset that changed during the capture edge would race
it. They are tested instead by a reset pattern, in which the clock stays low
for one period while both resets are low.

The pattern set starts with a chain test. It shifts 0011 repeated (each chain
at its own phase) through all eight chains with ``scan_en`` high and unloads
it with no capture in between, so a broken chain shows before any capture
pattern and can be located by its chain. The transition patterns follow, and
the top-off set comes last, the reset pattern first and then the capture
patterns. Every pattern is loaded by 1,488 shift cycles at the 20 MHz shift
clock (50 ns) with ``scan_en`` high, which load all eight chains (a chain of
1,487 takes one padding bit first) and unload the previous pattern's response
at the same time. Inputs change at the falling edge and outputs are strobed
just before the rising edge. In a capture pattern's capture cycle
``scan_en`` is low and the inputs take the pattern's values. The outputs are
strobed, and the rising edge captures. A transition pattern instead takes its
inputs before its load and keeps them through the load, its two pulses and up
to its unload, and strobes no output (section At-speed test). The shift
ignores the inputs, since every flop takes its scan input. A last unload
follows the last pattern.

The pattern file is plain text (version 3). Its header gives the shift and
capture periods (50 ns and 7.299 ns), each chain's length and pins, the order
of the free inputs and of the strobed outputs (every output but ``scan_out``)
and the held pins. Each pattern then gives its kind (``chain``,
``transition``, ``reset`` or ``capture``), the input bits, the expected
outputs, and per chain the bits for ``scan_in`` in shift order and the
expected ``scan_out`` bits in unload order, where ``X`` is not compared. The
outputs of the chain test and of every transition pattern are all ``X``, and
the chain test's expected unload equals its load. ``recon.chains`` names the
flop at every chain position. No chain inverts.

============================================ ========= ======================
Part of the set (release run 17)             Patterns  Test time at 20 MHz
============================================ ========= ======================
chain test                                   1         0.07 ms
transition patterns                          2,834     211.15 ms
stuck-at top-off (one reset, 136 capture)    137       10.27 ms
all                                          2,972     221.50 ms
============================================ ========= ======================

A transition pattern's time holds its 1,488 shift cycles, a shift period of
dead time on each side of its two pulses and the 7.299 ns between them. The
last unload is counted with the stuck-at part. The set takes 4,429,629 test
cycles, and the tester needs 4,422,336 bits per chain in, with as many
expected and masked bits out.

=========================================== ========= ===========
Test coverage (release run 17)              Collapsed Uncollapsed
=========================================== ========= ===========
stuck-at, the whole set (headline)          98.75%    98.26%
transition (section At-speed test)          85.18%    85.31%
=========================================== ========= ===========

Run 16's set had 3,044 patterns (225.95 ms). The transition patterns are the
first to detect 395,185 collapsed stuck-at faults (with the fault present in
both pulses) and the chain test 86,349, so the top-off set only searches the
rest. The generator turns the clock gates on in the fill of its stuck-at
patterns (274 of the 310 in run 17), since the gates of release 1.4 decode
their enables from step counters that a random load seldom selects, and it
searches a test that fits no pattern again under the values of the patterns it
conflicts with least.

Coverage
~~~~~~~~

The fault list has stuck-at-0 and stuck-at-1 on every input and output pin of
every standard cell with a logic function and on every macro pin bit, 685,570
faults in run 17 (689,116 in run 16). Fill cells and the antenna diodes have no
logic function and are left out. Equivalence collapsing joins the faults of a
fanout-free connection (a driver's output with the one pin it drives), the
controlling-value faults of AND, NAND, OR, NOR, buffer and inverter cells with
the matching output fault, and stuck-at-0 with stuck-at-1 on every pin of the
clock network, where either stops the clock. That leaves 507,881 collapsed
faults (run 16: 505,790). No fault is dropped by dominance.

The test model takes every flop's output as a pseudo-input and its next
state as a pseudo-output of one capture cycle. Clock gates act as the cells
do, so a gated register holds its value when its enable is low. The
macros are black boxes whose outputs are unknown and whose inputs are not
seen. For the top-off set, random patterns come first, then a SAT search for
each fault left.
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
Class (release run 17)                 Collapsed Uncollapsed
=====================================  ========= ===========
detected                               487,676   658,370
possibly detected                      1,180     1,416
undetectable: unused                   0         0
undetectable: tied                     12,876    13,729
undetectable: blocked                  0         0
undetectable: redundant                1,140     1,814
ATPG-untestable: held pins             194       266
ATPG-untestable: macros                4,792     9,952
not detected                           23        23
aborted                                0         0
all                                    507,881   685,570
=====================================  ========= ===========

=====================================  ========= ===========
Figure (release run 17)                Collapsed Uncollapsed
=====================================  ========= ===========
test coverage (headline)               98.75%    98.26%
test coverage, half credit for         98.87%    98.37%
possibly detected
fault coverage                         96.02%    96.03%
=====================================  ========= ===========

Run 16 read 98.74% and 98.26% of test coverage.

Most undetectable faults are inherent in the design. Of the 11,851 registers
of run 16, 10,606 had no reset, and their reset pin was tied high, so its
stuck-at-1 fault can't be seen (most of the tied class). The chain test is the
first pattern to detect 86,349 collapsed faults (run 17; 85,487 in run 16). It
is credited only where the fault shows whatever the power-up state: a fault
that stops the clock of some flops is simulated with the frozen flop nearest
``scan_out`` starting at 0 and at 1 and every other flop unknown, and must
show in both runs. That moved about 2,250 faults on the clock tree and the
clock gates' clock pins from possibly detected to detected.

The test observers recover most of the faults that only the macros could
see. Counted before the layout, with the generator of release 1.1 on the
placed netlists, they add 6,107 detected faults and take 1,939 collapsed
faults (3,274 uncollapsed) out of the macro class, for 3,973 collapsed faults
of their own. On the final netlists, with the generator of this release, the
macro class falls from 6,918 to 5,001 collapsed faults (14,828 to 11,466
uncollapsed), and test coverage rises from 98.24% to 98.69% collapsed and
from 97.45% to 98.04% uncollapsed. The observers cost 734 cells and
13,984 um2 in synthesis (0.74%).

The rest of the macro class is on the macro pins themselves and on the read
path. The input pin faults and the hold buffers in front of the macro pins lie
beyond the observers' taps, and only the memory BIST tests them. The read
registers behind the macro outputs load unknown words in capture. A test-mode
path that loads each read register from its macro's observed inputs would
recover most of the read side. Most of the possibly detected faults (1,180
collapsed in run 17, 1,266 in run 16) hold a scan enable at 0 (on a flop, on a
clock gate or in the scan-enable tree), so that the register shifts in its
functional input, which is unknown where it depends on a macro output or on
such registers. Release 1.3's 17 clock gates bring their own scan enables into
this class. (In run 12, about 1,210 of the 1,233 were of this kind, 416 of
them the read registers.) Since release 1.5 the faults that disturb the shift
are simulated cycle by cycle through the whole pattern set, and ``make
patterns`` fails if one of them is stopped. In run 17 none of the 90,723 was
stopped, and 89,520 of them were detected (run 16: 90,421 and 89,129). The
full tables by unit are in ``coverage.rst``.

The capture patterns test stuck-at faults at the shift clock. Transition
faults are tested by the transition patterns (section At-speed test).

Checks of the patterns
~~~~~~~~~~~~~~~~~~~~~~

Every pattern is simulated on the final netlist in the simulator, shifted
through the real chains at 20 MHz with every expected bit compared
(``check_patterns``). The patterns run as eight ranges side by side, each
from an unknown start state, and each range must report its exact pattern and
bit count. The bench applies a transition pattern as the tester does, with its
two pulses 7.299 ns apart. Its cells have no delays, so it checks the logic of
the two functional cycles from the loaded state, and the timing is checked by
planted delays instead: a late transition planted on one pin must fail its
detecting pattern at 8 ns and pass at 7 ns (``check_transition_sample``, 20
faults on logic gates). A sample of faults (54 in run 17) drawn over every stuck-at class
with members is planted in one copy of the netlist, with the macros as black
boxes. Each fault the generator calls detected must change the response of
its detecting pattern, from both a power-up at 0 and at 1 for the faults that
disturb the shift. Each fault of another class must leave every compared bit
unchanged over all patterns, except a possibly detected fault, which may go
either way because the simulator's cell models resolve some unknown values
that the generator keeps unknown (``check_fault_sample``). The pattern check
fails on a netlist with one planted fault and on a chain test with one flipped
expected bit (``check_patterns_bad``). ``make check_stil`` reads the STIL back
and compares its procedures, timing, loads, unloads, inputs and outputs with
the pattern file.

In run 17 all 2,972 patterns passed with 35,199,486 bits compared (run 16:
3,044 patterns and 35,904,971 bits), the delay sample agreed on 40 of 40, and
the STIL read back with 4,435,299 vectors (221.52 ms). The fault sample
agreed on all 54 of its faults (run 16: 55).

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
``clk``. A transition pattern's inputs take the pattern's values before its
load and hold them until its unload, and no output is strobed between the
load and the unload. The testbench and the STIL apply a pattern as follows:

=========================================  =====================================
Step                                       Time after the last shift edge (ns)
=========================================  =====================================
inputs take the pattern's values           before the load, held to the unload
``scan_en`` falls                          25
launch edge of ``clk``                     75
capture edge of ``clk``                    82.299
``scan_en`` rises                          139.598
first unload edge                          164.598
=========================================  =====================================

The waveforms and the share of each pin are in the interface description
(Interface of the reconstructor, section Test mode).

No port path is tested at speed. Sign-off times the block in the modes
``func``, ``bist``, ``shift`` and ``capture``, and ``capture`` gives every
data port the functional ``clk`` budget of section Port budgets, the AHB-Lite
group included, since the AHB slave is clocked by ``clk`` in that mode. It
holds ``scan_en`` at 0 and both resets at 1 by case analysis. In test mode
``rst_n`` reaches every flip-flop's reset through the bypassed synchronizer,
and a free reset would fail recovery by 2.404 ns at the slow corner (run 16,
on release 1.5's layout), so the tester must keep both resets inactive from
before the last shift edge to the unload. The hand-off views include the
capture mode (``recon_capture.sdc`` and its three models).

In run 17 sign-off read +0.417 ns of setup at the slow corner and +0.094 ns of
hold at the fast corner in ``capture`` (run 16: +0.419 and +0.108 ns). Setup
is on the worst path of ``func``, from lane 0's scale products into its
transparency unit. Hold is on the path from ``haddr`` into the AHB slave's
address register, as in ``shift``. Of the paths that only test mode enables,
the observers' exclusive-or trees came nearest in run 16, at +1.210 ns of
setup from a host write register into the template macro's observer (``make
capture_paths``).

Transition coverage
~~~~~~~~~~~~~~~~~~~

Every pin of the stuck-at fault list carries a slow-to-rise and a slow-to-fall
fault, merged only through buffers, inverters and fanout-free connections. A
pattern detects a fault when the launch cycle sets the site to its old value,
the capture cycle's good value is the new one, and the site held at its old
value through the capture cycle changes a chain flop that the capture edge
clocks. A clock pin that is slow to rise misses the launch edge behind it, and
one slow to fall misses the capture edge. Faults that no launch-on-capture
pattern can test stay in the denominator, as do those that only the macros
could test.

=====================================  ========= ===========
Class (release run 17)                 Collapsed Uncollapsed
=====================================  ========= ===========
detected                               454,709   559,774
undetectable: tied                     25,752    27,458
undetectable: redundant                1,564     1,909
untestable: macros                     3,988     8,272
untestable by launch-on-capture        74,784    87,596
aborted                                327       561
all                                    561,124   685,570
test coverage                          85.18%    85.31%
fault coverage                         81.04%    81.65%
=====================================  ========= ===========

No fault is unused, blocked or left not detected. The clock network holds
29,634 collapsed transition faults, of which 28,380 are detected. Most of the
faults untestable by launch-on-capture are on the scan-enable and scan-data
pins and their trees, on the resets held inactive and behind the read
registers, which load their macro's unknown word at the launch edge. The
full tables by unit are in ``transition_coverage.rst``.

The generator fills a transition pattern to keep the power of each edge down.
Every clock gate and macro that no target needs is shut in both pulses, except
the test observers' gates, which ``test_mode`` holds open, and the other bits
take the value that the launch edge would load into them. A pattern may draw
no more in its launch and capture cycles than the busiest cycle of the
functional peak run (specification, section Modes), so the test asks no more
of the supply than the function does. In run 16, by the estimate, 202 patterns
(263 edges) drew more than the busiest functional cycle (109.52 mW), the worst
1.62 times, so the aim is not met. The three worst edges reach at most
14.0 mV of static drop, and the envelope of all 263 edges 20.8 mV, against
the limit of 24 mV.
