Interface of the reconstructor
==============================

The block ``recon`` is seen from outside through two sample streams, one record
stream, an AHB-Lite slave port and a few test and BIST pins. This page gives
every port and register, the protocol on each port, and the outcome wherever
two requests can meet on one address or resource. The arithmetic behind the
record fields is in the specification (Reconstructor specification, sections
Arithmetic and Tables).

All ports except the AHB-Lite group are synchronous to ``clk`` (137 MHz). The
AHB-Lite group is synchronous to ``hclk`` (50 MHz), which is asynchronous to
``clk``.

Ports
-----

Pins are placed on the north edge in this order, from west to east. Bus bits
are placed from bit 0 westward to the highest bit eastward.

=============== ===== ====== =====================================================
Port            Width Dir    Meaning
=============== ===== ====== =====================================================
``s0_data``     16    in     lane 0 sample stream word (header or sample)
``s0_chan``     4     in     lane 0 channel tag, read with the header word
``s0_sof``      1     in     lane 0 frame start, high on the header word
``s0_valid``    1     in     lane 0 word valid
``s0_ready``    1     out    lane 0 ready
``s1_*``                     lane 1, as lane 0
``rec_data``    64    out    record word
``rec_valid``   1     out    record valid
``rec_ready``   1     in     record ready
``hclk``        1     in     AHB-Lite clock
``hresetn``     1     in     AHB-Lite reset, active low
``hsel``        1     in     AHB-Lite select
``haddr``       16    in     AHB-Lite byte address
``htrans``      2     in     AHB-Lite transfer type
``hwrite``      1     in     AHB-Lite write
``hsize``       3     in     AHB-Lite transfer size
``hready``      1     in     AHB-Lite ready of the previous transfer
``hwdata``      32    in     AHB-Lite write data
``hrdata``      32    out    AHB-Lite read data
``hreadyout``   1     out    AHB-Lite ready out
``hresp``       1     out    AHB-Lite response (0 OKAY, 1 ERROR)
``clk``         1     in     main clock
``rst_n``       1     in     main reset, active low, asynchronous assertion
``test_mode``   1     in     test mode, static in each mode
``scan_en``     1     in     scan shift enable
``scan_in``     8     in     scan chain inputs
``scan_out``    8     out    scan chain outputs (driven only once the chains are stitched)
``bist_start``  1     in     starts memory BIST on a rising edge
``bist_done``   1     out    memory BIST finished
``bist_fail``   1     out    memory BIST found a fault
=============== ===== ====== =====================================================

Sample streams
--------------

A word moves on a rising edge of ``clk`` when ``sN_valid`` and ``sN_ready``
are both high. ``sN_ready`` comes from a register and never depends on
``sN_valid`` in the same cycle.

A frame is one header word followed by ten sample words. Gaps with
``sN_valid`` low may appear anywhere in a frame.

================ ===================== ============================================
Word             ``sN_data`` bits      Meaning
================ ===================== ============================================
header           ``[15:12]``           time slot (transparency table address)
header           ``[11:0]``            fine time inside the slot
header           ``sN_chan``           channel, 0 to 11
sample           ``[11:0]``            ADC code
sample           ``[13:12]``           gain code: 0 is gain 12, 1 is gain 6, 2 is gain 1, 3 is reserved
sample           ``[15:14]``           ignored
================ ===================== ============================================

A lane waits for a header after reset and after the tenth sample of each
frame. While it waits, a word with ``sN_sof`` low is accepted and discarded,
and the lane's discard counter counts it. While it expects a sample, every
word is taken as the next sample, and a word with ``sN_sof`` high sets the
frame's error flag.

``sN_ready`` is high while a sample is expected. While a header is expected,
``sN_ready`` is high only when all of these hold:

* at least 12 cycles have passed since the previous header was accepted,
* fewer than 8 fits of the lane are in flight or waiting in its record FIFO,
* the lane is out of reset and has finished recomputing its pedestal sums
  after reset,
* no memory BIST is pending or running.

So a lane takes at most one frame every 12 cycles, and a saturated stream with
no gaps gives exactly one frame every 12 cycles.

Record stream
-------------

A record moves on a rising edge of ``clk`` when ``rec_valid`` and
``rec_ready`` are both high. Once ``rec_valid`` is high, it and ``rec_data``
stay unchanged until the record moves.
While ``rec_valid`` is low, ``rec_data`` is undefined: it may hold any
value, and a receiver must not read it.

