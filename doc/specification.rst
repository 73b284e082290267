Reconstructor specification
===========================

The reconstructor fits the pulse amplitude of each calorimeter crystal from ten
digitized samples. It serves 24 crystals on two identical fit lanes of 12
channels each, and is one flat block (``recon``) in IHP SG13G2 at 137 MHz. Each
lane completes one fit every 12 cycles, which is 11.4 M fits/s against the
9.0 M fits/s that 12 channels need at a 750 kHz trigger rate. The records of
both lanes leave on one 64-bit stream. An AHB-Lite slave loads the tables, and
a BIST controller tests the twelve SRAM macros.

Ports, registers and the protocol on every port are given in the interface
description (Interface of the reconstructor). This page gives the pipeline, the
arithmetic, the table layouts, clocking, resets and test.

The fitted pulse count P is 5: one in-time pulse and four out-of-time pulses.
It sets the number of multiply-accumulators, the solver's storage and the
packing of the 64-bit table words into 12-bit fields. P is not reduced to save
area, because the specified function has five multiply-accumulators, one for
the in-time template (``T_0``) and four for the out-of-time templates (``T_1``
to ``T_4``).

The plan estimated the block at about 32,000 instances. The frozen netlist has
81,646 cells (77,087 without buffers and ties) and 11,755 flip-flops. The
solver accounts for most of the difference, because each of its five slots
holds the state of one fit and further multipliers work beside its loop. The
test observers of the macros (section Modes), added after the freeze, bring
the netlist to 82,380 cells (77,888 without buffers and ties) and 11,851
flip-flops.

Lane pipeline
-------------

Each lane has five stages.

======================== ====================================================================
Unit                     Job
======================== ====================================================================
``input_stage``          registers the stream, parses frames, flags gain switches, lowest-gain
                         saturation and errors, and gives the gain case after the last sample
``pedestal_tracker``     subtracts the pedestal of each sample's gain, weights the result by
                         that gain's ratio, and updates the pedestals from quiet frames
``normal_vector``        five multiply-accumulators that correlate the weighted samples with
                         the five templates and give the normal vector b
``tri_solver``           solves L L^T a = b by forward and back substitution through the stored
                         Cholesky factor of the channel and gain case
``transparency``         applies the laser transparency correction and formats the record
======================== ====================================================================

The solver's row step is a recurrence of five cycles: a two-stage multiply by
the newest solved value, a one-cycle subtract-and-select, and a two-stage
multiply by the reciprocal diagonal. One fit needs ten steps. Because a new
fit arrives every 12 cycles, the solver interleaves up to five fits, one in
each cycle of its five-cycle loop, and a new fit waits at most four cycles for
a free slot. Products that are not on the recurrence use further multipliers
beside it.

Latency budget
~~~~~~~~~~~~~~

The record must be on ``rec_data`` at most 72 cycles after the last sample of
its frame is accepted. The budget below spends 71. The accumulators are kept
in carry-save form and added out in one extra cycle after the tenth sample,
because a carry chain inside the accumulation loop did not fit the period.
In the testbench's workload run, with both lanes saturated and contending for
the record port, the largest latency seen is 67 cycles, since a fit rarely
waits the full four cycles for a solver slot.

============================================================== ======
Step                                                           Cycles
============================================================== ======
input register, flags, pedestal subtraction                    3
gain weighting (two-stage multiply)                            2
transfer to the fit region                                     1
template product (two stages), carry-save accumulation, add    4
wait for a free solver slot                                    4
forward and back substitution, ten steps of five cycles        50
transfer, transparency multiply (two stages), rounding         4
FIFO write, one lost arbitration round, output register        3
total                                                          71
============================================================== ======

The templates and Cholesky rows are read ahead of their use. The pedestal sums
and the transparency word are read when the header arrives. No table read sits
on the path after the last sample.

Arithmetic
----------

All values are two's complement integers. ``>>>`` is an arithmetic shift right
(rounding towards minus infinity). "mod 2^32" means that the value is kept as
32-bit two's complement with wrap-around. Every result below is exact as
written, so a model that follows these lines gives the same bits as the RTL.

