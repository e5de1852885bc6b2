Integration notes
=================

``attr_interp`` is one flat block that the shader core instantiates once, in an L around the tile color buffer.
This page gives the shader-core integrator what the block delivers and what it expects from the chip. Port
behaviour and formats are in the attr_interp specification and the attr_interp interface document, and the
floorplan and grid in the floorplan document. Release 3.0 is the signed-off release, and the next section gives
everything that differs for it. The sections after it describe release 1.0, with figures from its sign-off run
(run V in the README) unless a row says otherwise; their port behaviour, constraints, budgets, resets and scan
hold for every release. Release 2.0 kept release 1.0's pins, outline and grid, and is not signed off (release 2.0
notes, Known limitations).

Release 3.0
-----------

Release 3.0 (commit b66197b, release notes ``doc/release-3.0.rst``) is release 2.0's design in a smaller outline.
Figures are from its sign-off run (run K in the README) and ``make model-table`` on that run's build.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
     - releases 1.0 to 2.0
   * - abstract and timing models
     - ``views/attr_interp-3.0.lef``, ``views/attr_interp-3.0_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``views/attr_interp.lef``, and each release's models
   * - bounding box (``SIZE``)
     - 233.712 x 179.82 um, 42,026.1 um2
     - 246.456 x 189.54 um, 46,713.3 um2
   * - notch for the tile color buffer
     - (116.856, 89.91) to (233.712, 179.82) um
     - (123.228, 94.77) to (246.456, 189.54) um
   * - obstructions on every layer
     - (0, 0) to (233.712, 89.91) um and (0, 89.91) to (116.856, 179.82) um
     - (0, 0) to (246.456, 94.77) um and (0, 94.77) to (123.228, 189.54) um

Every signal pin keeps its name, direction, layer, shape, edge and order along the edge, and only its coordinate
along the edge moves. ``make compare-abstract`` holds the built abstract to release 1.0's on all of that, and
``doc/pins-3.0.rst`` (``make pin-table``) gives every pin's centre in both. The M8 and M9 straps keep their width
and pitch of 21.6 um, and the interface budgets, loads and drivers are unchanged.

.. list-table::
   :header-rows: 1

   * - ports
     - edge and layer
     - position in release 3.0 (um)
   * - ``fabric_clk``, ``fabric_rst_n``, ``param_valid``, ``param_ready``, ``param_data[127:0]``
     - west, M4
     - y = 44.9 to 74.7
   * - ``scan_in[15:0]``, ``scan_en``, ``scan_out[15:0]``
     - south, M5
     - x = 19.6 to 69.0
   * - ``rst_n``, ``clk``
     - south, M5
     - x = 116.9 and 117.0, at the notch line
   * - ``cov_valid``, ``cov_ready``, ``cov_data[31:0]``
     - south, M5
     - x = 122.6 to 231.8
   * - ``frag_valid``, ``frag_ready``, ``frag_last``, ``frag_data[255:0]``
     - east, M4
     - y = 3.0 to 82.9, below the notch

The new clock trees move the clock arrival from which every port budget counts. The chip's tree must treat the
``clk`` pin as a sink with the mean arrival below as its insertion delay, and ``fabric_clk`` likewise.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay, min to max (ps)
     - mean arrival at the registers (ps)
     - release 1.0's mean arrival (ps)
   * - ``clk``
     - SS / TT / FF
     - 229.5-314.8 / 167.5-233.7 / 131.0-187.4
     - 259.9 / 191.1 / 151.8
     - 263.6 / 193.9 / 154.2
   * - ``fabric_clk``
     - SS / TT / FF
     - 114.8-130.6 / 84.7-96.0 / 66.7-76.5
     - 128.2 / 93.9 / 74.4
     - 122.6 / 89.8 / 71.3

As for release 1.0, the insertion delays are sign-off's timer without derates over every clock pin of the domain,
fakerams included, and the mean arrivals are sign-off's clock check. Sign-off's clock skew is 39.3 ps, its port
skew 9.9 ps, and the clock slew at the registers 31.1 ps at most. ``make compare-liberty`` compares each model with
release 2.0's arc by arc, clock arcs included (summary by port group in ``doc/liberty-3.0.rst``), and holds it to the interface budgets at these arrivals: at SS the
least margin is +13.6 ps (``cov_data[14]`` to ``cov_ready``), and ``clk``'s mean arrival may lie anywhere from 225.7
to 285.9 ps before some budget breaks.

