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

``make views`` writes the hand-off views into ``build/recon/views/``: the GDS,
the LEF abstract, Liberty timing models for each mode at the slow, typical and
fast corners, the final netlist, the SPEF of each corner and the constraints
of each mode. Each corner's model is written in a session of its own, from
constraints without the input driving cells, so the top level adds its own
drivers. The models leave out the block's exceptions with ``-through`` or
``-to``, so they can be tighter than the block. The ``func`` and ``bist``
models are equal, since the two modes are constrained alike.