================ ====== ==========================================================
Bits             Width  Field
================ ====== ==========================================================
``[63]``         1      lane
``[62:59]``      4      channel
``[58:43]``      16     header word of the frame
``[42:21]``      22     energy, signed, saturated
``[20:9]``       12     pile-up amplitude, unsigned, saturated
``[8:6]``        3      pile-up position, 1 to 4
``[5:4]``        2      gain case
``[3]``          1      gain switch inside the window
``[2]``          1      lowest-gain saturation
``[1]``          1      table update in progress during the fit
``[0]``          1      frame error
================ ====== ==========================================================

The error flag is set by a reserved gain code, a channel of 12 or more, or a
sample word with ``sN_sof`` high. A record is sent for every accepted frame,
flagged or not.

Records of one lane leave in the order of their frames. Each lane has a
record FIFO of eight records. When both FIFOs hold a record, the lane that did
not send the last record goes first. After reset lane 0 goes first.

The record of a frame appears on ``rec_data`` with ``rec_valid`` high at most
72 cycles after the cycle in which the tenth sample was accepted, provided
``rec_ready`` was high while the records before it waited.

AHB-Lite slave
--------------

The slave answers a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
high. Only 32-bit transfers (``hsize`` = 2) to word-aligned addresses are
served. IDLE and BUSY transfers get an OKAY response with no wait state. The
slave inserts wait states (``hreadyout`` low) while a transfer crosses to the
``clk`` domain and back, and ends it with OKAY or with the two-cycle ERROR
response.

A transfer ends with ERROR when:

* its size is not 32 bits or its address is not word-aligned,
* its address is not in the map below,
* the ``clk`` domain is in reset when the transfer starts or before it ends
  (see Collisions for the first ``hclk`` cycles after ``rst_n`` falls and
  rises),
* it accesses a table while memory BIST is pending or running,
* it accesses the second half of a 32-bit or 16-bit table word.

A write to a read-only register is ignored and ends with OKAY.

One transfer is in flight at a time, and the next transfer waits until the
previous one has ended. With both domains out of reset and the clocks at their
rated frequencies, a register transfer has at most 7 wait states before its
response and a table transfer at most 13, whatever the phase between the
clocks. The counts include, for a transfer that follows the previous one at
once, the wait for the previous handshake to return to idle, and for a table
transfer up to 12 ``clk`` cycles for a lane's access.

Register map
~~~~~~~~~~~~

========== ============ ==== ============================================================= ==========
Address    Name         Type Fields                                                        Reset
========== ============ ==== ============================================================= ==========
``0x0000`` ``ID``       RO   ``[31:8]`` 0x524543, ``[7:0]`` fitted pulses (5)              0x52454305
``0x0004`` ``CTRL``     RW   ``[0]`` BIST start (writing 1 starts BIST, reads 0),          0
                             ``[8]`` reload done (writing 1 clears ``STATUS[3]``,
                             reads 0). A write that starts BIST leaves
                             ``STATUS[3]`` set, whatever bit 8 holds.
``0x0008`` ``STATUS``   RO   ``[0]`` BIST busy (from the start, including while the        0
                             lanes drain, until ``bist_done`` rises), ``[1]`` BIST done,
                             ``[2]`` BIST fail, ``[3]`` reload required,
                             ``[4]`` pedestal sums being recomputed,
                             ``[27:16]`` per-macro BIST fail flags
``0x0010`` ``THRESH0``  RW   ``[11:0]`` quiet threshold of gain code 0                     0
``0x0014`` ``THRESH1``  RW   ``[11:0]`` quiet threshold of gain code 1                     0
``0x0018`` ``THRESH2``  RW   ``[11:0]`` quiet threshold of gain code 2                     0
``0x0020`` ``RATIO0``   RW   ``[15:0]`` weight of gain code 0                              0x1000
``0x0024`` ``RATIO1``   RW   ``[15:0]`` weight of gain code 1                              0x2000
``0x0028`` ``RATIO2``   RW   ``[15:0]`` weight of gain code 2                              0xC000
``0x0030`` ``UPDATE0``  RW   ``[11:0]`` lane 0 per-channel update bits                     0
``0x0034`` ``UPDATE1``  RW   ``[11:0]`` lane 1 per-channel update bits                     0
``0x0040`` ``DISCARD0`` RO   ``[15:0]`` lane 0 discarded words, saturating                 0
``0x0044`` ``DISCARD1`` RO   ``[15:0]`` lane 1 discarded words, saturating                 0
========== ============ ==== ============================================================= ==========