Input flags
~~~~~~~~~~~

For the ten samples of a frame (i = 0 to 9), with code ``x_i`` and gain code
``g_i``:

* The effective gain ``e_i`` is ``g_i``, except that the reserved code 3 counts
  as 2.
* Gain switch: not all ``g_i`` are equal.
* Saturation: some sample has ``e_i`` = 2 and ``x_i`` = 4095.
* Error: some ``g_i`` is 3, or the channel is 12 or more, or a sample word had
  ``sN_sof`` high.
* Gain case: 3 if saturation is set, else the largest ``e_i``.

Pedestal subtraction and weighting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``S_g`` is the running sum of the pedestal history of the frame's channel for
gain ``g``, as read from table ``g`` at the frame's header (15 bits, eight
times the pedestal). ``R_g`` is register ``RATIOg`` (16 bits, unsigned).

* ``d_i = 8 * x_i - S_(e_i)``, 16-bit signed.
* ``w_i = (d_i * R_(e_i)) >>> 11``, 21-bit signed.

``w_i`` is in units of 1/16 count of gain 12. A ratio of 0x1000 is a weight of
one.

Normal vector
~~~~~~~~~~~~~

``T_j(i)`` is field j (bits ``12j+11`` to ``12j``, signed) of template word
``{channel, i}``. For j = 0 to 4:

* ``b_j = (sum over i of w_i * T_j(i)) >>> 6``, kept as 32-bit signed (it
  cannot overflow).

Triangular solve
~~~~~~~~~~~~~~~~

Row ``r`` of the factor (r = 0 to 4) is the Cholesky word at address
``((channel * 4 + gain case) * 5 + r) mod 256``. Its bits 11:0 hold the
reciprocal diagonal ``D_r`` (unsigned), and field ``k + 1`` (bits ``12k+23``
to ``12k+12``, signed) holds ``L(r, k)`` for k < r. The other fields are not
read. Two products are used. Each product is exact, and only the shifted
result is taken mod 2^32:

* ``mulL(l, v) = ((l * v) >>> 8) mod 2^32``
* ``mulD(d, v) = ((d * v) >>> 10) mod 2^32``

Forward substitution, for r = 0 to 4:

* ``y_r = mulD(D_r, b_r - sum over k < r of mulL(L(r, k), y_k))``

Back substitution, for r = 4 down to 0:

* ``a_r = mulD(D_r, y_r - sum over k > r of mulL(L(k, r), a_k))``

Sums are taken mod 2^32, so their order does not matter. ``a_0`` is the
in-time amplitude and ``a_1`` to ``a_4`` are the out-of-time amplitudes.

Transparency and record
~~~~~~~~~~~~~~~~~~~~~~~

The transparency word at ``{channel, time slot}`` holds the factor ``F`` in
bits 15:0 (unsigned, 0x4000 is one) and the slope ``K`` in bits 31:16
(signed). With ``t`` the fine time of the header (12 bits, unsigned):

* ``C = F + ((K * t) >>> 12)``, and ``C = 0`` where this is negative.
* ``E = (a_0 * C + 8192) >>> 14``, saturated to 22-bit signed.
* The pile-up position ``j`` is the j of 1 to 4 with the largest ``|a_j|``
  (taken as 32-bit unsigned, so ``|-2^31|`` is ``2^31``), the smallest j on a
  tie.
* The pile-up amplitude is ``min(|a_j| >> 8, 4095)``.

The record's fields are listed in the interface description.

Tables
------

Each lane has six single-port SRAM macros, each behind its own wrapper.

=============== =========================================== ======================= ====================================
Table           Macro                                       Address                 Word
=============== =========================================== ======================= ====================================
templates       ``RM_IHPSG13_1P_256x64_c2_bm_bist``         channel, sample (4 + 4) ``T_0`` to ``T_4``, 12 bits each
Cholesky        ``RM_IHPSG13_1P_256x64_c2_bm_bist``         see Triangular solve    ``D_r`` and ``L(r, 0..r-1)``
pedestals g     ``RM_IHPSG13_1P_256x16_c2_bm_bist`` (three) channel, slot (4 + 4)   slots 0 to 7 history, slot 8 sum
transparency    ``RM_IHPSG13_1P_256x32_c2_bm_bist``         channel, time slot      ``F`` and ``K``
=============== =========================================== ======================= ====================================

