Floorplan
=========

The block is a rectangle of aspect 1.3 with its long side north. Every signal
pin sits on the north edge and the supply enters at ten taps on the south
edge. Inside, four rows of SRAM macros separate three logic bands, and lane 0
takes the west half and lane 1 the east half, mirrored.

The figures on this page come from the placement of the RTL at commit
``ebdde0d`` (run record "First placement on the designed floorplan"). The
floorplan script computes every size from the synthesized netlist, so the
figures move with the RTL.

Size
----

Synthesis at the slow corner gives these counts for the whole block.

======================== ========= ======= ============
Unit (both lanes)        Cells     Flops   Area (um2)
======================== ========= ======= ============
``tri_solver``           37,658    5,046   563,197
``normal_vector``        17,511    2,018   251,574
``pedestal_tracker``     9,320     1,234   135,307
``transparency``         9,318     732     118,500
``input_stage``          581       282     16,851
``lane_tables``          3,514     960     70,524
record FIFOs, arbiter    2,013     1,108   64,369
AHB slave, registers,    1,598     374     29,158
BIST, top
total                    81,513    11,754  1,249,477
======================== ========= ======= ============

The areas are of standard cells only. The twelve macros add 640,462 um2.

The plan expected about 32,000 instances and 5,750 flops. The frozen netlist
(RTL of ``d8fb879``) has 81,646 cells, 77,087 of them without buffers and
ties, and 11,755 flip-flops. The solver is the main difference, because each
of its five slots holds the partial sums, the solved values, the saved
reciprocal diagonals and a read-ahead row (about 460 flops), and five 13 x 32
two-stage multipliers work beside the loop in each lane. The 77,087 cells are
under the sign-off ceiling for the synthesized netlist, which is 1.5 times the
limit of 64,000 cells with buffers and ties left out. The test observers added
after the freeze (commit ``a1efe5e``) bring 734 cells, 96 flip-flops and
13,984 um2 more. The outline stays frozen, and the final utilization rises
from 53.3% to 53.8%. With the clock gates of release 1.3 (commit ``747ab2b``)
synthesis gives 457 fewer cells and 3,435 um2 less, of which the pedestal
trackers account for 255 cells. The 62 clock gates of release 1.4 (commits
``72f60f3`` and ``242d18d``) add 507 cells and 6,612 um2 in synthesis. The
final layout of run 15 has 1,582,609 um2 of cells and a utilization of 54.16%
(run 14: 1,628,504 um2 and 55.28%). The floorplan check's utilization, against
53% and 1.5 points, passes again on it, where it failed on run 14.
``make area_by_kind`` splits the cell area of each final layout by kind of
cell. The repair buffers and the hold buffers account for most of the
45,895 um2 that release 1.5's flow saves:

=================== ============ ============
Cells               Run 15 (um2) Run 14 (um2)
=================== ============ ============
flip-flops          753,480      753,537
logic               688,367      694,327
repair buffers      84,279       115,300
clock tree          41,595       43,564
clock gates         9,500        9,500
hold buffers        2,781        9,039
port buffers        2,186        2,840
antenna diodes      419          397
total               1,582,609    1,628,504
=================== ============ ============

We keep P = 5 because the specified function has five multiply-accumulators,
one for the in-time template and four for the out-of-time templates. Going to
P = 4 would drop an out-of-time pulse from the fit, which changes the function
and not only the size. We have not synthesized the block at P = 4. As an
estimate, ``normal_vector`` and ``tri_solver`` hold 55,255 of the 81,646 cells
of the frozen netlist (68%), and if both shrink in proportion to P the block
would have about 70,600 cells at P = 4. That estimate keeps the 12-bit fields.
Packing four 16-bit coefficients into each table word instead would widen
every template and solver multiplier by a third and take back part of the
saving. P = 6 does not fit the Cholesky table (288 words) or the latency bound
(80 cycles).