The same power in a smaller core raises the static drop. Sign-off's drop analysis, fed at the M9 straps with the
workload's power (77.28 mW, 47.0 mW of it in the fakerams), reads 1.57% (10.96 mV) on each rail, against 1.13% for
release 2.0, so the chip's grid down to the M9 straps has 1.43% of the specification's 3% left. The fakerams' share
rests on their typical-only view, so the figure is an estimate.

Views
-----

``make views`` writes every view from the final database of the flow into ``build/views/``, and ``make signoff``
builds the abstract and the three timing models before its sign-off run. The abstract and the models are also
committed in ``views/``. Their first line names ``make views`` and the last commit that changed the layout's
sources, and sign-off's ``rebuilt`` check holds them equal to the ones just built (the abstract byte for byte,
the models to 1% or 0.5 ps). The other views are large and are rebuilt from the committed files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - how it is built
     - committed
   * - ``attr_interp.lef``
     - abstract: the bounding box as ``SIZE``, pins, supply pins on M8 and M9, obstructions over the L only
     - OpenROAD's abstract writer on the final database, with the obstruction cut to the L
     - ``views/``
   * - ``attr_interp_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF
     - OpenROAD's timing model writer on extracted wires, one corner a session, from ``func.sdc`` without its
       driving cells, because the model would count the clock port's driver into every arc
     - ``views/``
   * - ``attr_interp.gds``
     - layout merged with the cells' layouts; the fakerams stay empty cells
     - KLayout from the final DEF
     - no
   * - ``attr_interp.v``
     - final netlist without taps and fillers
     - the flow's last stage
     - no
   * - ``attr_interp.spef``
     - parasitics of the final layout
     - OpenROAD's extraction
     - no
   * - ``attr_interp_func.sdc``, ``attr_interp_shift.sdc``
     - the block's constraints for the two modes, as the timer read them on the final layout
     - OpenROAD's SDC writer
     - no

Release 1.1 is release 1.0 with an ECO in the packet parser, and its pins, outline and obstructions are release
1.0's. ``make eco-views`` writes its views from the ECO's final database into ``build/eco/views/``. Its abstract
equals ``views/attr_interp.lef`` below the first line, which ``make eco-lef-check`` confirms, so the chip keeps
that abstract. Its timing models are committed as ``views/attr_interp-1.1_slow.lib``, ``_typical.lib`` and
``_fast.lib``, headed with ``make eco-views`` and their sources' commit, and the ECO's sign-off configuration holds
them against rebuilt ones. The fabric side must know one change of the stream contract: after a fabric reset alone
it resends a valid configuration packet ahead of the first block (specification, "Parameter stream").

Outline and the notch
---------------------

The bounding box is 246.456 by 189.54 um. In the block's own frame (R0, origin at the southwest corner) the
northeast quarter, from (123.228, 94.77) to (246.456, 189.54) um, is the notch for the tile color buffer, and the
block has no cell, wire, grid shape or pin in it.

LEF describes a block as a rectangle, so the abstract's ``SIZE`` is the whole bounding box, and only its
obstructions follow the L. On every layer that carries them (the implant, well, gate and active layers, M1 to M9
and Pad) they are two rectangles, (0, 0) to (246.456, 94.77) um and (0, 94.77) to (123.228, 189.54) um. A block
can carry a rectilinear outline on an overlap layer, but ASAP7's technology LEF defines none, so the chip's
overlap check sees only the box. The chip floorplan must therefore allow the tile color buffer to overlap
``attr_interp`` on the notch rectangle above, and on nothing more. With the block placed in another orientation
the rectangle turns with it.

The floorplan stage puts a hard placement blockage and an obstruction on every layer over the notch. Rows, and
with them the grid's rails, end 1.08 um inside the outline on every edge, the notch's included. The M8 straps end
1.0 um west of the notch and the M9 straps 1.0 um below it, and no pin is placed on the notch's two edges. The
router keeps signals off the obstruction but not further, so signal wires and vias run up to 0.05 um from the
notch's west edge and 0.09 um from its floor. The tile color buffer's own shapes along those edges need the same
care as at any abutment, and the chip's DRC across the edge settles it. The final floorplan check fails on any
cell, row, pin, wire segment, via, patch or grid shape inside the notch, and found none on run V's final DEF. Its
self-test on the final DEF shows it failing on a cell, a wire segment, a via, a patch and a grid strap put there.
The distances above were measured on run S's final DEF, not on run V's. The two share the floorplan, grid and
placement, and their wires differ from the clock tree on.

