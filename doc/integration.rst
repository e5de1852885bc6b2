Integration notes
=================

``attr_interp`` is one flat block that the shader core instantiates once, in an L around the tile color buffer.
This page gives the shader-core integrator what the block delivers and what it expects from the chip. Port
behaviour and formats are in the attr_interp specification and the attr_interp interface document, and the
floorplan and grid in the floorplan document.

Every section but the last describes release 4.2. It is release 4.1 with a new vertex store, laid out anew. The
four vertex banks form two vertex buffers of 1024 words, one for each bank pair, and the triangle RAM two buffers of
128 records. Tile blocks take the buffers in turn, so setup reads one pair while the decoder fills the other,
whichever vertices the records name, and the write queues and ring pointers of release 4.1 are gone. Its figures
come from its sign-off run, ``make -k signoff THREADS=8`` in a clean checkout at 4e0dc0f (run G2), which ended in
SIGNOFF PASS, and the project's scripts in ``make signoff`` all passed on the same database. A figure marked "run
G2" was printed by that run, and one marked "run G2's build" was read from the reports of that build. Release 4.2
keeps release 3.0's outline, macros, pins, supplies, grid and constraints, and its clock tree, timing models and
figures are its own.

For the integrator nothing changes at the pins, and the timing models are new. The vertex buffers are seen at the
ports only in the sustained rate and in one more wait at a tile header, which is taken only once setup has read the
last block in the buffer that the new block will fill. That wait needs no release from the rasterizer
(specification, Residency and admission). Release 4.1 started tiles late on sustained streams of four-quad
triangles whose records name only the vertices of one bank pair (at K = 2, only even or only odd vertices), and
release 4.2 keeps one beat a cycle on them (design review, Large blocks against setup's reads). In run G2's build
every one of the fourteen sustained runs among sign-off's extra benches measured a window ``lane_throughput`` of
1.000 on the RTL, three of them with corners drawn from the whole block and two with corners from one bank pair,
and in run G2 all fourteen passed on the final netlist.

Release 3.0's figures are in its release notes and the release history. The last section gives releases 4.1 and 4.0
briefly, and the larger box, other pin coordinates and other clock arrivals of releases 1.0 to 2.0.

Views
-----

``make views`` writes every view from the final database of the flow into ``build/views/``. The abstract and the
three timing models carry the release in their names and are committed in ``views/``. Their first line names
``make views`` and commit 48cfd97, the last commit that changed the layout's sources. ``make signoff`` builds
these four before its sign-off run, and sign-off's ``rebuilt`` check holds the committed files equal to the ones
just built (the abstract byte for byte, the models to 1% or 0.5 ps). In run G2 it passed on 4 of 4. The abstract
equals release 3.0's (``views/attr_interp-3.0.lef``) below its first line, which ``make abstract-check`` confirms
in every sign-off, run G2 included. The other views are large and are rebuilt from the committed files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - how it is built
     - committed
   * - ``attr_interp-4.2.lef``
     - abstract: the bounding box as ``SIZE``, signal pins on M4 and M5, supply pins on M8 and M9, obstructions
       over the L only
     - the layout tool's abstract writer on the final database, with the obstruction cut to the L
     - ``views/``
   * - ``attr_interp-4.2_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF
     - the layout tool's timing model writer on its own extraction, one corner a session, from ``func.sdc``
       without its driving cells, because the model would count the clock port's driver into every arc
     - ``views/``
   * - ``attr_interp.gds``
     - layout merged with the cells' layouts, in which the fakerams stay empty cells
     - KLayout from the final DEF
     - no
   * - ``attr_interp.v``
     - final netlist without taps and fillers
     - the flow's last stage
     - no
   * - ``attr_interp.spef``
     - parasitics of the final layout
     - the layout tool's extraction
     - no
   * - ``attr_interp_func.sdc``, ``attr_interp_shift.sdc``
     - the block's constraints for the two modes, as the timer read them on the final layout
     - the layout tool's SDC writer
     - no

The views of releases 4.1, 4.0 and 3.0 (``attr_interp-4.1*``, ``attr_interp-4.0*``, ``attr_interp-3.0*``) and
those of releases 1.0 to 2.0 (last section) stay in ``views/`` beside these.

Outline and the notch
---------------------

The outline and the notch are release 3.0's, unchanged in release 4.2. The bounding box is 233.712 by 179.82 um
(4,328 sites by 666 rows, 42,026.1 um2). In the block's own frame (R0, origin at the southwest corner) the
northeast quarter, from (116.856, 89.91) to (233.712, 179.82) um, is the notch for the tile color buffer. Its inner
corner lies 2,164 sites from the west edge and 333 rows from the south edge, and the block has no cell, wire, grid
shape or pin in it. The floorplan document derives the box from the chip's cap of 42,042 um2 (section Outline).

LEF describes a block as a rectangle, so the abstract's ``SIZE`` is the whole bounding box, and only its
obstructions follow the L. On every layer that carries them (the implant, well, gate and active layers, M1 to M9
and Pad) they are two rectangles, (0, 0) to (233.712, 89.91) um and (0, 89.91) to (116.856, 179.82) um. A block
can carry a rectilinear outline on an overlap layer, but ASAP7's technology LEF defines none, so the chip's
overlap check sees only the box. The chip floorplan must therefore allow the tile color buffer to overlap
``attr_interp`` on the notch rectangle above, and on nothing more. With the block placed in another orientation
the rectangle turns with it.

The floorplan stage puts a hard placement blockage and an obstruction on every layer over the notch. Rows, and
with them the grid's rails, end 1.08 um inside the outline on every edge, the notch's included. In the abstract
the M8 straps of the west arm end 1.0 um west of the notch (x = 115.856 um) and the M9 straps of the south arm
1.0 um below it (y = 88.91 um), and no pin is placed on the notch's two edges. The router keeps signals off the
obstruction but not further, so signal wires and vias can run right up to the notch's west edge and floor. The
tile color buffer's own shapes along those edges need the same care as at any abutment, and the chip's DRC
across the edge settles it. The final floorplan check fails on any cell, row, pin, wire segment, via, patch or
grid shape inside the notch, and found none on run G2's final DEF (run G2, ``notch_empty: 0 shapes
inside``).