Outline
-------

The core area is the cell area, the growth of each flip-flop into its scan
twin, 8% for placement's buffers, and the macros, divided by the target
utilization of 53%:

* cells 1,249,477 um2, scan growth 170,612 um2, with 8%: 1,533,696 um2
* macros 640,462 um2
* core (1,533,696 + 640,462) / 0.53 = 4,102,000 um2, so 2,310.24 x 1,776.60 um
  at aspect 1.3 after snapping to whole sites and rows

The die adds a 10.08 um margin at the east and west edges and 11.34 um (three
rows) at the south and north edges, which gives 2,330.40 x 1,799.28 um, or
4,193,042 um2. Its width is kept to a multiple of 0.1 um so that the taps at
fifths of the width lie on the manufacturing grid.

These figures were derived once, from the netlist of the RTL freeze, and are
now fixed in the flow's settings: the core is 4,813 sites by 470 rows. The
floorplan stage builds exactly this outline whatever netlist it reads, so a
later synthesis, a resize or an ECO must fit the same die, and the floorplan
check fails on any other die or core. The stage still reports the utilization
that its netlist gives (53.0% for the frozen netlist).

Macro rows
----------

From south to north, with the origin at the core's lower left corner:

================= ================ ================ =========== ==================
Row               Lane 0           Lane 1           y (um)      Pins face
================= ================ ================ =========== ==================
Cholesky          MX, x 10.08      R180, x 1535.52  11.34       north (fit band)
templates         R0, x 10.08      MY, x 1535.52    922.32      south (fit band)
transparency      R0, x 10.08      MY, x 1903.68    1232.28     south
pedestals 0, 1, 2 MX, x 10.08,     R180, x 2083.20, 1353.24     north
                  266.88, 523.68   1826.40, 1569.60
================= ================ ================ =========== ==================

The logic between the rows is split 500 : 120 : 200, which gives a fit band of
794 um, a transparency band of 190 um and a north band of 317 um. The plan's
450 : 120 : 250 left the fit band packed to 68% once both lanes' solvers and
multiply-accumulators were held in it, against about 35% in the north band
(release 1.3). The fit band holds each lane's solver above its Cholesky macro
and its multiply-accumulators below its template macro, so the 64-bit words of
both tables stay inside it. Only the weighted samples, the amplitudes, the
records, the table access bus and the BIST bus cross a macro row.

Units
-----

Each of the five stage units of a lane is placed whole in one band, so that
no unit has cells on both sides of a macro row:

===================== ============================================================
Unit                  Place
===================== ============================================================
``normal_vector``     the top 210 um of the lane's half of the fit band, under
                      its template macro and beside the template's read strip
``tri_solver``        the rest of the lane's half of the fit band, above its
                      Cholesky macro and beside the Cholesky's read strip
``transparency``      the lane's half of the transparency band, under and beside
                      its transparency macro
``input_stage``,      the north band above the pedestal macros' read strips
``pedestal_tracker``
===================== ============================================================

Global placement holds each unit in its region, and each macro's read
registers in a 40 um strip along its pin edge. The unit regions are removed
once global placement ends, because the legalizer and the repairs keep every
cell that is not a member out of a region, and a buffer on a net inside a unit
would otherwise land outside it. Legalization then moves the unit cells only
locally. The table wrappers' read registers, collars and observers stay
beside their own macros, and the other units (record FIFOs, register file,
AHB slave, BIST sequencer) fill the channels between the macros.
``make check_crossing`` counts the stage units' cells on each side of every
row and fails on any unit that has cells on both sides. The repairs after
placement can move a unit's inverters and buffers across a row, next to the
loads they drive. In run 14 the setup repair of the global-route stage did so
with 26 cells of the solvers and transparency units, and four stage units were
split on the final layout. Since release 1.5 the clock-tree stage repairs hold
only, the global-route stage repairs setup by sizing and pin swaps without new
buffers, and both stages and every routed repair round return a stray unit
cell to its unit's side of the row before legalization. A repair cell whose
driver and loads all belong to one unit counts as that unit's. In run 15 no
cell had to be returned, and the check passes on the final layout with no
split unit.