Addresses are ``{channel, low}`` with the channel in bits 7:4. At P = 5 the
Cholesky table uses 240 of 256 words. Read data appears about 5.2 ns after the
clock at the slow corner, so every read data bus goes straight into a register
beside the macro. Read data is valid in that register two cycles after the
cycle in which the read was requested.

Access schedule
~~~~~~~~~~~~~~~

The lane's accesses come first. The template table is read 10 times per
frame, once for each sample. The Cholesky table is read 8 times per fit: rows
0 to 4 on the way forward and rows 3, 2 and 1 on the way back, because row 4
stays in the solver slot and the reciprocal diagonals are kept from the
forward pass. The pedestal tables are read once per frame, and twice more
with two writes on a quiet frame, and the transparency table once per frame.
Host accesses take the free cycles and wait at most one frame slot (12
cycles). A 64-bit host write is collected in the staging register and written
in one macro cycle.

Pedestal tracker
~~~~~~~~~~~~~~~~

Each pedestal table holds, for each channel, a history of eight baselines in
slots 0 to 7 (bits 11:0, bits 15:12 written as 0) and their running sum in
slot 8 (bits 14:0, bit 15 written as 0). The tracker reads only these bits and
ignores the bits above them. Slots 9 to 15 are not used. The lane keeps a
3-bit replacement pointer for each channel and gain, cleared by ``rst_n``.

A frame is quiet for gain ``g`` when all ten ``g_i`` equal ``g`` (so no
reserved code), ``THRESHg`` is not 0, every ``x_i`` is below ``THRESHg``, and
the channel's update bit is clear. Its baseline is
``B = (x_2 + x_3 + ... + x_9) >> 3``. The update then reads the sum ``S``
and the history word ``H`` at the pointer ``p``, writes ``B`` to slot ``p``,
writes ``(S - H + B) mod 2^15`` to slot 8, and advances ``p`` by one (mod 8).
Only table ``g`` changes. The read-modify-write is open from its first read to
its last write, and host writes to that table wait meanwhile. The quiet test
uses the update bit as it stands in the cycle after the tenth sample is
accepted. Frames of channels 12 to 15 have no history and are never quiet. A
frame whose error flag comes only from a sample word with ``sN_sof`` high can
still be quiet.

A frame's sums include the update of every earlier quiet frame of its lane.
When frames of one channel follow each other closely, the update of the first
may not be written when the second reads its sums at its header, so the
tracker forwards the new sum in that case.

The running sums are recomputed from the histories (``S = sum of the eight H``
mod 2^15) for every channel after ``rst_n`` is released, before the sample
port becomes ready, and for one channel each time its update bit changes from
1 to 0. The recomputation of one channel takes nine cycles of each of the three
pedestal tables, and uses their free cycles. Quiet frames of the channel go on
meanwhile, and the new sums include their updates. A frame subtracts the
sums that it read at its header from all ten samples, even when the
recomputation writes its channel's sums during the frame; the frame's update
and the sum that it forwards to a next frame of the channel then start from
the recomputed sums. With no other recomputation
pending or running, a channel's recomputation ends at most 45 cycles after the
``clk`` edge that makes the clearing write, under any traffic that the
interface allows. Otherwise the channels are recomputed one at a time, lowest
channel first, and each takes at most 42 cycles from its start.

Record FIFOs and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes its records into its own FIFO of eight entries. A lane takes
a new header only while the fits in flight and the records in its FIFO number
fewer than eight, so back-pressure on the record port never drops a record.
A round-robin arbiter drains the two FIFOs onto the record port.

A fit counts from the acceptance of its header until its record leaves on the
record port. With a saturated stream a fit lives at most 11 + 72 = 83 cycles,
so at most seven fits of a lane are alive at once, and eight entries let the
lane keep its 12-cycle rate with one record waiting at the arbiter.

