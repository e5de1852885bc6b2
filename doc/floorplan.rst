Floorplan
=========

``attr_interp`` is an L. The shader core's tile color buffer takes the northeast quarter of the bounding box, so
our cells, wires and grid stay in the west arm and the south arm. The parameter stream enters on the west edge,
the vertex banks line the north edge of the west arm, the coefficient macros stand on the south edge just west
of the notch, and the interpolator fills the south arm below the notch up to the fragment pins on the east edge.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
     - releases 1.0 to 2.0
   * - bounding box (die)
     - 233.712 x 179.82 um, 1.30:1, 42,026.1 um2
     - 246.456 x 189.54 um, 1.30:1, 46,713.3 um2
   * - notch (tile color buffer)
     - x from 116.856 um and y from 89.91 um to the northeast corner
     - x from 123.228 um and y from 94.77 um to the northeast corner
   * - core margin
     - 1.08 um on every edge, the notch included
     - the same
   * - L core
     - 30,631.0 um2
     - 34,097.9 um2
   * - rows
     - 658 rows of asap7sc7p5t sites (0.054 x 0.27 um), only in the L, the lowest 325 of them through the south
       arm
     - 694 rows, the lowest 343 of them through the south arm

Outline
-------

From release 3.0 the outline comes from the chip's cap rather than from a utilization. The chip's next floorplan
gives the block a bounding box of at most 42,042 um2, 10% under release 2.0's 246.456 x 189.54 um (46,713 um2).
The rest of the outline stays as it was, an L with the tile color buffer in the northeast quarter of a box of
about 1.3:1. We take the largest box of 1.3:1 with an even number of rows (0.27 um) and an even number of sites
(0.054 um) whose area stays within the cap, and round both counts down.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - height at 1.3:1 and the cap, the square root of 42,042 / 1.3 um2
     - 179.83 um, 666.05 rows
   * - height, rounded down to an even number of rows
     - 666 rows, H = 179.82 um
   * - width, 1.3 x 179.82 um
     - 233.77 um, 4,329.0 sites
   * - width, rounded down to an even number of sites
     - 4,328 sites, W = 233.712 um
   * - box
     - 42,026.1 um2, 1.2997:1

Rounding the sites up, as the outline of releases 1.0 to 2.0 did, would give 4,330 sites (233.82 um) and
42,045.5 um2, which is over the cap. The notch starts at half the width and half the height, and with even counts
its corner falls on a whole site and a whole row, 2,164 sites (116.856 um) from the west edge and 333 rows
(89.91 um) from the south edge.

With a margin m of 1.08 um on every edge, the L core is the core's box less the notch quarter, which is how our
utilization report counts it:

.. math::

   A = (W - 2m)(H - 2m) - \frac{W}{2}\,\frac{H}{2}

For release 3.0 that is 231.552 x 177.66 - 116.856 x 89.91 = 41,137.5 - 10,506.5 = 30,631.0 um2.

On the floorplan of release 3.0's placement trials (run F1), the cells take 12,327.2 um2 with the scan flops and
tie cells and without the taps, and the macros 6,320.2 um2. The L core therefore starts at 60.9%, where the same
cells would take 54.7% of release 2.0's L core. Release 2.0's final layout had 13,517.2 um2 of cells by sign-off's
count (run R), or 19,837.4 um2 with the macros. Over the new L core that is 64.8%, so we expect release 3.0 to
end near 65%.

Sizing the box by the cap departs from the specification's starting utilization of 54% and from an outline fixed at
RTL freeze. The RTL stays frozen, but the chip's next floorplan asks for the smaller box, so in release 3.0 the
utilization follows from the outline and not the other way round. Releases 1.0 to 2.0 used the 54% outline, derived
below.

``make check-floorplan`` holds the utilization of the L core, placed and final, between 55% and 75%. The window
moved up with the outline, because the smaller box starts near 61% and release 2.0's repair and clock tree add
about four points. The floorplan stage writes its figure to ``reports/2_floorplan.utilization.txt`` and the
placement reports repeat it, both counted as above.

Releases 1.0 to 2.0
~~~~~~~~~~~~~~~~~~~

These releases sized the outline from the first synthesis of the full RTL at 54% starting utilization of the L
core, and kept it fixed from RTL freeze on. Standard cells count by their LEF area and macros by their whole
outline, as OpenROAD counts them, and every flop counts as a scan flop, since the swap comes right after the
floorplan.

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