The final DEF carries the notch only as its L-shaped ``DIEAREA``. OpenROAD rebuilds the notch's blockage and
obstructions from it when it reads the DEF, and a tool that reads the DEF some other way must be given the notch
as a keep-out.

Pins
----

The pins are release 3.0's, unchanged in release 4.2. The block has 460 signal pins, on M4 on the west and east
edges and on M5 on the south edge. The north edge and the notch's edges carry none. Every pin keeps the name,
direction, layer, shape, edge and order along its edge that it had in releases 1.0 to 2.0, and only its coordinate
along the edge moved with the smaller box. Each group lies within a stretch of its edge that the macros or the
outline bound (floorplan document, Pins). In run G2, ``make compare-abstract`` held the built abstract to
that of releases 1.0 to 2.0 (``views/attr_interp.lef``) on names, directions, layers, shapes, sides and the order
of all 460 pins. The generated table "Pins of release 3.0" (``make pin-table``) gives every pin's centre in
release 3.0, which releases 4.0 to 4.2 keep, and in releases 1.0 to 2.0.

The positions below are the centres of the first and last pin of each group in the committed abstract, along the
edge (y on the west and east edges, x on the south edge).

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge and layer
     - stretch (um)
     - position (um)
   * - ``fabric_clk``, ``fabric_rst_n``, ``param_valid``, ``param_ready``, ``param_data[127:0]``
     - 132
     - west, M4
     - y = 43.104 to 136.704, between the triangle store and the vertex banks
     - y = 44.9 to 74.7
   * - ``scan_in[15:0]``, ``scan_en``, ``scan_out[15:0]``
     - 33
     - south, M5
     - x = 17.8 to 72.306, between the triangle store and plane RAM 0
     - ``scan_in`` x = 19.6 to 21.1, ``scan_en`` x = 40.7, ``scan_out`` x = 67.3 to 69.0
   * - ``rst_n``, ``clk``
     - 2
     - south, M5
     - just east of the notch line at x = 116.856
     - x = 116.9 and 117.0
   * - ``cov_valid``, ``cov_ready``, ``cov_data[31:0]``
     - 34
     - south, M5
     - x = 116.856 to 233.712, below the notch
     - x = 122.6 to 231.8
   * - ``frag_valid``, ``frag_ready``, ``frag_last``, ``frag_data[255:0]``
     - 259
     - east, M4
     - y = 0 to 89.91, below the notch
     - y = 3.0 to 82.9

Supplies
--------

The supply straps and the grid are release 3.0's, unchanged in release 4.2. ``VDD`` and ``VSS`` are the block's M8
and M9 straps, 1.6 um wide, each pair at a pitch of 21.6 um. The chip's straps should land on them at that pitch or
a multiple of it. The table gives the straps' lower left edges in the committed abstract.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - ``VDD``
     - ``VSS``
     - extent
   * - M9
     - vertical
     - 11 straps at x = 7.48 + 21.6 n um
     - 11 straps at x = 4.28 + 21.6 n um
     - from y = 1.071 um up to 178.749 um, and only up to 88.91 um for the six ``VDD`` and five ``VSS`` straps from
       x = 115.48 um eastwards
   * - M8
     - horizontal
     - 8 straps at y = 7.48 + 21.6 n um
     - 9 straps at y = 4.28 + 21.6 n um
     - from x = 1.08 um to 232.632 um below the notch, and to 115.856 um beside it

