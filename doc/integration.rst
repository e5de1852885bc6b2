Integration notes
=================

``attr_interp`` is one flat block that the shader core instantiates once. This page lists what the shader-core
integrator receives and what the block expects from its surroundings. Port behaviour and formats are in the
attr_interp specification and the attr_interp interface document, and the floorplan and grid in the floorplan
document. Figures below come from the signed-off run (``runs/cycle1-rebalance.rst``) unless a row says
otherwise, and the README says what is still open.

Views
-----

``make views`` writes every view into ``build/views/`` from the final database of the flow.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``attr_interp.gds``
     - layout, merged with the cells' layouts; the fakerams stay empty cells
   * - ``attr_interp.lef``
     - abstract of the bounding box with pins on M4 and M5 and supply pins on M8 and M9; its obstructions cover the L
       only, so the notch stays free for the tile color buffer
   * - ``attr_interp_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models, one corner written per session, from constraints without the driving cells
   * - ``attr_interp.v``
     - final netlist
   * - ``attr_interp.spef``
     - parasitics of the final layout
   * - ``attr_interp_func.sdc``, ``attr_interp_shift.sdc``
     - the block's constraints for the two modes

Outline and pins
----------------

The bounding box is 246.456 by 189.54 um. The northeast quarter, from x = 123.228 um and y = 94.77 um, belongs to
the tile color buffer, and nothing of the block, grid included, enters it. The block's rows end 1.08 um inside the
outline on every edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
   * - ``param_*``, ``fabric_clk``, ``fabric_rst_n``
     - west, 45 to 145 um
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south, west half
   * - ``clk``, ``rst_n``
     - south, at the notch line
   * - ``cov_*``
     - south, east half
   * - ``frag_*``
     - east, below the notch

Supplies
--------

``VDD`` and ``VSS`` are the block's M8 and M9 straps, 1.6 um wide at a pitch of 21.6 um for each pair. The chip's
straps should land on them at that pitch or a multiple of it. Signals stay on M2 to M7, so the chip can route over
the block on M8 and M9 between the straps.

The block draws 78.2 mW on the workload run of the testbench at 909 ps, by sign-off's power check. Its own static
drop is 1.15% (8.1 mV) on each rail with feeds on M9, against the 3% that the specification allows. The chip's
grid down to the M9 straps has the remaining 1.85%, since the two drops add.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - insertion delay at SS (ps)
     - mean at the port registers, SS (ps)
     - port skew, SS (ps)
   * - ``clk``
     - 909
     - 271 to 332
     - 264
     - 10.2
   * - ``fabric_clk``
     - 1250
     - 130 to 138
     - 122
     - 4.0

The insertion delays are the flow's extraction of the final layout with the 5% late derate, over the clock
pins of every register in the domain. The last two columns are sign-off's clock check.

The two clocks are asynchronous. All crossings lie inside the parameter FIFO and are bounded to one core period.
Port budgets count from the mean arrival of the clock at the port registers, so the chip's clock tree should
deliver ``clk`` to the pin with the rasterizer's and the fragment pipe's registers in mind: a late ``clk`` at the
pin moves every port path of the block by the same amount.

``rst_n`` and ``fabric_rst_n`` are asynchronous, active low, and each passes a two-flop synchronizer in its own
domain. Either may be asserted alone. The fabric must then resume as the specification's section on resets
says, from the oldest tile that the rasterizer has not released, and after a core reset the rasterizer visits
every tile again from that one.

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
     - 10 fF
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
     - 40% of the 5 ns shift period
     - 4 fF

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``. ``cov_ready`` is the one output with logic
between the pins: ``cov_data`` reaches it combinationally, in 149 ps between the two budgets.

Scan
----

The block has sixteen chains, fourteen on ``clk`` (1,226 or 1,227 flops each) and two on ``fabric_clk`` (525 and
526). ``scan_en`` high selects shift in every flop and opens every clock gate. ASAP7's scan flop has only an
inverted output, and each flop takes the previous one's inverted output on its scan input, so a bit inverts at
every flop. A pattern loaded into a chain of length n appears at ``scan_out`` inverted when n is odd, and when
unloading, the state of the k-th flop from the chain's end comes out inverted when k is odd.

Flat timing
-----------

The design is one flat level, so its timing is signed off on the whole netlist, and no timing across a hierarchy
of partitions is needed inside the block.

Inside the block, the worst setup path keeps +5.9 ps at SS between registers and +0.3 ps on ``cov_data`` to
``cov_ready``, and the worst hold path keeps +4.9 ps at FF (a scan path in the output buffer), each beyond the
30 and 8 ps of uncertainty. A flat timing run of the shader core with this netlist and SPEF should check these
margins again, since the chip's clock tree and its extraction of the block's surroundings can move them.