At 54% this needs 18,333.9 / 0.54 = 33,952 um2 of L core. The formula above with W = 1.3 H gives H = 189.2 um
and W = 245.9 um, which we rounded up to 702 rows (189.54 um) and 4,564 sites (246.456 um). That made an L core
of 34,098 um2 and a starting utilization of 53.8%.

The early estimate had been 8,600 um2 of cells with scan and a box of about 219 x 168 um. Synthesis came out
40% larger, mostly in ``u_setup_pipe`` (26,447 cells and 3,768 um2 against the 12,000 cells expected), and the
outline followed the synthesis. Before RTL freeze the synthesis had 11,023 um2 of cells without scan, 50.9% of
the L core with the macros. The scan swap, taps and tie cells brought it to 54.8% at the floorplan, and port
buffers and repair to 55.5% at placement. For these releases the floorplan check held the placed utilization
between 50% and 70%.

Macros
------

Every fakeram has all its signal pins on its west edge on M4, and its supply stripes run east to west on M4. R0
faces the pins west and MY faces them east. No macro is turned, because R90 would lay the M4 pins and stripes
across the tracks. Each macro faces its pins to the logic that drives it, with a channel of 10 um for pin access
and hold buffers. ``flow/macros.tcl`` finds the macros by master and instance name and works out every position
from the core outline and the macros' own sizes, with x on the site grid and y on the M4 track pitch. Release
3.0 keeps these rules, and they give the places below on the floorplan of release 3.0's placement trials (run F1)
(the lower left corner of the fakeram inside each instance).

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - place
     - lower left (um)
   * - ``u_vertex_store.u_bank_0``
     - MY
     - north edge, against the west edge
     - 1.08, 136.704
   * - ``u_vertex_store.u_bank_1``
     - R0
     - 10 um east of bank 0, pins facing it
     - 27.81, 136.704
   * - ``u_vertex_store.u_bank_2``
     - MY
     - back to back with bank 1, 0.074 um east of it
     - 44.604, 136.704
   * - ``u_vertex_store.u_bank_3``
     - R0
     - 10 um east of bank 2, pins facing it
     - 71.334, 136.704
   * - ``u_vertex_store.u_triangle_ram``
     - MY
     - southwest corner, below the parameter pins
     - 1.08, 1.104
   * - ``u_coef_store.u_plane_ram_1``
     - MY
     - south edge, east edge at the notch line
     - 99.036, 1.104
   * - ``u_coef_store.u_plane_ram_0``
     - MY
     - south edge, 10 um west of plane RAM 1
     - 72.306, 1.104

Each bank is 16.72 um wide and 42 um tall, and the banks stand from x = 1.08 um to 17.8 um, 27.81 to 44.53 um,
44.604 to 61.324 um and 71.334 to 88.054 um, as in release 2.0. They moved down with the north edge, from 146.448
um to 136.704 um, which is the 9.72 um that the box lost in height and 0.024 um more from rounding onto the M4
pitch. The west arm's north edge of the core now runs from 1.08 um to the notch line at 115.776 um, so the banks
take 87.0 um of its 114.7 um (75.8%, against 71.8% of 121.1 um in release 2.0), and 27.7 um stay free east of bank
3 instead of 34.1 um. Banks 1 and 2 do not touch, because the fakeram's M4 obstruction covers the whole macro and
counts as wide metal, which needs 0.072 um of space to other M4. With x on the site grid that gap becomes 0.074 um.

Rows stop 2.16 um beside and 1.08 um above and below each macro. Soft placement blockages cover the three pin
channels, so global placement leaves them free while detailed placement and repair can still put buffers there.

The coefficient macros stand on the south edge as before, with their tops at 85.104 um. Plane RAM 1 ends at 115.756
um, on the site grid just west of the core's notch line. The core's notch floor is now at 88.83 um, so 3.726 um
separate the macros' tops from it, against 8.586 um below release 2.0's floor at 93.69 um. Above the macros' halo,
which ends at 86.184 um, a band of 2.646 um is left below the notch floor (7.506 um in release 2.0). Nine rows fit
in it (from 86.4 um), against 27 in release 2.0, and they run the whole width of the south arm over the macros. The
notch floor still clears the macros, and none of their pins faces the tile color buffer. The planes of
``u_plane_ram_0`` cross over ``u_plane_ram_1`` on M5 to M7 to reach the interpolator.