Signals stay on M2 to M7 (run G2's build, where sign-off finds no signal wire on M1, M8 or M9), so the chip can
route over the block on M8 and M9 between the straps.

Sign-off's drop analysis feeds the grid at its M9 straps and draws the workload's power (below) at the typical 0.7
V. In run G2's build it reads 1.64% (11.47 mV) on ``VDD``, against the 3% that the specification allows on each
rail. Its reports put that worst point at the clock buffer of vertex bank 2 near the north edge, and give 1.15%
(8.07 mV) on ``VSS``. The block's drop and the chip's add, so the chip's grid down to the M9 straps has 1.36%
left. Feeding the straps at bumps rather than along their length adds M9's own drop on top (floorplan document,
Static drop). The fakerams' share of the power rests on their typical-only view, so the drop is an estimate.

Power
-----

On the workload run of the testbench at 909 ps and the typical corner, sign-off's power check in run G2 gives
77.06 mW, with 1.01 mW of leakage. The split below is sign-off's report in run G2's build.

.. list-table::
   :header-rows: 1

   * - figure
     - power (mW)
   * - the seven fakerams, as sign-off counts them (estimate, typical-only view)
     - 46.98
   * - standard cells, the total less the fakerams
     - 30.08
   * - clock power, sign-off's figure
     - 4.88

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - corner
     - insertion delay, min to max (ps)
     - mean arrival at the registers (ps)
     - port skew (ps)
   * - ``clk``
     - 909
     - SS / TT / FF
     - 217.2-303.8 / 159.7-223.5 / 124.7-178.3
     - 253.2 / 185.7 / 147.5
     - 10.9 / 9.7 / 11.0
   * - ``fabric_clk``
     - 1250
     - SS / TT / FF
     - 114.8-129.6 / 84.3-95.2 / 66.5-75.5
     - 128.1 / 93.8 / 74.2
     - 2.7 / 2.5 / 2.3