Every macro has a 10 um keep-out, and the pedestal macros stand 20 um apart.
Orientations are R0, MX, MY and R180 only, so the macros' Metal4 supply pins
stay vertical and the Metal5 straps cross them.

Pins
----

The 227 signal pins are on Metal4 at a 2.88 um pitch, in the frozen order of
the interface description. Each group is centred over the logic it serves:

============== ============ =================================
Group          Centre       First pin x (um)
============== ============ =================================
lane 0         25% of width ``s0_data[0]`` at 555.96
lane 1         44%          ``s1_data[0]`` at 994.91
records        58%          ``rec_data[0]`` at 1256.42
AHB-Lite       77%          ``hclk`` at 1657.92
clock, test    93%          ``clk`` at 2126.92
============== ============ =================================

Scan
----

All 11,851 flip-flops, the 96 of the test observers included, are swapped to
scan flip-flops after the floorplan and stitched after global placement, by
location, into eight chains of 1,481 or 1,482 flip-flops. No chain ends on the first stage of a synchronizer.
``scan_en`` reaches the flip-flops and clock gates through a buffer tree with
a fanout of at most eight.

Power grid
----------

Each rail enters at five taps on TopMetal1 along the south edge, at
x = (k + 0.5) W / 5, with VDD and VSS of each pair side by side. The block has
no other supply pins and draws nothing on TopMetal2.

================= ===================================================================
Layer             Use
================= ===================================================================
Metal1            followpins on every row
Metal5            a 1.38 um strap over every rail of its own net, cut down to it every
                  5 um, and straps across each macro's Metal4 supply pins
TopMetal1         twelve strap pairs of 12 um per tap pitch, with via stacks of six
                  columns down to Metal1
================= ===================================================================

The Metal5 straps are narrower than 1.4 um, so each connection to the rail
below needs a single cut only. The first grid joined wide Metal5 straps to the
rails with via arrays along their whole length, whose pads walled off Metal2
to Metal4 (run 01).

The grid generator places these single-cut stacks every 5 um from where each
rail starts, so most of them, with their minimum-area patches on Metal2 to
Metal4 (0.2 x 0.72 um on Metal2), stood off the Metal2 tracks. The router's pin
access, which is fixed before routing, then left signal pads 0.125 um from a
patch end (runs 04 and 06). The grid stage therefore moves every stack onto the
nearest Metal2 track. Once the cells are placed, the routing stage moves each
stack off any track that a signal pin reaches within 0.2 um and 0.8 um of the
rail, by at most three tracks, and leaves out a stack that finds no free track.
In the layout of release 1.2 (run 12) 34,509 of the 177,805 stacks moved and
573 were left out, and the router left no marker (runs 07 to 09 show the
steps).

We sized the grid for a vectorless estimate of 281 mW, at which the placed
design dropped about 1.9% from the taps. The specification's two peak cases
draw far less: 103.1 mW at the functional peak (both lanes at full rate with a
gain switch in every frame and the host writing tables back to back) and
77.1 mW during BIST (run 15; run 14: 104.8 and 78.0 mW). The earlier
figures of 40.7 and 42.4 mW (run 06) were averages over whole runs, most of
them spent loading tables, so they understated both peaks and the conclusion
that BIST is the higher case did not hold. At the peaks sign-off measured at
most 0.48% (5.73 mV, VSS, functional) of static drop, against the
specification's 1.6% (run 15; run 14: 0.45% and 5.35 mV). Our own check at 1.25
times each case reads a worst drop of 7.2 mV (VSS) against 24 mV, and a worst
current density of 69% of the 70% bar (48% of the limit) on a Metal5 strap near
the south taps, with the vias at most at 17% of the bar (run 15; run 14: 6.7
mV, 70%, 49% and 17%). The functional peak sets both, as in run 14. The Metal5
straps near the taps therefore set the grid's margin at these peaks.

