Floorplan
=========

``attr_interp`` is an L. The shader core's tile color buffer takes the northeast quarter of the bounding box, so
our cells, wires and grid stay in the west arm and the south arm. The parameter stream enters on the west edge,
the vertex banks line the north edge of the west arm, the coefficient macros stand on the south edge just west
of the notch, and the interpolator fills the south arm below the notch up to the fragment pins on the east edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box (die)
     - 246.456 x 189.54 um, 1.30:1
   * - notch (tile color buffer)
     - x from 123.228 um and y from 94.77 um to the northeast corner
   * - core margin
     - 1.08 um on every edge, the notch included
   * - L core
     - 34,098 um2
   * - rows
     - asap7sc7p5t, 0.054 x 0.27 um sites, only in the L

Outline
-------

The outline is sized from the first synthesis of the full RTL at 54% starting utilization of the L core. We
count cells and macros as OpenROAD does, standard cells by their LEF area and macros by their whole outline, and
we count the flops as scan flops, since the swap comes right after the floorplan.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells of the first synthesis (67,189 cells, 17,735 flops)
     - 10,720.8
   * - scan swap, 17,735 flops at 0.0729 um2 each (DFFHQNx1 0.2916 to SDFHx1 0.3645, the same for x2 and x3)
     - 1,292.9
   * - five fakeram_256x64 at 16.72 x 42 um
     - 3,511.2
   * - two fakeram_256x128 at 16.72 x 84 um
     - 2,809.0
   * - total
     - 18,333.9

At 54% this needs an L core of 18,333.9 / 0.54 = 33,952 um2. With a die of W by H, a margin m of 1.08 um and the
notch at half the width and half the height, the L core is

.. math::

   A = (W - 2m)(H - 2m) - \frac{W}{2}\,\frac{H}{2}

and with W = 1.3 H this gives H = 189.2 um and W = 245.9 um. We round H up to 702 rows (189.54 um) and W to
4,564 sites (246.456 um). Both are even, so the notch corner falls on a whole row and a whole site. The L core
is then 34,098 um2, and the starting utilization 53.8%.

The plan's estimate was 8,600 um2 of cells with scan and a box of about 219 x 168 um. Synthesis came out 40%
larger, mostly in ``u_setup_pipe`` (26,447 cells and 3,768 um2 against the 12,000 cells planned), so the
outline follows the synthesis as the plan asks. The notch floor at 94.77 um also clears the coefficient macros,
whose tops are at 85.1 um, so none of their pins faces the tile color buffer.

The outline is fixed at RTL freeze. Until then a new first synthesis that moves the cell area by more than a few
percent means a new outline by the same steps, and ``make check-floorplan`` holds the placed utilization of the L
core between 50% and 70%. The current synthesis has 11,023 um2 of cells without scan, which is 50.9% of the L
core with the macros. The scan swap, taps and tie cells bring it to 54.8% at the floorplan, and port buffers
and the electrical and timing repair to 55.5% at placement. The clock tree, hold buffers and the later timing
repair take the rest of the room. The floorplan stage writes its figure to
``reports/2_floorplan.utilization.txt`` and the placement reports repeat it, both counted as above.

Macros
------

Every fakeram has all its signal pins on its west edge on M4, and its supply stripes run east to west on M4. R0
faces the pins west and MY faces them east. No macro is turned, because R90 would lay the M4 pins and stripes
across the tracks. Each macro faces its pins to the logic that drives it, with a channel of 10 um for pin access
and hold buffers. ``flow/macros.tcl`` finds the macros by master and instance name and works out every position
from the core outline and the macros' own sizes, with x on the site grid and y on the M4 track pitch.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - place
   * - ``u_vertex_store.u_bank_0``
     - MY
     - north edge, against the west edge
   * - ``u_vertex_store.u_bank_1``
     - R0
     - 10 um east of bank 0, pins facing it
   * - ``u_vertex_store.u_bank_2``
     - MY
     - back to back with bank 1, 0.074 um east of it
   * - ``u_vertex_store.u_bank_3``
     - R0
     - 10 um east of bank 2, pins facing it
   * - ``u_vertex_store.u_triangle_ram``
     - MY
     - southwest corner, below the parameter pins
   * - ``u_coef_store.u_plane_ram_1``
     - MY
     - south edge, east edge at the notch line
   * - ``u_coef_store.u_plane_ram_0``
     - MY
     - south edge, 10 um west of plane RAM 1