The insertion delays are sign-off's timer without derates over every clock pin of the domain, fakerams included,
counted from the clock pin (``make model-table`` on run G2's build). The greatest ``clk`` insertion delay ends at
the clock pin of vertex bank 1, whose load comes from the fakeram's typical-only view, so that figure is an
estimate. The mean arrivals and port skews (run G2's build) are sign-off's ``clocks`` check, with its 5% derates,
over the registers (the mean of early and late) and over the 412 ``clk`` and 1,035 ``fabric_clk`` registers on port
paths. Sign-off times each clock from the input of the ``BUFx4_ASAP7_75t_L`` that the constraints put in front of
every input pin, clock pins included, so the mean arrivals hold that driver's delay (15.2 to 15.8 ps for ``clk`` at
SS without derates, in the model-table session on run G2's build). In run G2's build sign-off's clock skew figure is
51.4 ps, and the clock slew at the registers is 29.7 ps at most, at TT. The two clocks are asynchronous, and all
crossings lie inside the parameter FIFO, bounded to one core period.

Port budgets count from the mean arrival at the registers. The chip's tree must therefore treat the block's ``clk``
pin as a sink whose insertion delay is the block's tree up to that mean, balanced against the rasterizer's and the
fragment pipe's registers, and likewise ``fabric_clk`` against the fabric's. After the pin, the reference register
from which sign-off counts the budgets is clocked 237.7 ps later at SS, 174.4 ps at TT and 138.7 ps at FF for
``clk``, and 121.9, 89.3 and 70.7 ps for ``fabric_clk`` (``make model-table`` on run G2's build). A ``clk`` that
reaches the pin later than the neighbours' registers expect moves every port path of the block by the same amount.
How far the arrival may move before a budget breaks is given under Interface budgets.

Interface budgets
-----------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay (ps)
     - load
   * - ``param_*``
     - ``fabric_clk``
     - 690
     - 10 fF on ``param_ready``
   * - ``cov_*``
     - ``clk``
     - 365
     - 4 fF
   * - ``frag_*``
     - ``clk``
     - 410
     - 4 fF
   * - scan ports
     - both
     - 40% of the period (5 ns in shift)
     - 4 fF

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``. The minimum delays are 0, and the block holds
its hold checks against them. ``cov_ready`` is the one output with logic between the pins. ``cov_data`` reaches
it combinationally, in the 149 ps that the two budgets leave (909 - 365 - 365 - 30), and in run G2's build that
path keeps +17.9 ps at SS (``cov_data[12]`` to ``cov_ready``). The block's worst setup path now runs from
``cov_data[20]`` into a register, at +13.8 ps (Flat timing).

``make compare-liberty`` checks that a top timed with the models keeps these budgets. It reads each model at
20 ps of slew and the loads above, with 30 ps of setup and 8 ps of hold uncertainty and a 5% derate on the
models' delays, and checks input setup and hold, output setup and hold and the path through ``cov_ready`` against
the budgets, with the registers at the mean arrival of the Clocks table. Run G2 ran it at the earlier arrivals of
run B2, which the comparison held then, and every check kept its margin. Repeated on run G2's build at the
arrivals of the Clocks table, the comparison kept every margin at every corner as well. The least margins and the
windows of mean arrival within which every budget holds are from that comparison's reports in run G2's build.

.. list-table::
   :header-rows: 1

   * - corner
     - least margin (ps)
     - check
     - ``clk`` arrival that keeps every budget (ps)
     - ``fabric_clk`` arrival that keeps every budget (ps)
   * - SS
     - +11.2
     - ``cov_data[20]`` input setup on ``clk``
     - 167.9 to 264.4
     - 60.0 to 284.5
   * - TT
     - +41.7
     - ``param_data[103]`` input hold on ``fabric_clk``
     - 126.1 to 230.9
     - 52.1 to 196.9
   * - FF
     - +26.6
     - ``frag_data[206]`` output hold on ``clk``
     - 102.0 to 174.1
     - 47.0 to 145.7

The arrivals of the Clocks table lie inside every window, and so do release 4.1's ``clk`` arrivals (last section).
The generated table "Timing models of release 4.2 against release 4.1" (``make liberty-table``) sets each model
beside release 4.1's by port group and for the clock pins.

Resets
------

``rst_n`` and ``fabric_rst_n`` are asynchronous, active low, and each passes a two-flop synchronizer in its own
domain. The clock must run during reset, and each reset must stay low for at least three cycles of its clock,
``rst_n`` also for at least two ``fabric_clk`` cycles. Either reset may be asserted alone and in either order.
Either one flushes the parameter FIFO, and ``param_ready`` stays low until the flush is done and both domains are
out of reset. A fabric reset alone also drops the planes that the interpolator keeps of the block it aborts, so a
block that the fabric sends again after the reset is interpolated from the new copy only. After a core reset
``cov_ready`` stays low until a tile header has arrived. The fabric then resumes as the specification's section on
resets says, from the oldest tile that the rasterizer has not released, and after a core reset the rasterizer
visits every tile again from that one.

The fabric side must follow one rule that release 1.1 added to the stream contract. After a fabric reset alone it
sends a valid configuration packet ahead of the first block, blocks that the parser drops included, because a
configuration packet accepted just before the reset may or may not have been loaded (specification, "Parameter
stream"). After a core reset K = 1 with 8-bit deltas is in force until a valid configuration packet arrives.

Scan
----

The block has sixteen chains, fourteen on ``clk`` (1,227 or 1,228 flops) and two on ``fabric_clk`` (526 and 525),
18,237 scan flops in all (run G2, final floorplan and chain check and ``make scan-shift``). ``scan_en`` high selects
shift in every flop and opens every clock gate, and the ``shift`` mode times shift and capture at 5 ns. ASAP7's scan
flop has only an inverted output, and each flop takes the previous one's inverted output on its scan input, so a
bit inverts at every flop. A pattern loaded into a chain of length n appears at ``scan_out`` inverted when n is odd,
and the state of the k-th flop from the chain's end comes out inverted when k is odd. ``make scan-shift`` shifts a
random pattern through every chain of the final netlist, and passed on 16 of 16 in run G2.

Timing models
-------------

``make model-table`` times sign-off's database and parasitics of the final layout in sign-off's own timer, with
the committed constraints, and sets the figures beside those of the three models. Every figure counts from the
block's pins, with the input driver's delay taken out and its slew kept, and the model's tables are interpolated
at sign-off's slews and the constraints' loads. Setup and hold of an input are the model's check against
sign-off's with its 5% derates, which the models' checks carry too. Clock to output, the combinational arc and
the insertion delays are against sign-off without derates, because the models carry none on their delay arcs,
and the top's timer applies its own. Capacitance is the pin's and its net's. The figures below are the worst of
each group of pins, in ps unless marked, from ``make model-table`` on run G2's build.

.. list-table::
   :header-rows: 1

   * - figure
     - SS: model / sign-off (difference)
     - TT
     - FF
   * - setup of param_valid, param_data on fabric_clk
     - 217.5 / 213.2 (+4.3)
     - 136.9 / 134.1 (+2.8)
     - 95.8 / 94.3 (+1.5)
   * - hold of param_valid, param_data on fabric_clk
     - 54.3 / 52.7 (+1.6)
     - 46.2 / 44.9 (+1.3)
     - 40.8 / 39.4 (+1.4)
   * - setup of cov_valid, cov_data on clk
     - 244.3 / 241.7 (+2.6)
     - 162.6 / 161.0 (+1.6)
     - 118.1 / 118.3 (-0.2)
   * - hold of cov_valid, cov_data on clk
     - 165.8 / 164.5 (+1.3)
     - 121.5 / 120.0 (+1.5)
     - 96.3 / 95.6 (+0.7)
   * - setup of frag_ready on clk
     - 172.3 / 161.3 (+11.0)
     - 102.7 / 95.3 (+7.3)
     - 68.2 / 62.6 (+5.7)
   * - hold of frag_ready on clk
     - 141.2 / 142.8 (-1.5)
     - 109.9 / 110.8 (-0.9)
     - 91.2 / 91.7 (-0.5)
   * - clk to frag_valid, frag_data, frag_last, late
     - 504.1 / 498.8 (+5.3)
     - 350.6 / 346.4 (+4.2)
     - 262.5 / 259.3 (+3.2)
   * - clk to frag_valid, frag_data, frag_last, early
     - 358.3 / 356.7 (+1.6)
     - 252.1 / 250.7 (+1.4)
     - 191.3 / 190.1 (+1.1)
   * - clk to cov_ready, late
     - 648.1 / 643.8 (+4.3)
     - 452.0 / 448.5 (+3.5)
     - 342.7 / 339.9 (+2.8)
   * - clk to cov_ready, early
     - 392.4 / 387.7 (+4.6)
     - 281.6 / 277.8 (+3.9)
     - 217.7 / 214.4 (+3.3)
   * - fabric_clk to param_ready, late
     - 414.9 / 410.1 (+4.8)
     - 279.2 / 275.8 (+3.4)
     - 203.1 / 200.6 (+2.5)
   * - fabric_clk to param_ready, early
     - 336.7 / 332.4 (+4.3)
     - 233.2 / 230.3 (+2.9)
     - 172.2 / 170.1 (+2.1)
   * - cov_data to cov_ready, late
     - 124.4 / 123.6 (+0.9)
     - 89.7 / 89.1 (+0.6)
     - 71.3 / 70.8 (+0.5)
   * - cov_data to cov_ready, early
     - 78.8 / 78.0 (+0.9)
     - 57.9 / 57.3 (+0.6)
     - 46.1 / 45.6 (+0.5)
   * - clk pin capacitance (fF)
     - 7.46 / 8.55 (-1.09)
     - 7.55 / 8.64 (-1.09)
     - 7.69 / 8.78 (-1.09)
   * - clk insertion delay, min
     - 218.3 / 217.2 (+1.0)
     - 160.8 / 159.7 (+1.1)
     - 126.1 / 124.7 (+1.4)
   * - clk insertion delay, max (estimate)
     - 303.7 / 303.8 (-0.1)
     - 224.0 / 223.5 (+0.5)
     - 178.5 / 178.3 (+0.2)
   * - fabric_clk pin capacitance (fF)
     - 3.63 / 3.52 (+0.11)
     - 3.72 / 3.61 (+0.11)
     - 3.86 / 3.75 (+0.11)
   * - fabric_clk insertion delay, min
     - 116.7 / 114.8 (+1.9)
     - 85.8 / 84.3 (+1.6)
     - 67.9 / 66.5 (+1.4)
   * - fabric_clk insertion delay, max
     - 131.8 / 129.6 (+2.2)
     - 96.8 / 95.2 (+1.6)
     - 77.0 / 75.5 (+1.5)

Every difference over 3 ps has the model reading more than sign-off. The largest is on the setup of
``frag_ready`` (+11.0 ps at SS, +7.3 ps at TT and +5.7 ps at FF), and the late clock-to-output rows read 2.5 to
5.3 ps more. On late delays and setup checks a higher figure is pessimistic. The insertion delays read from 0.1 ps
less (the greatest ``clk`` delay at SS) to 2.2 ps more. Two groups are on the unsafe side:

- The early clock-to-output rows (``cov_ready`` up to +4.6 ps, ``param_ready`` up to +4.3 ps, ``frag_*`` up to
  +1.6 ps, all at SS) have the model's output change later than sign-off's, and the early path from ``cov_data``
  to ``cov_ready`` reads up to 0.9 ps longer. A top that checks hold at the receiving registers with the models
  reads up to 4.6 ps optimistic there, and should keep that margin or time the block flat.
- The hold of ``frag_ready`` reads 1.5 ps less in the slow model than in sign-off (0.9 ps at TT and 0.5 ps at FF),
  and the setup of ``cov_*`` 0.2 ps less in the fast model.

The ``clk`` pin reads 1.09 fF less in the models than in sign-off's extraction, which a chip tree sized from the
models should allow for, and the ``fabric_clk`` pin 0.11 fF more.

The models are what the layout tool's own timer reads on its own extraction, so the differences lie between that
extraction and timer and sign-off's. Their causes were traced on release 1.0's layout (last section) and not
again on release 4.2's.

The references differ too. Sign-off counts a port budget from the clock arrival at a reference register near the
mean of the block's registers (237.7 ps after the ``clk`` pin at SS), while the models count every arc from the
pin and carry the block's insertion delay inside their setup, hold and clock-to-output figures. A top timed with
the models therefore needs no separate allowance for the block's tree.

Flat timing
-----------

The block is one flat level, and its timing is signed off on the whole netlist. In run G2 the worst setup path keeps
+13.8 ps at SS (``cov_data[20]`` to ``u_interp_ctrl.s1_lookup_single``), and register and macro paths keep
+14.2 ps (``make slack-classes``). The path through ``cov_ready`` keeps +17.9 ps (``cov_data[12]``, run G2's
build). The worst hold path keeps +8.6 ps at FF in both modes (``u_setup_pipe.u_product_1.s4_magnitude[4]`` to
``s3_sum[18]`` on its scan input), and port paths +17.4 ps (``param_data[103]``), each beyond the 30 and 8 ps of
uncertainty. Flat timing of a block inside a chip has read hold 4 to 6 ps worse than the block alone, so a flat
run of the shader core with this netlist and SPEF must check these margins again, hold first.

Estimated or open
-----------------

- The fakerams have only a typical view. Sign-off derates their delays by 10% on both sides, and their power, the
  drop where it rests on that power, the greatest ``clk`` insertion delay and any model arc through them are
  estimates.
- The early clock-to-output arcs of the models read up to 4.6 ps optimistic for hold at the receiving registers
  (Timing models). The causes of the differences were not traced on release 4.2's layout.
- How close the router brings signal wires to the notch was measured on release 1.0's layout only, and the final
  floorplan check's self-test with shapes planted in the notch was played on the final DEFs of release 1.0's
  layout (runs S and V). On run G2's final DEF the check itself passed.
- The copy link of the final netlist's equivalence chain is proven only from the all-zero power-up state
  (``make equiv-copies-abc``, 285 s in run G2). ``make equiv-copies`` on release 4.2's databases ends without an
  answer (700 s, exit 2, with 152 compare points on copies without a partner, on run B4's databases, whose final
  DEF equals run G2's).

Earlier releases
----------------

Release 4.1 (abb4826, run G) has release 4.2's outline, pins, supplies, grid and constraints. Its abstract
``views/attr_interp-4.1.lef`` equals release 3.0's below its first line, and its timing models are
``views/attr_interp-4.1_slow.lib``, ``_typical.lib`` and ``_fast.lib``. Its vertex store kept the banks as one ring,
with a write queue of four halves for each bank, so sustained streams whose records name only the vertices of one
bank pair started tiles late. What it changed for the integrator is in the release notes of release 4.1 (What
changes for the integrator), and these notes as they stand at 8ebab49 give its figures in full. The main ones, from
run G and run G's build:

.. list-table::
   :header-rows: 1

   * - item
     - release 4.1 (run G)
   * - mean ``clk`` arrival at the registers, SS / TT / FF
     - 243.5 / 179.5 / 142.8 ps
   * - least margin of the models against the interface budgets
     - +12.5 ps at SS (``cov_data[12]`` to ``cov_ready``)
   * - worst setup and hold inside the block
     - +12.9 ps at SS (``cov_data`` to ``cov_ready``, register and macro paths +14.9 ps) and +10.1 ps at FF
   * - static drop on ``VDD``
     - 1.58% (11.06 mV)
   * - power on the workload
     - 77.99 mW, of it 30.96 mW in the standard cells and 1.00 mW of leakage
   * - scan
     - 19,502 scan flops in sixteen chains

Release 4.0 (a8e4d26, run H) has the same outline, pins, supplies, grid and constraints. Its abstract
``views/attr_interp-4.0.lef`` equals release 3.0's below its first line, and its timing models are
``views/attr_interp-4.0_slow.lib``, ``_typical.lib`` and ``_fast.lib``. Its vertex store held a half whose bank
setup read and made the next group and record wait for it, so sustained streams whose records take their corners
from the whole block started tiles late. What it changed for the integrator is in the release notes of release 4.0
(What changes for the integrator), and these notes as they stand at a8e4d26 give its figures in full. The main
ones, from run H's committed records:

.. list-table::
   :header-rows: 1

   * - item
     - release 4.0 (run H)
   * - mean ``clk`` arrival at the registers, SS / TT / FF
     - 245.2 / 180.0 / 142.8 ps
   * - least margin of the models against the interface budgets
     - +11.3 ps at SS (``cov_data[15]`` to ``cov_ready``)
   * - worst setup and hold inside the block
     - +13.4 ps at SS (``cov_data`` to ``cov_ready``, register and macro paths +16.1 ps) and +10.6 ps at FF
   * - static drop on ``VDD``
     - 1.55% (10.86 mV)
   * - power on the workload
     - 77.65 mW, of it 30.637 mW in the standard cells and 1.01 mW of leakage
   * - scan
     - 18,456 scan flops in sixteen chains

Releases 1.0 (e00e2fe, run V), 1.1 (8a7ef7d, run Y) and 2.0 (3aed42b, run R, not signed off) share one outline,
one set of pin coordinates and one grid. Release 1.1 is release 1.0's layout with an ECO in the packet parser, so
its clock tree is release 1.0's too, and release 2.0 was laid out anew in the same box. Port behaviour,
constraints, budgets, resets and scan rules are those above, except that their interpolator keeps an aborted block's
planes (release notes of release 4.0). What each release changed for the integrator is in
the release notes of release 1.0 (What the integrator takes), of release 1.1 (What changed for the integrator)
and of release 2.0 (What changes for the integrator). Several of the figures below are held in no other document,
and each names its run.

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 to 2.0
   * - abstract
     - ``views/attr_interp.lef``, which releases 1.1 and 2.0 keep (release 2.0's ``views/attr_interp-2.0.lef``
       equals it below its first line)
   * - timing models
     - ``views/attr_interp_slow.lib``, ``_typical.lib``, ``_fast.lib`` (1.0), ``views/attr_interp-1.1_*.lib``
       (1.1), ``views/attr_interp-2.0_*.lib`` (2.0)
   * - bounding box and notch
     - 246.456 x 189.54 um (46,713.3 um2), notch from (123.228, 94.77) to (246.456, 189.54) um
   * - obstructions on every layer
     - (0, 0) to (246.456, 94.77) um and (0, 94.77) to (123.228, 189.54) um
   * - pins, same layers, edges and order (every centre in "Pins of release 3.0")
     - ``param_*`` group y = 45.1 to 78.0, ``scan_in`` x = 19.9 to 21.3, ``scan_en`` x = 43.4, ``scan_out`` x =
       73.1 to 74.9, ``rst_n`` and ``clk`` x = 123.3 and 123.4, ``cov_*`` x = 129.2 to 244.4, ``frag_*`` y = 3.2 to
       87.4
   * - static drop and the chip's share of 3%
     - 1.15% (8.0 mV) and 1.85% left (1.0, run V), 1.13% and 1.87% left (2.0, run R)
   * - power on the workload (1.0, run V)
     - 78.3 mW, of it 47.0 mW in the fakerams, 5.2 mW in the clock trees and 1.05 mW of leakage
   * - scan (1.0, run V)
     - fourteen chains of 1,226 or 1,227 flops on ``clk`` and two of 525 and 526 on ``fabric_clk``, 18,223 scan
       flops
   * - worst setup and hold inside the block
     - +1.3 ps at SS (``cov_data`` to ``cov_ready``, register paths +13.2 ps) and +2.4 ps at FF (1.0, run V, and
       1.1, run Y), +6.1 ps at SS (``scan_out[11]``) and +7.9 ps at FF (2.0, run R)

Release 1.0's clock arrivals are below (run V, from the same checks and ``make model-table`` as above). Sign-off's
clock skew figure was 41.4 ps and the clock slew at the registers 27.7 ps at most, at TT, and the reference
register lay 249.0 ps after the ``clk`` pin at SS. Release 2.0's records give no clock arrivals. Its own tree
is carried in its timing models, whose insertion delays the generated table "Timing models of release 3.0
against release 2.0" sets beside release 3.0's.

.. list-table::
   :header-rows: 1

   * - clock, release 1.0
     - corner
     - insertion delay, min to max (ps)
     - mean arrival at the registers (ps)
     - port skew (ps)
   * - ``clk``
     - SS / TT / FF
     - 230.1-303.7 / 166.9-223.6 / 131.3-178.8
     - 263.6 / 193.9 / 154.2
     - 12.1 / 10.8 / 9.4
   * - ``fabric_clk``
     - SS / TT / FF
     - 112.6-127.8 / 82.6-94.1 / 65.2-75.0
     - 122.6 / 89.8 / 71.3
     - 3.6 / 3.4 / 3.2

Release 1.0's models against sign-off, taken as above from run V's build:

.. list-table::
   :header-rows: 1

   * - figure, release 1.0
     - SS: model / sign-off (difference)
     - TT
     - FF
   * - setup of param_valid, param_data on fabric_clk
     - 205.5 / 200.8 (+4.7)
     - 129.6 / 126.4 (+3.2)
     - 89.8 / 87.7 (+2.1)
   * - hold of param_valid, param_data on fabric_clk
     - 61.4 / 62.8 (-1.4)
     - 51.1 / 51.5 (-0.4)
     - 45.0 / 45.7 (-0.7)
   * - setup of cov_valid, cov_data on clk
     - 209.9 / 209.2 (+0.7)
     - 144.0 / 144.6 (-0.6)
     - 109.8 / 111.1 (-1.3)
   * - hold of cov_valid, cov_data on clk
     - 182.7 / 179.2 (+3.5)
     - 136.3 / 132.4 (+3.9)
     - 109.6 / 106.0 (+3.7)
   * - setup of frag_ready on clk
     - 180.1 / 182.1 (-2.0)
     - 106.2 / 108.4 (-2.2)
     - 69.3 / 71.7 (-2.4)
   * - hold of frag_ready on clk
     - 152.2 / 140.8 (+11.4)
     - 117.3 / 108.8 (+8.5)
     - 96.5 / 89.7 (+6.8)
   * - clk to frag_valid, frag_data, frag_last, late
     - 482.3 / 478.5 (+3.9)
     - 337.7 / 334.2 (+3.5)
     - 256.1 / 252.4 (+3.6)
   * - clk to frag_valid, frag_data, frag_last, early
     - 347.0 / 344.0 (+3.0)
     - 248.7 / 245.6 (+3.1)
     - 192.7 / 189.9 (+2.8)
   * - clk to cov_ready, late
     - 718.7 / 713.5 (+5.2)
     - 503.1 / 498.9 (+4.2)
     - 378.0 / 374.9 (+3.1)
   * - clk to cov_ready, early
     - 427.2 / 420.5 (+6.6)
     - 311.1 / 305.7 (+5.4)
     - 243.5 / 239.7 (+3.8)
   * - fabric_clk to param_ready, late
     - 376.1 / 372.1 (+4.0)
     - 258.6 / 256.0 (+2.6)
     - 192.2 / 190.6 (+1.7)
   * - fabric_clk to param_ready, early
     - 304.6 / 301.4 (+3.2)
     - 215.7 / 213.7 (+2.0)
     - 162.3 / 161.1 (+1.2)
   * - cov_data to cov_ready, late
     - 139.0 / 138.4 (+0.6)
     - 100.2 / 99.8 (+0.4)
     - 79.7 / 79.4 (+0.4)
   * - cov_data to cov_ready, early
     - 81.4 / 81.1 (+0.4)
     - 60.4 / 60.1 (+0.3)
     - 48.8 / 48.6 (+0.2)
   * - clk pin capacitance (fF)
     - 7.49 / 7.87 (-0.37)
     - 7.58 / 7.96 (-0.37)
     - 7.72 / 8.10 (-0.37)
   * - clk insertion delay, min
     - 233.4 / 230.1 (+3.3)
     - 170.3 / 166.9 (+3.3)
     - 134.8 / 131.3 (+3.5)
   * - clk insertion delay, max (estimate)
     - 306.3 / 303.7 (+2.6)
     - 226.2 / 223.6 (+2.6)
     - 181.1 / 178.8 (+2.3)
   * - fabric_clk pin capacitance (fF)
     - 1.68 / 1.72 (-0.04)
     - 1.77 / 1.81 (-0.04)
     - 1.91 / 1.95 (-0.04)
   * - fabric_clk insertion delay, min
     - 113.1 / 112.6 (+0.6)
     - 83.1 / 82.6 (+0.5)
     - 65.9 / 65.2 (+0.7)
   * - fabric_clk insertion delay, max
     - 128.7 / 127.8 (+0.9)
     - 94.7 / 94.1 (+0.5)
     - 75.5 / 75.0 (+0.4)

Every difference over 3 ps had the model reading more than sign-off. The early clock-to-output rows
(``cov_ready`` +3.8 to +6.6 ps, ``frag_*`` about +3 ps) had the model's output change later than sign-off's, so
a top that checked hold at the receiving registers with these models read up to 6.6 ps optimistic there.

The differences were traced on run S's layout, which shares run V's floorplan, grid and placement, and whose
wires differ from the clock tree on. There the latest ``clk`` to ``cov_ready`` path read within 0.2 ps of the
slow model in the layout tool's own timer. The layout tool's extraction read about 11% more wire capacitance than
sign-off's on the median net, which made the clock-to-output rows 3 to 7 ps slower in the models, and the
``clk`` port's own net went the other way, which is the whole -0.37 fF of its row. On the shortest
``frag_ready`` path one AO221x1 read about 6 ps less in the layout tool than in sign-off at the same slew, so the
model asked for 7 to 11 ps more hold there. Why the two timers differ on that cell was not traced.

On run S's final DEF, signal wires and vias ran up to 0.05 um from the notch's west edge and 0.09 um from its
floor. The final floorplan check found no shape in the notch of run V's final DEF, and its self-test failed on a
cell, a wire segment, a via, a patch and a grid strap planted in the notch of run S's and run V's final DEFs.