Clocks
------

=========== =========== ================ ================================================
Clock       Port        Period           Domain
=========== =========== ================ ================================================
``clk``     ``clk``     7.299 ns         lanes, tables, register file, BIST, record and
                                         sample ports
``hclk``    ``hclk``    20 ns            AHB-Lite slave
=========== =========== ================ ================================================

The two clocks are asynchronous. An AHB transfer crosses to the ``clk`` domain
by a four-phase request and acknowledge handshake, each through a two-stage
synchronizer. The address, write data and read data are held in registers
without reset, stable while they cross, and one transfer is in flight at a
time. Each domain's reset state also crosses to the other side through a
two-stage synchronizer. The other domain's reset clears its first stage only,
so the logic behind it sees the reset state change on its own clock's edges.

Clock gates are ``sg13g2_slgcp_1`` cells behind a wrapper, with the test enable
on ``scan_en``. They gate every register bank that has an enable: each solver
slot's state, the accumulators, the pedestal tracker's replacement pointers,
write data, recomputed sums and quiet-frame registers, the discard counters,
the record FIFOs, the configuration registers, the BIST sequencer and collars
and the macros. Each macro's ``A_CLK`` and ``A_BIST_CLK`` come
from one gate that opens on any access. The macros are clocked about 0.6 ns
ahead of the registers around them, which helps the read path and covers most
of the macros' input hold requirement.

Modes
-----

=========== ============================ =============================================
Mode        Clocks                       Conditions
=========== ============================ =============================================
``func``    ``clk`` 7.299 ns,            ``test_mode`` = 0, ``scan_en`` = 0
            ``hclk`` 20 ns
``bist``    as ``func``                  memory BIST running on all twelve macros
``shift``   ``clk`` 50 ns                ``test_mode`` = 1, both domains on ``clk``
``capture`` ``clk`` 7.299 ns between     ``test_mode`` = 1, ``scan_en`` = 0
            the launch and capture edges
=========== ============================ =============================================

In test mode the reset synchronizer of the ``clk`` domain is bypassed, so
``rst_n`` reaches the registers directly, and the AHB domain runs on ``clk``
through the test clock mux. All flip-flops therefore shift on one clock and no
chain needs a lockup latch. The eight scan chains are stitched after placement
and balanced to within one flip-flop, since test time follows the longest
chain.

In a capture cycle the macros are black boxes, so the logic that only feeds
their inputs could not be observed. Each macro therefore has a test observer
(``test_observer``) in its wrapper. In test mode its address, write data,
read, write and access enables, clock-gate enable and the BIST port's enable,
select, write, read, address and data bit are folded by exclusive-or into an
eight-bit signature register, input bit i into signature bit i mod 8, so the
bits of one address or data word never share a signature bit. The register is
clocked through its own clock gate, whose enable is ``test_mode``, so in
functional and BIST mode it never toggles and nothing reads it. Its 96
flip-flops in all are scan flops like the rest. The read path is not touched:
the read data still go straight into the register beside the macro.

At-speed test
~~~~~~~~~~~~~

The transition-fault test is launch-on-capture (broadside). The chains are
loaded at the shift clock as for the stuck-at test, and then ``scan_en`` falls.
After at least one shift period without a clock edge, the chip's clock
controller gives ``clk`` two pulses of the functional clock. The first rising
edge (launch) loads every register whose gate is open with the functional
response of the loaded state, and the second (capture) samples the transitions
that the launch set off. ``clk`` then stays low for at least one more shift period before
``scan_en`` rises, and the chains are unloaded at the shift clock while the
next pattern goes in. Since ``scan_en`` never changes near a fast edge, its
paths are timed in ``shift`` alone. The waveforms and the share of the clock
controller and the tester are given in the interface description (section
Test mode).

The tester holds every input from the last shift edge of the load until the
unload begins, and it strobes no output between the launch and capture edges,
so no port path is tested at speed. The ``capture`` constraints still give
every data and reset port the functional ``clk`` budget and no port a false
path. This
includes the AHB-Lite ports and the held resets, because their own budget on
``hclk`` would not fit the ``clk`` period that clocks the AHB domain in test
mode.