Each bank is 16.72 um wide and 42 um tall, and the banks stand from x = 1.08 um to 17.8 um, 27.81 to 44.53 um,
44.604 to 61.324 um and 71.334 to 88.054 um, so they take 87.0 um of the 122 um of the west arm's north edge.
Banks 1 and 2 do not touch, because the fakeram's M4 obstruction covers the whole macro and counts as wide
metal, which needs 0.072 um of space to other M4. With x on the site grid that gap becomes 0.074 um. The planes of ``u_plane_ram_0`` cross
over ``u_plane_ram_1`` on M5 to M7 to reach the interpolator. Rows stop 2.16 um beside and 1.08 um above and
below each macro. Soft placement blockages cover the three pin channels, so global placement leaves them free
while detailed placement and repair can still put buffers there.

Pins
----

Release 1.0 placed the pins by ``place_pins`` within a stretch of their edge, on M4 on the west and east edges
and on M5 on the south edge. The stretches follow the placed macros, so no pin lands in front of a macro's back.
Every later release keeps release 1.0's pins: ``flow/pins.tcl`` places each signal pin on the layer, shape and
spot that release 1.0's abstract (``views/attr_interp.lef``) gives it, and ``make abstract-check`` holds each
release's abstract to that one.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - stretch
   * - ``param_*``, ``fabric_clk``, ``fabric_rst_n``
     - west
     - between the triangle store and the vertex banks (45.1 to 145.4 um)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - between the triangle store and the coefficient macros
   * - ``clk``, ``rst_n``
     - south
     - at the notch line, 123.2 to 127.2 um
   * - ``cov_*``
     - south
     - east half, from 129.2 um
   * - ``frag_*``
     - east
     - below the notch, 2 to 92.8 um

Spare cells
-----------

From release 2.0 on, groups of spare cells stand over the standard-cell area of the L, so that the next change
can be made in metal only. Release 1.1's change of the packet parser would have needed six AO32x1 and one each of
AO221x1, AO21x1, AND4x1, OR4x1, OR2x2, XOR2x2 and INVx1 inside the parser's area, 33.7 x 35.6 um. Each group holds
that set, and beside it a NAND2x1, a NOR2x1, inverters of two sizes (INVx1, INVx2) and buffers of two sizes
(BUFx2, BUFx4): 19 cells of 1.9 um2 in RVT, whose leakage is the lowest and whose footprints an ECO can swap for
the faster flavors without moving a wire. Every input of a group is tied low through the group's own TIELOx1,
outputs stay open, and there is no spare flop, since a flop would need a clock and a chain.

Pitch. A group's cells legalize within about 4 x 1 um around its lattice point, so a window of W x H holds a
whole group wherever it stands if the pitch is at most W - 4 um by H - 1 um, 29.7 x 34.6 um for the parser's
size. The lattice is 24 x 24 um, from (12, 12) um, which keeps 5.7 um in x and 10.6 um in y for legalization
and for the points that move. A point on a macro, its halo or a channel takes the nearest place within 12 um
where the whole group fits in rows, so the rows beside the macros keep their share; a point with none in reach,
deep in the notch or inside a macro, gets no group. On the folded netlist that gives 62 groups, 20 of them moved,
with 1,178 cells, 62 tie cells and 118 um2, 0.9% of the cell area.

``flow/spares.tcl`` places the groups after global placement, before legalization and the clock tree, marks them
dont_touch and fixes them once legal; SPARE_GROUPS limits them to the first few. ``make check-spares`` reads the
final DEF: every window of 33.7 x 35.6 um on a 2 um step that has half its area in rows must hold the whole set
(cells counted by their centres, from any group), and every spare input must be on its group's tie net and every
output open. ``make check-spares-selftest`` drops one group and must see windows fail. Our cell report counts the
spares apart from the design's cells.

Power grid
----------

The grid has M1 and M2 rails along the rows, M5 and M6 straps over the cells and across the macros' M4 supply
stripes, and M7, M8 and M9 straps. The block's supply pins are its M8 and M9 straps, where the chip's grid joins
it, and the grid is fed on M9 only. Nothing of the grid enters the notch.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
   * - M1, M2
     - horizontal
     - 0.018
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 21.6
   * - M9
     - vertical
     - 1.6
     - 21.6

The vias from M6 to M7 and from M8 to M9 get a cut pitch of their own (0.078 and 0.114 um), because the default
arrays break the deck's via spacing. The chip's M8 and M9 straps are expected at 21.6 um or a multiple of it.

Static drop
~~~~~~~~~~~

