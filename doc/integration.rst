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
figures on this page come from release run 18 (release 1.8), whose layout was
built from synthesis with the RTL, constraints and flow of commit ``98ac3a4``,
with run 17's figures beside them where the page compares the two.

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
models of run 18 (``make liberty_ports``). Each figure is the largest (or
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
   func    slow   recon_func_slow.lib    0.889 clk 0.189 clk      2.093 hclk 0.236 clk   -0.625 clk none
   func    typ    recon_func_typ.lib     0.518 clk 0.056 clk      1.284 hclk 0.163 clk   -0.424 clk none
   func    fast   recon_func_fast.lib    0.270 clk -0.033 clk     0.790 hclk 0.089 clk   -0.341 clk none
   bist    slow   recon_bist_slow.lib    0.889 clk 0.189 clk      2.093 hclk 0.236 clk   -0.625 clk none
   bist    typ    recon_bist_typ.lib     0.518 clk 0.056 clk      1.284 hclk 0.163 clk   -0.424 clk none
   bist    fast   recon_bist_fast.lib    0.270 clk -0.033 clk     0.790 hclk 0.089 clk   -0.341 clk none
   shift   slow   recon_shift_slow.lib   0.889 clk 0.189 clk      0.580 clk  0.236 clk   3.892 clk  3.696 clk
   shift   typ    recon_shift_typ.lib    0.518 clk 0.056 clk      0.304 clk  0.163 clk   2.303 clk  2.267 clk
   shift   fast   recon_shift_fast.lib   0.270 clk -0.033 clk     0.101 clk  0.089 clk   1.337 clk  1.436 clk
   capture slow   recon_capture_slow.lib 0.872 clk 0.189 clk      0.580 clk  0.236 clk   none       none
   capture typ    recon_capture_typ.lib  0.511 clk 0.056 clk      0.304 clk  0.163 clk   none       none
   capture fast   recon_capture_fast.lib 0.265 clk -0.033 clk     0.101 clk  0.089 clk   none       none
   ======= ====== ====================== ========= ============== ========== =========== ========== =============

.. table:: Largest hold constraint of the inputs (ns) and its clock

   ======= ====== ====================== ========= ============== ========= =========== ========= =============
   Mode    Corner File                   ``s0_*``, ``rec_ready``, AHB-Lite  ``scan_in`` ``rst_n`` ``scan_en``,
                                         ``s1_*``  ``bist_start`` (``h*``)                        ``test_mode``
   ======= ====== ====================== ========= ============== ========= =========== ========= =============
   func    slow   recon_func_slow.lib    2.303 clk 2.279 clk      1.855 clk 2.270 clk   none      none
   func    typ    recon_func_typ.lib     1.498 clk 1.480 clk      1.255 clk 1.466 clk   none      none
   func    fast   recon_func_fast.lib    1.054 clk 1.038 clk      0.908 clk 1.017 clk   none      none
   bist    slow   recon_bist_slow.lib    2.303 clk 2.279 clk      1.855 clk 2.270 clk   none      none
   bist    typ    recon_bist_typ.lib     1.498 clk 1.480 clk      1.255 clk 1.466 clk   none      none
   bist    fast   recon_bist_fast.lib    1.054 clk 1.038 clk      0.908 clk 1.017 clk   none      none
   shift   slow   recon_shift_slow.lib   2.303 clk 2.279 clk      2.446 clk 2.270 clk   1.687 clk 1.904 clk
   shift   typ    recon_shift_typ.lib    1.498 clk 1.480 clk      1.589 clk 1.466 clk   1.161 clk 1.264 clk
   shift   fast   recon_shift_fast.lib   1.054 clk 1.038 clk      1.097 clk 1.017 clk   0.859 clk 0.918 clk
   capture slow   recon_capture_slow.lib 2.303 clk 2.279 clk      2.446 clk 2.270 clk   none      none
   capture typ    recon_capture_typ.lib  1.498 clk 1.480 clk      1.589 clk 1.466 clk   none      none
   capture fast   recon_capture_fast.lib 1.054 clk 1.038 clk      1.097 clk 1.017 clk   none      none
   ======= ====== ====================== ========= ============== ========= =========== ========= =============

.. table:: Largest input capacitance (fF)

   ======= ====== ====================== ========= ============== ======== =========== ========= =============
   Mode    Corner File                   ``s0_*``, ``rec_ready``, AHB-Lite ``scan_in`` ``rst_n`` ``scan_en``,
                                         ``s1_*``  ``bist_start`` (``h*``)                       ``test_mode``
   ======= ====== ====================== ========= ============== ======== =========== ========= =============
   func    slow   recon_func_slow.lib    87.10     189.20         163.25   161.40      24.10     37.04
   func    typ    recon_func_typ.lib     78.25     169.35         146.10   144.81      21.94     34.50
   func    fast   recon_func_fast.lib    69.50     149.60         128.92   128.25      19.82     32.05
   bist    slow   recon_bist_slow.lib    87.10     189.20         163.25   161.40      24.10     37.04
   bist    typ    recon_bist_typ.lib     78.25     169.35         146.10   144.81      21.94     34.50
   bist    fast   recon_bist_fast.lib    69.50     149.60         128.92   128.25      19.82     32.05
   shift   slow   recon_shift_slow.lib   87.10     189.20         163.25   161.40      24.10     37.04
   shift   typ    recon_shift_typ.lib    78.25     169.35         146.10   144.81      21.94     34.50
   shift   fast   recon_shift_fast.lib   69.50     149.60         128.92   128.25      19.82     32.05
   capture slow   recon_capture_slow.lib 87.10     189.20         163.25   161.40      24.10     37.04
   capture typ    recon_capture_typ.lib  78.25     169.35         146.10   144.81      21.94     34.50
   capture fast   recon_capture_fast.lib 69.50     149.60         128.92   128.25      19.82     32.05
   ======= ====== ====================== ========= ============== ======== =========== ========= =============

In run 18 ``bist_start`` and ``scan_in[6]`` load the top with 189 and 161 fF
at the slow corner (run 17: 72 and 6 fF), because their input buffers lie
1,385 and 1,145 um of wire from the pins, each net with an antenna diode. The
clock-tree stage moved ``scan_in_buffer_6`` from the pin across a macro row
to its load's side, and placement put ``bist_start``'s buffer beside the BIST
sequencer's start register. Sign-off's port budgets hold with these loads.

.. table:: Largest clock-to-output delay (ns) and its clock

   ======= ====== ====================== ============= ============= ============== ============== ============
   Mode    Corner File                   ``s0_ready``, ``rec_data``, ``bist_done``, ``hrdata``,    ``scan_out``
                                         ``s1_ready``  ``rec_valid`` ``bist_fail``  ``hreadyout``,
                                                                                    ``hresp``
   ======= ====== ====================== ============= ============= ============== ============== ============
   func    slow   recon_func_slow.lib    4.910 clk     5.282 clk     5.302 clk      3.915 hclk     6.542 clk
   func    typ    recon_func_typ.lib     3.132 clk     3.333 clk     3.374 clk      2.746 hclk     4.134 clk
   func    fast   recon_func_fast.lib    2.092 clk     2.203 clk     2.280 clk      2.075 hclk     2.743 clk
   bist    slow   recon_bist_slow.lib    4.910 clk     5.282 clk     5.302 clk      3.915 hclk     6.542 clk
   bist    typ    recon_bist_typ.lib     3.132 clk     3.333 clk     3.374 clk      2.746 hclk     4.134 clk
   bist    fast   recon_bist_fast.lib    2.092 clk     2.203 clk     2.280 clk      2.075 hclk     2.743 clk
   shift   slow   recon_shift_slow.lib   4.910 clk     5.282 clk     5.302 clk      5.494 clk      6.542 clk
   shift   typ    recon_shift_typ.lib    3.132 clk     3.333 clk     3.374 clk      3.757 clk      4.134 clk
   shift   fast   recon_shift_fast.lib   2.092 clk     2.203 clk     2.280 clk      2.785 clk      2.743 clk
   capture slow   recon_capture_slow.lib 4.910 clk     5.282 clk     5.302 clk      5.494 clk      6.542 clk
   capture typ    recon_capture_typ.lib  3.132 clk     3.333 clk     3.374 clk      3.757 clk      4.134 clk
   capture fast   recon_capture_fast.lib 2.092 clk     2.203 clk     2.280 clk      2.785 clk      2.743 clk
   ======= ====== ====================== ============= ============= ============== ============== ============

.. table:: Smallest clock-to-output delay (ns) and its clock

   ======= ====== ====================== ============= ============= ============== ============== ============
   Mode    Corner File                   ``s0_ready``, ``rec_data``, ``bist_done``, ``hrdata``,    ``scan_out``
                                         ``s1_ready``  ``rec_valid`` ``bist_fail``  ``hreadyout``,
                                                                                    ``hresp``
   ======= ====== ====================== ============= ============= ============== ============== ============
   func    slow   recon_func_slow.lib    3.297 clk     3.429 clk     3.835 clk      1.603 hclk     3.893 clk
   func    typ    recon_func_typ.lib     2.081 clk     2.128 clk     2.363 clk      0.978 hclk     2.428 clk
   func    fast   recon_func_fast.lib    1.402 clk     1.421 clk     1.569 clk      0.637 hclk     1.625 clk
   bist    slow   recon_bist_slow.lib    3.297 clk     3.429 clk     3.835 clk      1.603 hclk     3.893 clk
   bist    typ    recon_bist_typ.lib     2.081 clk     2.128 clk     2.363 clk      0.978 hclk     2.428 clk
   bist    fast   recon_bist_fast.lib    1.402 clk     1.421 clk     1.569 clk      0.637 hclk     1.625 clk
   shift   slow   recon_shift_slow.lib   3.297 clk     3.429 clk     3.835 clk      3.195 clk      3.893 clk
   shift   typ    recon_shift_typ.lib    2.081 clk     2.128 clk     2.363 clk      2.010 clk      2.428 clk
   shift   fast   recon_shift_fast.lib   1.402 clk     1.421 clk     1.569 clk      1.362 clk      1.625 clk
   capture slow   recon_capture_slow.lib 3.297 clk     3.429 clk     3.835 clk      3.195 clk      3.893 clk
   capture typ    recon_capture_typ.lib  2.081 clk     2.128 clk     2.363 clk      2.010 clk      2.428 clk
   capture fast   recon_capture_fast.lib 1.402 clk     1.421 clk     1.569 clk      1.362 clk      1.625 clk
   ======= ====== ====================== ============= ============= ============== ============== ============

Beside these, sign-off read the block's own worst slacks with the specified
drivers and loads in run 18 (run 17's in parentheses):

======== ============ ================== ==================
Mode     Corner       Setup (ns)         Hold (ns)
======== ============ ================== ==================
func     slow         +0.388 (+0.417)    +0.262 (+0.281)
func     typical      +1.911 (+1.903)    +0.171 (+0.179)
func     fast         +2.456 (+2.452)    +0.107 (+0.107)
shift    slow         +33.453 (+33.996)  +0.262 (+0.281)
shift    fast         +37.343 (+37.536)  +0.107 (+0.094)
capture  slow         +0.388 (+0.417)    +0.262 (+0.281)
capture  fast         +2.456 (+2.452)    +0.107 (+0.094)
======== ============ ================== ==================

The ``bist`` mode reads as ``func``. The sessions that write the models have
no input driving cells and read sign-off's extraction. In functional mode
hold read there +0.262 ns at the slow corner, +0.171 ns at the typical one
and +0.098 ns at the fast one in run 18 (+0.281, +0.179 and +0.107 ns in
run 17). At the fast corner it read +0.055 ns in shift mode and +0.058 ns
in capture mode (+0.084 and +0.094 ns in run 17). At the typical corner
shift mode read +0.092 ns and capture mode +0.156 ns (+0.126 and +0.059 ns
in run 17). Hold at the block's inputs is still for the top level to
confirm with its own drivers.

Clock insertion
---------------

The top level's tree should reach the block's ``clk`` pin at the arrival that
balances its own registers against these insertion delays. They are the
earliest and latest rising arrivals at the block's flip-flops and macros in
functional mode, from the pin, in the views sessions of run 18
(``views/clock_latency_CORNER.txt``), with the spread of the flip-flops' late
arrivals. The 96 registers of the test observers have no clock in functional
mode and are counted apart.

========= ======================== ==================== ======================
Corner    ``clk`` flip-flops (ns)  ``clk`` macros (ns)  ``hclk`` flip-flops
                                                        (ns)
========= ======================== ==================== ======================
slow      2.271 to 2.933 (0.422)   1.762 to 2.161       0.801 to 1.031
typical   1.441 to 1.857 (0.265)   1.129 to 1.406       0.494 to 0.639
fast      0.985 to 1.276 (0.188)   0.784 to 0.984       0.324 to 0.416
========= ======================== ==================== ======================

Sign-off read a mean arrival at the ``clk`` registers of 2.65, 1.67 and
1.14 ns at the three corners, a skew of 0.40 ns and a slew of 128 ps at the
typical corner (run 18; run 17: 2.75, 1.73 and 1.17 ns, 0.52 ns and 114 ps).
The clock-tree stage moves a flip-flop on a functional port path that lies
far from the mean arrival to a leaf nearer it (none in run 18, as in
run 17). The functional port skew at the slow corner is 0.159 ns (run 17:
0.174 ns). The macros are clocked on purpose 0.47 to 0.64 ns ahead of the
mean register arrival at the slow corner (run 18; run 17: 0.51 to 0.66 ns,
floorplan description, Clock tree). The port budgets count from the mean
arrival at the registers.

Supply and drop
---------------

The functional peak draws 25.5 mW more than BIST (26.0 mW in run 17).
Sign-off's power runs in run 18 read 103.4 mW at the typical corner for the
functional peak (``+test=peak``, both lanes at full rate with a gain switch in
every frame and the host writing tables back to back, over its 29.2 us
window), 77.9 mW for BIST (all twelve macros, from the busy status to
``bist_done``, 18.0 us) and 102.8 mW for the typical workload
(``+test=workload``, 30.7 us). Run 17 read 103.7, 77.8 and 103.0 mW.

The cases differ in their mix, as the power by group shows (``make
power_groups`` on the peak and BIST runs of run 18, and ``make power_units``
by unit, whose tables are written to ``build/recon/power_units.rst``). The
clock network is traced in the final netlist from ``clk`` and ``hclk`` to
every register and macro clock pin: 2,685 tree buffers, the 312 clock gates
and the test clock multiplexer. Registers are the 11,989 scan flops (11,351 of
them behind a clock gate, counted by ``make power_units`` in run 18), and
combinational logic is every other standard cell.

===================== ================= ================= =================
Group (run 18)        Functional peak   BIST              Workload
===================== ================= ================= =================
clock network         15.41 mW, 14.9%   8.96 mW, 11.5%    15.40 mW, 15.0%
registers             39.44 mW, 38.1%   12.23 mW, 15.7%   39.10 mW, 38.1%
combinational logic   36.37 mW, 35.2%   8.60 mW, 11.0%    36.14 mW, 35.2%
macros                12.21 mW, 11.8%   48.12 mW, 61.8%   12.12 mW, 11.8%
total                 103.43 mW         77.92 mW          102.76 mW
of it leakage         0.022 mW          0.022 mW          0.022 mW
===================== ================= ================= =================

``power_groups`` reads the peak and BIST runs only, so the workload column is
the total row of the unit tables, which split the other two runs exactly as
``power_groups`` does.

At the functional peak both lanes run at full rate, and their registers,
logic and clock draw 91.2 mW against 12.2 mW in the macros. During BIST all
twelve macros are accessed every cycle and draw 35.9 mW more, while the rest
falls by 61.4 mW, so BIST's power is mostly the macros. The 62 clock gates of
release 1.4 (commits ``72f60f3`` and ``242d18d``) load the lanes' banks only
with the valid bits they serve. In BIST the five stage units of both lanes drew
13.9 mW in run 18, 12.0 mW of it in the two solvers (14.0 and 12.2 mW in
run 17), against 51.0 mW in run 13 before the gates.

Release 1.8 mends the pedestal tracker's RTL, which adds 92 flip-flops, and
its layout was built again from synthesis. Against run 17 the functional peak
fell by 0.31 mW. The logic draws 1.22 mW less, while the clock network draws
0.89 mW more and the registers 0.02 mW more. The cells cover 1,595,986 um2
in run 18 (1,595,854 um2 in run 17). The area by kind of cell was not made
again on run 17 or run 18. In run 16 the final layout had 8,076 um2 more of
repair buffers and 5,946 um2 more of hold buffers than run 15's (run record
of run 16, Area).

========================== ============== ================ ================
Figure (run 18)            Rail           Functional peak  BIST
========================== ============== ================ ================
Drop at peak (sign-off)    VDD            0.395%, 4.73 mV  0.322%, 3.87 mV
                           VSS            0.437%, 5.24 mV  0.351%, 4.21 mV
Drop at 1.25 x peak (own)  VDD            5.9 mV           4.8 mV
                           VSS            6.6 mV           5.3 mV
Current density at 1.25 x  VDD, Metal5    69% of the bar   54% of the bar
peak (own), worst segment  VSS, Metal5    67% of the bar   53% of the bar
========================== ============== ================ ================

Sign-off's limit on static drop at peak is 1.6%, and the specification's
limit at 1.25 times peak is 2% (24 mV). The functional peak sets the worst
drop (6.6 mV, VSS) and the worst current density, as in run 17 (6.5 mV and
70% of the bar). The current-density bar is 70% of each layer's DC limit, so
the worst segment carries 48% of its limit. Both worst segments are Metal5
straps near the south taps, and the vias reach at most 17% of the bar. Drop
and current are measured from the ten taps alone, by our own check on the
routed grid with each sign-off run's currents (run 18). In run 17 sign-off
read at most 0.44% (5.23 mV, VSS, functional) at the peaks. The grid is that
of release 1.2.

Memory BIST
-----------

Memory BIST passes in simulation on the final netlist: sign-off's gate-level
runs of ``+test=bist`` on the routed netlist of run 18 pass from three random
start states and from all ones, with ``bist_done`` high and ``bist_fail`` low
on good macros, as the RTL runs do.

Stuck-at test
-------------

The block is full scan. Every one of its 11,989 flip-flops is a scan flop on
one of eight chains of 1,498 or 1,499, and the twelve SRAMs are tested by the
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
patterns. Every pattern is loaded by 1,499 shift cycles at the 20 MHz shift
clock (50 ns) with ``scan_en`` high, which load all eight chains (a chain of
1,498 takes one padding bit first) and unload the previous pattern's response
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
Part of the set (release run 18)             Patterns  Test time at 20 MHz
============================================ ========= ======================
chain test                                   1         0.07 ms
transition patterns                          2,906     218.12 ms
stuck-at top-off (one reset, 134 capture)    135       10.20 ms
all                                          3,042     228.39 ms
============================================ ========= ======================

A transition pattern's time holds its 1,499 shift cycles, a shift period of
dead time on each side of its two pulses and the 7.299 ns between them. The
last unload is counted with the stuck-at part. The set takes 4,567,404 test
cycles, and the tester needs 4,559,958 bits per chain in, with as many
expected and masked bits out.

=========================================== ========= ===========
Test coverage (release run 18)              Collapsed Uncollapsed
=========================================== ========= ===========
stuck-at, the whole set (headline)          98.74%    98.26%
transition (section At-speed test)          85.13%    85.14%
=========================================== ========= ===========

Run 17's set had 2,972 patterns (221.50 ms), 2,834 of them transition
patterns, and read 85.18% and 85.31% of transition test coverage. In run 18
the transition patterns are the first to detect 394,143 collapsed stuck-at
faults (with the fault present in both pulses) and the chain test 86,584, so
the top-off set only searches the rest. The generator turns the clock gates
on in the fill of its stuck-at patterns (276 of the 312), since the gates of
release 1.4 decode their enables from step counters that a random load seldom
selects, and it searches a test that fits no pattern again under the values
of the patterns it conflicts with least.

Coverage
~~~~~~~~

The fault list has stuck-at-0 and stuck-at-1 on every input and output pin of
every standard cell with a logic function and on every macro pin bit, 687,198
faults in run 18 (685,570 in run 17). Fill cells and the antenna diodes have no
logic function and are left out. Equivalence collapsing joins the faults of a
fanout-free connection (a driver's output with the one pin it drives), the
controlling-value faults of AND, NAND, OR, NOR, buffer and inverter cells with
the matching output fault, and stuck-at-0 with stuck-at-1 on every pin of the
clock network, where either stops the clock. That leaves 507,597 collapsed
faults (run 17: 507,881). No fault is dropped by dominance.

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
Class (release run 18)                 Collapsed Uncollapsed
=====================================  ========= ===========
detected                               487,256   659,854
possibly detected                      1,229     1,470
undetectable: unused                   0         0
undetectable: tied                     12,980    13,831
undetectable: blocked                  0         0
undetectable: redundant                1,164     1,853
ATPG-untestable: held pins             197       267
ATPG-untestable: macros                4,734     9,886
not detected                           37        37
aborted                                0         0
all                                    507,597   687,198
=====================================  ========= ===========

=====================================  ========= ===========
Figure (release run 18)                Collapsed Uncollapsed
=====================================  ========= ===========
test coverage (headline)               98.74%    98.26%
test coverage, half credit for         98.87%    98.37%
possibly detected
fault coverage                         95.99%    96.02%
=====================================  ========= ===========

Run 17 read 98.75% and 98.26% of test coverage and 96.02% and 96.03% of
fault coverage, with 23 faults not detected.

Most undetectable faults are inherent in the design. Of the 11,851 registers
of run 16, 10,606 had no reset, and their reset pin was tied high, so its
stuck-at-1 fault can't be seen (most of the tied class). The chain test is the
first pattern to detect 86,584 collapsed faults (run 18; 86,349 in run 17). It
is credited only where the fault shows whatever the power-up state: a fault
that stops the clock of some flops is simulated with the frozen flop nearest
``scan_out`` starting at 0 and at 1 and every other flop unknown, and must
show in both runs. That moved about 2,250 faults on the clock tree and the
clock gates' clock pins from possibly detected to detected.

The test observers recover most of the faults that only the macros could
see. Counted before the layout, with the generator of release 1.1 on the
placed netlists, they add 6,107 detected faults and take 1,939 collapsed
faults (3,274 uncollapsed) out of the macro class, for 3,973 collapsed faults
of their own. From release 1.1's final netlist to run 12's, both with the
generator of run 12, the macro class falls from 6,918 to 5,001 collapsed
faults (14,828 to 11,466 uncollapsed), and test coverage rises from 98.24% to
98.69% collapsed and from 97.45% to 98.04% uncollapsed. The observers cost
734 cells and 13,984 um2 in synthesis (0.74%).

The rest of the macro class is on the macro pins themselves and on the read
path. The input pin faults and the hold buffers in front of the macro pins lie
beyond the observers' taps, and only the memory BIST tests them. The read
registers behind the macro outputs load unknown words in capture. A test-mode
path that loads each read register from its macro's observed inputs would
recover most of the read side. Most of the possibly detected faults (1,229
collapsed in run 18, 1,180 in run 17) hold a scan enable at 0 (on a flop, on a
clock gate or in the scan-enable tree), so that the register shifts in its
functional input, which is unknown where it depends on a macro output or on
such registers. Release 1.3's 17 clock gates bring their own scan enables into
this class. (In run 12, about 1,210 of the 1,233 were of this kind, 416 of
them the read registers.) Since release 1.5 the faults that disturb the shift
are simulated cycle by cycle through the whole pattern set, and ``make
patterns`` fails if one of them is stopped. In run 18 none of the 91,383 was
stopped, and 90,117 of them were detected (run 17: 90,723 and 89,520). The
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
faults on logic gates). A sample of faults (56 in run 18) drawn over every
stuck-at class with members is planted in one copy of the netlist, with the
macros as black boxes. Each fault the generator calls detected must change the
response of its detecting pattern, from both a power-up at 0 and at 1 for the
faults that disturb the shift. Each fault of another class must leave every
compared bit unchanged over all patterns, except a possibly detected fault,
which may go either way because the simulator's cell models resolve some
unknown values that the generator keeps unknown (``check_fault_sample``). The
pattern check fails on a netlist with one planted fault and on a chain test
with one flipped expected bit (``check_patterns_bad``). ``make check_stil``
reads the STIL back and compares its procedures, timing, loads, unloads,
inputs and outputs with the pattern file.

In run 18 all 3,042 patterns passed with 36,265,283 bits compared (run 17:
2,972 patterns and 35,199,486 bits), the delay sample agreed on 40 of 40 as
in run 17, and the STIL read back with 4,573,218 vectors (228.41 ms, run 17:
4,435,299 vectors and 221.52 ms). The fault sample agreed on all 56 of its
faults (run 17: 54).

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

In run 18 sign-off read +0.388 ns of setup at the slow corner and +0.107 ns of
hold at the fast corner in ``capture`` (run 17: +0.417 and +0.094 ns), on the
same worst paths as ``func``. Setup is on the enable of a clock gate in lane
1's solver, from its ``ahead_done`` register, and the path from lane 0's
solver issue banks into its transparency unit is 1 ps behind. Hold is on the
path from a record FIFO entry into lane 0's transparency unit, as in
``shift``. In run 17 setup was from lane 0's scale products into its
transparency unit, and hold from ``haddr`` into the AHB slave's address
register. Of the paths that only test mode enables, the observers'
exclusive-or trees came nearest in run 16, at +1.210 ns of setup from a host
write register into the template macro's observer (``make capture_paths``,
not made again on run 17 or run 18).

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
Class (release run 18)                 Collapsed Uncollapsed
=====================================  ========= ===========
detected                               453,597   559,870
undetectable: tied                     25,960    27,662
undetectable: redundant                1,617     1,970
untestable: macros                     3,928     8,202
untestable by launch-on-capture        74,998    88,944
aborted                                334       550
all                                    560,434   687,198
test coverage                          85.13%    85.14%
fault coverage                         80.94%    81.47%
=====================================  ========= ===========