Unused bits read 0 and ignore writes. A threshold of 0 makes no frame quiet
for that gain. A frame that is in the lane while ``RATIOg`` or ``THRESHg``
changes may use the old value for its first samples and the new value for the
rest. The per-macro fail flags of ``STATUS[27:16]`` are, from bit 16
upwards: lane 0 templates, Cholesky, pedestals of gain codes 0, 1 and 2,
transparency, then lane 1 in the same order.

Table window
~~~~~~~~~~~~

The twelve tables are mapped from ``0x8000``. A word's byte address is
``0x8000 + table * 0x1000 + lane * 0x800 + word * 8 + half * 4``.

===== ================= ======= ==========================================
Table Contents          Width   Halves
===== ================= ======= ==========================================
0     templates         64      half 0 is bits 31:0, half 1 is bits 63:32
1     Cholesky factors  64      as templates
2     pedestals, gain 0 16      half 0 only, bits 15:0
3     pedestals, gain 1 16      half 0 only
4     pedestals, gain 2 16      half 0 only
5     transparency      32      half 0 only
===== ================= ======= ==========================================

Tables 6 and 7 are not mapped. A write to half 0 of a 64-bit table goes to a
staging register. A write to half 1 writes the whole word, half 1 from
``hwdata`` and half 0 from the staging register, in one macro cycle, so a fit
never reads half a word. The staging register is shared by all tables and has
no reset. A read of either half reads the macro and returns that half. The
unused high bits of 16-bit words read 0.

Update bits
~~~~~~~~~~~

Software sets a channel's bit in ``UPDATE0`` or ``UPDATE1`` before it
rewrites any table word of that channel and clears it afterwards. While the
bit is set:

* the pedestal tracker makes no update for that channel,
* every fit of that channel that meets a cycle with the bit set, or with the
  channel's pedestal sums being recomputed, from the acceptance of its header
  to the formatting of its record, carries the update flag (record bit 1). A
  record that was formatted before the bit was set has read no new table word,
  so it leaves unflagged even if it still waits in the record FIFO.

When the bit changes from 1 to 0, the lane recomputes the channel's three
running sums from their histories (see the specification, section Pedestal
tracker).

Collisions
----------

============================================== ===============================================
Case                                           Outcome
============================================== ===============================================
host write and a fit's read of one table word  The fit reads the whole old word or the whole new
                                               word. Which one depends on the cycle; records of
                                               the channel carry the update flag when software
                                               follows the update-bit rule.
host write to a pedestal table while the       The host write waits until the update's last
tracker's read-modify-write on that table is   write has been made.
open
host access and a lane's access to one table   The lane goes first. The host waits at most 12
                                               cycles of ``clk``.
both lanes have a record at the arbiter        The lane that did not send the last record goes
                                               first.
BIST start during traffic                      After a rising ``bist_start``, a header can
                                               still be accepted at the ``clk`` edge that
                                               samples it and at the next edge. After a write
                                               of 1 to ``CTRL[0]``, one can be accepted up to
                                               the second ``clk`` edge after the edge that
                                               writes the register. Later headers are
                                               refused. Frames already accepted are fitted,
                                               and their records are sent before any macro
                                               switches to BIST. No record is lost or
                                               changed.
table access during BIST                       ERROR, with no access made. A write to half 0
                                               of a 64-bit table leaves the staging register
                                               unchanged.
``bist_start`` and ``CTRL[0]`` together, or a  One BIST run. A start during a run is ignored.
start during a run
access while ``rst_n`` is asserted             ERROR. From the third rising edge of ``hclk``
                                               after ``rst_n`` falls, the slave answers without
                                               waiting for the ``clk`` domain.
``rst_n`` asserted during a transfer           The transfer ends with ERROR, unless the ``clk``
                                               domain made its access before ``rst_n`` fell and
                                               the slave sees the acknowledge at the first or
                                               second rising edge of ``hclk`` after the fall. It
                                               then ends with OKAY, at the third edge at the
                                               latest. After an ERROR a write may or may not
                                               have been made.
``hresetn`` asserted during a transfer         The transfer is abandoned. A write may or may not
                                               have been made. The ``clk`` side acts on a new
                                               request only after it has seen the request low.
first ``hclk`` cycle after ``hresetn`` rises   The transfer is served normally.
first ``clk`` cycle after ``rst_n`` release    Sample ports are not ready until the pedestal sums
(after the synchronizer)                       are recomputed. A transfer whose address phase
                                               ends at the fourth rising edge of ``hclk`` after
                                               the ``clk`` domain leaves reset, or later, is
                                               served. At the third edge it is served or ends
                                               with ERROR, and before it ends with ERROR.