The final DEF carries the notch only as its L-shaped ``DIEAREA``. OpenROAD rebuilds the notch's blockage and
obstructions from it when it reads the DEF, and a tool that reads the DEF some other way must be given the notch
as a keep-out.

Pins
----

Every signal pin is on M4 (west and east edges) or M5 (south edge). The north edge and the notch's edges carry
none.

.. list-table::
   :header-rows: 1

   * - ports
     - edge and layer
     - position (um)
   * - ``fabric_clk``, ``fabric_rst_n``, ``param_valid``, ``param_ready``, ``param_data[127:0]``
     - west, M4
     - y = 45.1 to 78.0
   * - ``scan_in[15:0]``
     - south, M5
     - x = 19.9 to 21.3
   * - ``scan_en``
     - south, M5
     - x = 43.4
   * - ``scan_out[15:0]``
     - south, M5
     - x = 73.1 to 74.9
   * - ``rst_n``, ``clk``
     - south, M5
     - x = 123.3 and 123.4, at the notch line
   * - ``cov_valid``, ``cov_ready``, ``cov_data[31:0]``
     - south, M5
     - x = 129.2 to 244.4
   * - ``frag_valid``, ``frag_ready``, ``frag_last``, ``frag_data[255:0]``
     - east, M4
     - y = 3.2 to 87.4, below the notch

Supplies
--------

``VDD`` and ``VSS`` are the block's M8 and M9 straps, 1.6 um wide, each pair at a pitch of 21.6 um. The chip's
straps should land on them at that pitch or a multiple of it. Signals stay on M2 to M7, so the chip can route over
the block on M8 and M9 between the straps.

Sign-off's drop analysis feeds the grid at its M9 straps and draws the power of the workload run below. The drop
is 1.15% (8.0 mV) on each rail against the 3% that the specification allows. The chip's grid down to the M9 straps
has the remaining 1.85%, since the two drops add. Feeding the straps at bumps rather than along their length adds
M9's own drop on top (floorplan document, Static drop).

Power
-----

On the workload run of the testbench at 909 ps and the typical corner, sign-off's power check gives 78.3 mW: 47.0 mW in the seven fakerams by their Liberty tables, 5.2 mW in the clock
trees and 1.05 mW of leakage. The fakerams' figure rests on their typical-only view and is an estimate.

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
     - 230.1-303.7 / 166.9-223.6 / 131.3-178.8
     - 263.6 / 193.9 / 154.2
     - 12.1 / 10.8 / 9.4
   * - ``fabric_clk``
     - 1250
     - SS / TT / FF
     - 112.6-127.8 / 82.6-94.1 / 65.2-75.0
     - 122.6 / 89.8 / 71.3
     - 3.6 / 3.4 / 3.2

The insertion delays are sign-off's timer without derates over every clock pin of the domain, fakerams
included, from ``make model-table``. The mean arrivals and port skews are sign-off's clock check, with its 5%
derates, over the registers (the mean of early and late) and over the registers on port paths.
Sign-off's clock skew figure is 41.4 ps, and the clock slew at the registers is 27.7 ps at most at TT.
The two clocks are asynchronous, and all crossings lie inside the parameter FIFO, bounded to one core period.

Port budgets count from the mean arrival at the registers. The chip's tree must therefore treat the block's
``clk`` pin as a sink with that mean as its insertion delay (263.6 ps at SS), balanced against the rasterizer's
and the fragment pipe's registers, and likewise ``fabric_clk`` against the fabric's. A ``clk`` that reaches the
pin later than that moves every port path of the block by the same amount.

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
its hold checks against them. ``cov_ready`` is the one output with logic between the pins: ``cov_data`` reaches
it combinationally, in 149 ps between the two budgets, and that path is the block's worst setup path at +1.3 ps
at SS.

Resets
------

``rst_n`` and ``fabric_rst_n`` are asynchronous, active low, and each passes a two-flop synchronizer in its own
domain. The clock must run during reset, and each reset must stay low for at least three cycles of its clock.
Either reset may be asserted alone and in either order. Either one flushes the parameter FIFO, and
``param_ready`` stays low until the flush is done and both domains are out of reset. After a core reset
``cov_ready`` stays low until a tile header has arrived. The fabric then resumes as the specification's section
on resets says, from the oldest tile that the rasterizer has not released, and after a core reset the rasterizer
visits every tile again from that one.