No fault is unused, blocked or left not detected. The clock network holds
29,810 collapsed transition faults, of which 28,543 are detected (run 17:
29,634 and 28,380). Most of the faults untestable by launch-on-capture are on
the scan-enable and scan-data pins and their trees, on the resets held
inactive and behind the read registers, which load their macro's unknown word
at the launch edge. The full tables by unit are in
``transition_coverage.rst``.

The generator fills a transition pattern to keep the power of each edge down.
Every clock gate and macro that no target needs is shut in both pulses, except
the test observers' gates, which ``test_mode`` holds open, and the other bits
take the value that the launch edge would load into them. A pattern may draw
no more in its launch and capture cycles than the busiest cycle of the
functional peak run (specification, section Modes), so the test asks no more
of the supply than the function does. In run 18, by the estimate of ``make
launch_power``, 182 of the 2,906 transition patterns (235 of their 5,812
edges) drew more than the busiest functional cycle (110.35 mW), the worst 1.55
times (the capture edge of pattern 1596, 171.02 mW), so the aim is not met.
The three worst edges, all capture edges, reach 13.1 to 13.8 mV of static drop
each, and the envelope of all 235 edges reaches 21.9 mV (VSS), against the
limit of 24 mV. The check asks for a separate drop run of every edge above the
bar, so it fails on the other 232, which only the envelope covers. Run 17 did
not estimate the launch and capture power. In run 16, 202 patterns (263 edges)
were above the busiest functional cycle (109.52 mW), the worst 1.62 times,
with at most 14.0 mV for the three worst edges and 20.8 mV for the envelope.