============================================== ===============================================

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer and one further flip-flop on ``clk``. The ``clk`` domain leaves
reset at the third rising edge of ``clk`` after ``rst_n`` rises. It must stay
low for at least 100 ns (five ``hclk`` cycles and 14 ``clk`` cycles), so that
the AHB side sees it through its own synchronizer and answers with ERROR. It
clears the lanes, the record FIFOs, the register file, the BIST controller and
the pedestal pointers. It leaves the table contents as they are: the registers
that drive the macros' inputs and their clock-gate enables are reset
synchronously, so a macro never sees a cut clock pulse or a changing address in
its input window. After the release each lane recomputes all its pedestal sums
from their histories (108 table cycles per lane) before its sample port becomes
ready.

``hresetn`` is used as it arrives, because the fabric releases it
synchronously to ``hclk``. It must stay low for at least two ``hclk`` cycles
(40 ns), so that the ``clk`` side sees it through its synchronizer. It clears
the AHB slave only. The lanes and tables go on, and the ``clk`` side drops a
pending access that it has not yet made.

Memory BIST
-----------

BIST starts on a rising edge of ``bist_start`` or on a write of 1 to
``CTRL[0]``. A ``bist_start`` that is already high when the ``clk`` domain
leaves reset starts nothing. The lanes stop taking headers, finish the frames
they hold and send their records. Each macro then switches to its BIST port
with an idle cycle on each side, runs March C- (w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; r0) on every word with solid data, and switches back the same
way. All twelve macros run at once. ``bist_done`` rises at the end and stays
high until the next start or reset, and ``bist_fail`` then shows whether any
macro failed. After the run, ``sN_ready`` can rise for a header from the
``clk`` edge after the one at which ``bist_done`` rises. ``STATUS[3]`` is set at
the start, because the test overwrites every table.

Test mode
---------

With ``test_mode`` high the AHB domain is clocked from ``clk`` through a clock
mux, the reset synchronizer of ``clk`` is bypassed, and ``scan_en`` shifts the
eight scan chains from ``scan_in`` to ``scan_out``. ``test_mode`` and
``scan_en`` must be low in functional use.

Every shift edge clocks the twelve macros with whatever enables the chains
hold, so after a scan test the tables hold arbitrary words. To leave test
mode, ``test_mode`` and ``scan_en`` fall while ``rst_n`` and ``hresetn`` are
low for their minimum lengths, and the tables must then be loaded as after
power-up. Software must not rely on ``STATUS[3]`` here, because ``rst_n``
clears it.

At-speed test
~~~~~~~~~~~~~

The transition-fault test loads and unloads the chains at the 20 MHz shift
clock, as the stuck-at test does, and fits two pulses of the functional clock
between the load and the unload while ``scan_en`` is low. The rising edge of
the first pulse launches the transitions and that of the second captures them
(specification, section Modes). The chip's clock controller and the tester
share the pins as below.

================== ================ ==============================================================
Pin                Driven by        In the at-speed test
================== ================ ==============================================================
``clk``            clock controller The tester's 20 MHz shift clock during the load and the unload.
                                    Between them, exactly two pulses taken from the functional clock
                                    source, with rising edges 7.299 ns apart and the functional
                                    clock's high time. Low at all other times.
``scan_en``        clock controller High during the load and the unload. It falls after the last
                                    shift edge of the load and at least 50 ns before the launch
                                    edge. It rises at least 50 ns after the capture edge, and the
                                    first shift edge of the unload comes at least 50 ns later.
``test_mode``      clock controller 1 for the whole test.
``hclk``           tester           Not needed in test mode. Held at 0, as in the stuck-at test.
``rst_n``,         tester           1 for the whole pattern.
``hresetn``
``scan_in``        tester           Load data at the shift clock, then held until the unload.
other inputs       tester           The pattern's values, held from the last shift edge of the load
                                    until the unload begins.
``scan_out``       tester           Compared during the unload, as in the stuck-at test.
other outputs      tester           Masked between the launch and capture edges.
================== ================ ==============================================================

The clock gates take their enables while ``clk`` is low, so ``clk`` must be low
whenever ``scan_en`` changes and for the low time of the functional clock
between the two pulses. No port path is tested at speed, but the block is
still timed in this mode with the functional ``clk`` budget on every port.