Everything that setup sends to the interpolator turns east around the notch corner, through that band and along the
top rows of the south arm, and the notch's obstruction takes part of the router's cells there. The first full layout
of the smaller outline with the port nets held (run L2) overflowed in two global-route cells at the corner, at
(116.9, 87.2) and (127.7, 85.5) um. Placement therefore puts two partial blockages of 50% density over the band
above plane RAM 1 and over a 12 um square of the south arm at the corner, for global placement and its repair
only. They are removed before legalization, which would take them as full blockages over the taps. With them
the next layout (run L3) routed globally without overflow.

Pins
----

Release 1.0 placed the pins by ``place_pins`` within a stretch of their edge, on M4 on the west and east edges
and on M5 on the south edge. The stretches follow the placed macros, so no pin lands in front of a macro's back.
Releases 1.1 and 2.0 kept those pins exactly, and ``make abstract-check`` held their abstracts to release 1.0's
(``views/attr_interp.lef``).

Release 3.0's smaller box moves the vertex banks, the coefficient macros, the notch and the east edge, so
``flow/pins.tcl`` places every signal pin again from release 1.0's abstract. Each pin keeps its edge, layer and
shape, and each group keeps its order along the edge. A pin's position maps linearly from its group's stretch in
release 1.0 to the same stretch in the new floorplan, whose ends are the macro edges or outline lines that bound
the group. The core clock and reset are not scaled. They move with the notch line and keep their distance east
of it. Each pin then goes to the nearest track (M4 and M5 tracks are 0.048 um apart, from 0.012 um), and a pin
that would come closer than two tracks to the one before it moves on along the edge. No two pins are then closer
than release 1.0's closest, and the order stays. The floorplan stage stops if a pin ends outside its stretch.

The table gives the stretches and, from the floorplan of release 3.0's placement trials (run F1) and from release
1.0's abstract, the centres of the first and last pin of each group, along the edge (y on the west and east
edges, x on the south edge).

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge, layer
     - stretch, release 3.0 (release 1.0), um
     - first to last pin, release 3.0, um
     - first to last pin, releases 1.0 to 2.0, um
   * - ``param_*``, ``fabric_clk``, ``fabric_rst_n``
     - 132
     - west, M4
     - top of the triangle store to the foot of the vertex banks, 43.104 to 136.704 (43.104 to 146.448)
     - 44.94 to 74.748
     - 45.132 to 77.964
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - south, M5
     - east edge of the triangle store to ``u_plane_ram_0``, 17.8 to 72.306 (17.8 to 78.678)
     - 19.644 to 68.988
     - 19.884 to 74.892
   * - ``clk``, ``rst_n``
     - 2
     - south, M5
     - east of the notch line at 116.856 (123.228)
     - 116.892 to 116.988
     - 123.276 to 123.372
   * - ``cov_*``
     - 34
     - south, M5
     - notch line to the east edge, 116.856 to 233.712 (123.228 to 246.456)
     - 122.556 to 231.804
     - 129.228 to 244.428
   * - ``frag_*``
     - 259
     - east, M4
     - south edge to the notch floor, 0 to 89.91 (0 to 94.77)
     - 3.036 to 82.908
     - 3.18 to 87.372

Release 3.0's abstract becomes the base that ``make abstract-check`` holds later releases to. Its pins cannot
equal release 1.0's, so ``make compare-abstract`` stands beside it and compares it with the abstract of releases
1.0 to 2.0 (``views/attr_interp.lef``, which release 2.0's ``views/attr_interp-2.0.lef`` equals below its first
line) in pin names, directions, layers, sides and the order along each side.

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
deep in the notch or inside a macro, gets no group. In release 2.0 that gave 62 groups (run R), 20 of them moved,
with 1,178 cells, 62 tie cells and 118 um2, 0.9% of the cell area.

Release 3.0 keeps the lattice, 24 x 24 um from (12, 12) um, over its smaller L. On the first full layout of the
new outline (run L1) that gives 54 groups, 13 of them moved off a macro or its halo, with 1,026 cells and 54 tie
cells, and ``make check-spares`` finds the whole set in every one of its 4,296 windows.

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