Scan
----

The block has sixteen chains, fourteen on ``clk`` (1,226 or 1,227 flops) and two on ``fabric_clk`` (525 and
526), 18,223 scan flops in all. ``scan_en`` high selects shift in every flop and opens every clock gate, and the
``shift`` mode times shift and capture at 5 ns. ASAP7's scan flop has only an inverted output, and each flop takes
the previous one's inverted output on its scan input, so a bit inverts at every flop. A pattern loaded into a
chain of length n appears at ``scan_out`` inverted when n is odd, and the state of the k-th flop from the chain's
end comes out inverted when k is odd. ``make scan-shift`` shifts a random pattern through every chain of the
final netlist.

Timing models
-------------

``make model-table`` times sign-off's database and parasitics of the final layout in sign-off's own timer, with
the committed constraints, and sets the figures beside those of the three models. Every figure counts from the
block's pins, with the input driver's delay taken out and its slew kept, and the model's tables are interpolated
at sign-off's slews and the constraints' loads. Setup and hold of an input are the model's check against
sign-off's with its 5% derates, which the models' checks carry too. Clock to output, the combinational arc and
the insertion delays are against sign-off without derates, because the models carry none on their delay arcs,
and the top's timer applies its own. Capacitance is the pin's and its net's. The figures below are the worst of
each group of pins, in ps unless marked, from run V's build.

.. list-table::
   :header-rows: 1

   * - figure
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
   * - clk insertion delay, max
     - 306.3 / 303.7 (+2.6) (estimate)
     - 226.2 / 223.6 (+2.6) (estimate)
     - 181.1 / 178.8 (+2.3) (estimate)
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

Every difference over 3 ps has the model reading more than sign-off. The models are what the layout tool's
own timer reads on its own extraction (on run S's layout, the latest ``clk`` to ``cov_ready`` path read within
0.2 ps of the slow model in that tool), so the differences lie between that extraction and timer and
sign-off's. The causes below were traced on run S's layout, where the table read alike:

- Wire capacitance. The layout tool's extraction reads about 11% more than sign-off's on the median net, which
  makes the clock-to-output rows 3 to 7 ps slower in the models. The ``clk`` port's own net goes the other way,
  which is the whole -0.37 fF of its capacitance row.
- Cell delay. On the shortest ``frag_ready`` path one AO221x1 reads about 6 ps less in the layout tool than in
  sign-off at the same slew, so the model asks for 7 to 11 ps more hold there than sign-off found. That is on
  the safe side for the top. We did not trace why the two timers differ on that cell.
- The early clock-to-output rows (``cov_ready`` +3.8 to +6.6 ps, ``frag_*`` about +3 ps) have the model's output
  change later than sign-off's. A top that checks hold at the receiving registers with the models reads up to
  6.6 ps optimistic there, and should keep that margin or time the block flat.
- The greatest ``clk`` insertion delay ends at a fakeram's clock pin, whose load comes from its typical-only
  view, so that row is an estimate. No other boundary path passes a fakeram.

The references differ too. Sign-off counts a port budget from the clock arrival at a reference register near
the mean of the block's registers (249.0 ps after the ``clk`` pin at SS, without derates), while the models
count every arc from the pin and carry the block's insertion delay inside their setup, hold and clock-to-output
figures. A top timed with the models therefore needs no separate allowance for the block's tree.

Flat timing
-----------

The block is one flat level, and its timing is signed off on the whole netlist. Inside it, the worst setup path
keeps +1.3 ps at SS (``cov_data`` to ``cov_ready``, register paths +13.2 ps), and the worst hold path +2.4 ps at
FF (a scan path into the setup pipe's word queue), each beyond the 30 and 8 ps of uncertainty. Flat timing of a
block inside a chip has read hold 4 to 6 ps worse than the block alone, so a flat run of the shader core with this
netlist and SPEF must check these margins again, hold first.

Estimated or open
-----------------

- The fakerams have only a typical view. Sign-off derates their delays by 10% on both sides, and their power and
  any model arc through them are estimates.
- Hold keeps +2.4 ps at FF inside the block, less than the 4 to 6 ps that flat timing can take (above).
- The copy link of the final netlist's equivalence chain is proven only from the all-zero power-up state
  (README, open items).