Clock tree
----------

``clk`` drives 11,851 flip-flops and the twelve macros, and the AHB domain runs
behind the test clock mux. Placement leaves a clock gate near its enable logic,
often some hundred microns from the registers it clocks, and the tree builder
would pad every other branch to match a gate that it moves. Before the tree is
built, every gate but the macros' is therefore moved to the median of its loads
(296 gates in run 15, moved 71,056 um in all). The tree is built with clusters of
at most eight sinks, because the library's fanout limit of eight holds on clock
nets too. It uses no ``sg13g2_buf_1``, and it has a cell at least every 300 um,
since the upper nets of a gated tree whose unit lies on both sides of a macro
row route round the macros with twice their estimated wire. Every register lies
behind the trunk from the ``clk`` pin to the first branch, so the trunk's
buffers are then set to ``sg13g2_buf_16``, which takes insertion delay off the
whole tree. Leaf buffers that the builder made ``sg13g2_buf_8`` are set to
``sg13g2_buf_4``, and a leaf whose loads then miss the slew aim gets its size
back (five trunk buffers, 687 leaves set down and 7 of them restored in run
15).

After the tree each macro's clock gate is moved onto an earlier net of the free
``clk`` tree (never behind another gate), so the macros are clocked 0.49 to
0.67 ns ahead of the mean register arrival at the slow corner (run 15; run 14:
0.25 to 0.67 ns). That gives the 5.2 ns read path the same margin and covers
most of the macros' input hold. The rest is padded in the routed repair: each
macro input and each first register behind a scan input with less than
0.12 ns of hold at the fast corner gets a delay cell (33 in run 15). Every
other end is repaired to the 0.05 ns hold margin alone, at global route and in
the routed rounds.

With each stage unit in one band, the tree builder's nets keep to their
bands. After the tree, a load of the free tree whose net reaches across a row
to loads on the other side of a row's macro moves to a tap in its own band
with the nearest arrival (two in run 15, five in run 14), and the macros'
clock gates take taps in their own band only, so no clock net passes a row's
macros (``make check_crossing``). Nets in the open channels between two macros
of a row, such as those of the register file, are counted apart. After global
routing each clock load whose path along the guides is longer than 900 um
would get a chain of repeaters, one for each further 700 um, placed clear of
the macros. None was needed in runs 13 to 15 (29 in run 12), and nothing
would balance the tree again after one.

================================= ========= ========= =========
Mean clock arrival (sign-off)     Slow      Typical   Fast
================================= ========= ========= =========
run 15                            2.52 ns   1.59 ns   1.08 ns
run 14                            3.57 ns   2.22 ns   1.44 ns
================================= ========= ========= =========

The tree stage built 2,751 buffers in 18 levels and removed the 14 of them
left without loads (run 14: 2,775 in 21 levels, 18 removed). Sign-off read a
skew of 0.42 ns, 0.22 ns among the port registers of the functional modes (at
most 0.5 ns) and 0.23 ns in shift mode (at most 1.5 ns), and a clock-pin slew
of 120 ps at the typical corner (run 15; run 14: 0.62 ns, 0.11 ns, 0.47 ns and
116 ps). The flip-flops' late arrivals at the slow corner spread over
0.549 ns in run 14's views (integration notes, Clock insertion), and run 15's
views were not written yet.
The constraints limit the slew on clock paths to 0.25 ns, and the flow aims at
0.2 ns at the slow corner, first on the estimated wires after the tree stage,
then on the routed ones in each routed repair round and in the ECO stage. Our
own check, on the routed extraction, reads at most 0.188 ns at the slow corner
over every clock pin (run 15; run 14: 0.204 ns).