The limit is 3% on each rail. We design against 3% of the slow supply, 18.9 mV, which is stricter than 3% of the
typical 0.7 V (21 mV) at which sign-off runs the drop. The power comes from a vectorless estimate of the first
placed run at the typical corner (131 mW with input activity 0.1, of which 22 mW in the macros' own tables) and an
allowance for the clock tree, which that run did not have yet. These 150 mW stay the design basis for release 3.0,
whose RTL and macros are unchanged. On the workload release 2.0 drew 77.3 mW at sign-off (run R), 30.3 mW of it in
the standard cells and 47.0 mW in the macros' own tables. The macros drew more than their 25 mW of the basis, but
the block as a whole stayed at about half of it.

The same power in release 3.0's smaller core raises the current density. The logic now spreads over the L core
less the macros, 30,631.0 - 6,320.2 = 24,310.8 um2, where releases 1.0 to 2.0 had 27,777.7 um2. The macros'
own density does not change.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - current density, release 3.0 (uA/um2)
     - current density, releases 1.0 to 2.0 (uA/um2)
   * - logic and flops, vectorless, with 15 mW for the clock tree
     - 125
     - 7.3 over 24,311 um2
     - 6.4 over 27,778 um2
   * - five fakeram_256x64 at 3 mW
     - 15
     - 6.1
     - 6.1
   * - two fakeram_256x128 at 5 mW
     - 10
     - 5.1
     - 5.1

We take 7.3 uA/um2 everywhere (6.4 uA/um2 in releases 1.0 to 2.0). Each strap on layer k serves a strip as wide
as its pitch P(k) and is fed at the straps of the next layer up, P(k+1) apart. With the layer's sheet resistance
R(k) and strap width w(k), the drop at the middle of a span is

.. math::

   \Delta V_k = \frac{R_k}{w_k}\, J\, P_k\, \frac{P_{k+1}^2}{8}

and for the rails R/w is that of M1 and M2 in parallel (27.9 ohm/um), with the row height (0.27 um) in place of
P(k). Sheet resistances are the platform's wire values times their width (M1 1.27, M2 0.83, M5 0.46, M6 0.38,
M7 0.40 ohm per square) and 0.4 ohm per square on M8 and M9. The M9 straps are the feed, so they add nothing
along their length. The drop in the vias grows with the current they carry, so we scale the earlier via figure
by the density, 2.1 mV x 7.3 / 6.4 = 2.40 mV.

.. list-table::
   :header-rows: 1

   * - part
     - span (um)
     - drop, release 3.0 (mV)
     - drop, releases 1.0 to 2.0 (mV)
   * - M1 and M2 rails between M5 straps
     - 5.4
     - 0.20
     - 0.18
   * - M5 between M6 straps
     - 5.4
     - 0.55
     - 0.48
   * - M6 between M7 straps
     - 10.8
     - 0.76
     - 0.67
   * - M7 between M8 straps
     - 21.6
     - 3.38
     - 2.96
   * - M8 between M9 straps
     - 21.6
     - 2.30
     - 2.0
   * - vias, mostly the single cuts from the rails to M5 and the M5 to M6 arrays
     -
     - 2.40
     - 2.1
   * - total
     -
     - 9.6
     - 8.4

9.6 mV is 1.5% of 0.63 V, against 8.4 mV (1.3%) for releases 1.0 to 2.0, and stays well within the 18.9 mV
limit. The same grid with M5 and M6 at 10.8 um and M7 at 21.6 um gave 17.8 mV by this model at 6.4 uA/um2 and
gives 20.3 mV at 7.3 uA/um2, which is over the limit. We keep the margin for a workload that may draw more than
the vectorless figure, and for bumps that feed M9 at points rather than along the straps, which adds M9's own
drop on top.

Release 2.0's sign-off IR check gave 1.13% (run R). Scaled with the area of the L core, the same power gives
about 1.26% for release 3.0 (1.13% x 34,098 / 30,631). Sign-off's IR check on the routed database of release 3.0
(run K) reads 1.57% (10.96 mV of the typical 0.7 V), 1.4 mV above this section's 9.6 mV and well under 3%.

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
- a placed utilization of the L core outside 55% to 75%;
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