The limit is 3% on each rail. We design against 3% of the slow supply, 18.9 mV, which is stricter than 3% of
the typical 0.7 V (21 mV) at which sign-off runs the drop. The power comes from a vectorless estimate of the first
placed run at the typical corner (131 mW with input activity 0.1, of which 22 mW in the macros' own tables) and
an allowance for the clock tree, which is not built yet.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - current density (uA/um2)
   * - logic and flops, vectorless, with 15 mW for the clock tree
     - 125
     - 6.4 over the 27,778 um2 outside the macros
   * - five fakeram_256x64 at 3 mW
     - 15
     - 6.1
   * - two fakeram_256x128 at 5 mW
     - 10
     - 5.1

We take 6.4 uA/um2 everywhere. Each strap on layer k serves a strip as wide as its pitch P(k) and is fed at the
straps of the next layer up, P(k+1) apart. With the layer's sheet resistance R(k) and strap width w(k), the drop
at the middle of a span is

.. math::

   \Delta V_k = \frac{R_k}{w_k}\, J\, P_k\, \frac{P_{k+1}^2}{8}

and for the rails R/w is that of M1 and M2 in parallel (27.9 ohm/um), with the row height (0.27 um) in place of
P(k). Sheet resistances are the platform's wire values times their width (M1 1.27, M2 0.83, M5 0.46, M6 0.38,
M7 0.40 ohm per square) and 0.4 ohm per square on M8 and M9. The M9 straps are the feed, so they add nothing
along their length.

.. list-table::
   :header-rows: 1

   * - part
     - span (um)
     - drop (mV)
   * - M1 and M2 rails between M5 straps
     - 5.4
     - 0.18
   * - M5 between M6 straps
     - 5.4
     - 0.48
   * - M6 between M7 straps
     - 10.8
     - 0.67
   * - M7 between M8 straps
     - 21.6
     - 2.96
   * - M8 between M9 straps
     - 21.6
     - 2.0
   * - vias, mostly the single cuts from the rails to M5 and the M5 to M6 arrays
     -
     - 2.1
   * - total
     -
     - 8.4

8.4 mV is 1.3% of 0.63 V. The same grid with M5 and M6 at 10.8 um and M7 at 21.6 um gave 17.8 mV by this
model, too close to the limit for an estimate that adds the layers' worst points as if they met in one place. We
keep the margin for a workload that may draw more than the vectorless figure, and for bumps that feed M9 at
points rather than along the straps, which adds M9's own drop on top. The sign-off IR check on the routed
database settles the figure.

Rows and taps
-------------

Rows exist only in the L and stop at the macros' halos. ``tapcell`` places taps 25 um apart in each row, in a
checkerboard, and endcaps at both ends of every row piece, so no cell is further than 25 um from a tap of its
own well. The kit allows 30 um. Tie cells come from synthesis, and ``insert_tiecells`` adds any that the
netlist still lacks.

Scan
----

Right after the floorplan, ``flow/scan_swap.tcl`` replaces every flop by its scan twin under the same name
(DFFHQNx1, x2, x3 by SDFHx1, x2, x3). SE goes to ``scan_en`` and SI to the flop's own QN, which holds its value
while shifting. The chains are stitched by location after the first global placement, which reconnects only SI
and the scan ports, so nothing of the swap needs to change then.

Checks
------

``make check-floorplan`` reads the placed DEF in OpenROAD and fails on any of these:

- a bounding box outside 1.2:1 to 1.4:1, or a notch that is not the northeast quarter within 2%;
- a placed utilization of the L core outside 50% to 70%;
- any cell, row, pin, signal wire or grid shape inside the notch, or a notch without a placement blockage and an
  obstruction on every routing layer;
- a pin off its edge or stretch, or on a layer above M7;
- a macro in any orientation but R0 and MY, outside the L core, off the site grid in x or the M4 track pitch in
  y, overlapping another, or with another macro or the outline less than 10 um in front of its pins;
- a layout script that lets signals above M7, signal wires above M7, or supply pins on layers other than M8 and
  M9;
- any flop that is not a scan flop, or any unplaced cell;
- scan chains other than sixteen from ``scan_in[i]`` to ``scan_out[i]`` through every scan flop, fourteen on
  ``clk`` and two on ``fabric_clk``, each within one flop of the others on its clock, and none ending on the
  first stage of a synchronizer.

Until the chains are stitched, every scan flop takes its own QN on SI and no chain exists. The check then
prints ``NOT CHECKED chains`` and ends with ``PASS all rules, but not checked: chains``, so the missing chains
never read as a pass. A partly stitched layout fails the rule.

``make check-floorplan-selftest`` shows that the check can fail. It copies the placed DEF with vertex bank 0
turned R90 and ``frag_valid`` moved to the west edge, and passes only if the check fails and names both.
``make check-floorplan-final-selftest`` does the same on the final DEF for the notch. Its copy has a cell, a
signal wire segment, a via, a patch and a grid strap moved or added into the notch, and the check must fail on
the notch rule alone and name all five. Patches (``RECT`` in the DEF) are read through the wire decoder, since
OpenROAD's path iterator leaves them out. Metal fill is not read, because the flow writes none.