In both pulses the test-mode parts of the block act as follows.

====================== ==================================================================
Part                   Launch and capture pulses
====================== ==================================================================
clock gates            Their test enable is ``scan_en``, which is low, so each gate
                       follows its functional enable. The gate's latch takes the enable
                       while ``clk`` is low, so the enable of the capture edge comes from
                       the launched state.
test clock mux         It passes ``clk``, so the AHB slave runs on ``clk``.
resets                 The ``clk`` domain's reset synchronizer is bypassed and ``rst_n``
                       and ``hresetn`` are held inactive. The synchronizers of the
                       request, the acknowledge and each domain's reset state are
                       ordinary registers on ``clk``.
macros                 They are black boxes with unknown outputs. A macro is clocked only
                       at an edge with an access on one of its two ports, and its read
                       register loads an unknown word at every edge where the read-pending
                       bit is set.
test observers         Their gate's enable is ``test_mode``, so every signature register
                       loads at both edges, the second time with the fold of the macro
                       inputs that the launch changed.
====================== ==================================================================

The paths that are new at speed are those that only test mode enables. These
are the AHB slave's own paths and its crossings to and from ``clk``, which must
meet one ``clk`` period instead of an ``hclk`` period or the handshake, and the
observers' exclusive-or trees, whose registers have no clock outside test mode.
The other paths between the two edges are the functional paths of ``func``.

Every pin of the stuck-at fault list carries a slow-to-rise and a slow-to-fall
fault, and the classes and test coverage are reckoned as for the stuck-at test
(Integration notes, section Stuck-at test), except that transition faults
collapse only through buffers, inverters and fanout-free connections. A
transition that no loaded state can launch in one functional cycle, or that
only a changing input or a strobed output could test, is ATPG-untestable by
this method and stays in the denominator. This class is large, because the
scan-enable and reset pins of every flip-flop and the test enables of every
clock gate hold still in both pulses, and a transition on a scan-data pin is
never captured while ``scan_en`` is low. The ceiling of transition test
coverage is therefore computed from the netlist first, and the aim of 85%,
collapsed and uncollapsed, is judged against it. The read registers beside
the macros launch nothing known, since at the launch edge each keeps its
loaded word or takes its macro's unknown output, so the logic that only they
launch joins the macro class. The clock network's pins pulse in both cycles,
so they follow one rule: a clock pin slow to rise misses the launch edge of
the registers behind it, and one slow to fall misses their capture edge. The pattern set is the chain
test, then the transition patterns, then stuck-at patterns for the faults that
the transition patterns leave.

The supply grid was sized for the functional peak, so the launch and capture
cycles of a pattern must draw no more than the busiest cycle of the
testbench's functional peak run (``+test=peak``). The count takes the register
banks whose gates open, the flip-flops that change and the macro accesses, in
both cycles. The fill of the transition patterns therefore keeps every macro's
read, write and BIST select low and closes every gate that no targeted fault
needs. Note that the fill sets only the loaded state, while the enables of the
capture edge follow from the launched state, and that the twelve observer
gates are open in both pulses whatever the fill.

Memory BIST
-----------

The BIST sequencer broadcasts each March C- element over a pipelined bus to a
collar beside each macro. The collar generates the address and data, drives
the macro's own BIST port (``A_BIST_*``), compares the registered read data
one cycle later and keeps a sticky fail flag. Entry and exit are described in
the interface description. During entry and exit each collar switches
``A_BIST_EN`` only when its macro has been idle for a cycle and stays idle for
a cycle after, as the macro's datasheet requires.

Resets
------

The behaviour and minimum length of ``rst_n`` and ``hresetn`` are given in the
interface description (section Resets). Registers that drive a macro's inputs
or its clock-gate enable have a synchronous reset or none, because an
asynchronous reset inside the macro's input window (up to 1.05 ns after its
clock at the slow corner) could change the address under a running access.
