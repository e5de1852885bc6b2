Floorplan of release 3.0
========================

Release 3.0 lays out release 2.0's netlist in the 233.712 x 179.82 um box that the floorplan document derives
("Outline"). The synthesis is unchanged, since the RTL and its constraints are. The macros follow from the same
rules in the new core, and every pin moves along its edge in release 1.0's order (floorplan document, "Macros" and
"Pins"). These runs decided the placement density, the port nets and the notch corner. Each built its stages in a
build folder of its own from one floorplan (run F1) or from the synthesis, with ``THREADS=8``.

Timing at placement is the flow's report at SS with scan flops, clock gates, 5% OCV and 30 ps of setup
uncertainty, with ideal clocks. Global-route figures are the router's own before its repair, and sign-off's figures
come from ``signoff run --only slack,electrical,power``. Density is ``make region-density``: cell area over row area
in the L core, in each arm (split at the notch line) and in the band between the coefficient macros' tops and the
core's notch floor, and the densest 10 x 10 um window.

Placement density
-----------------

Release 2.0 placed at a target density of 0.62 for a starting utilization of 54%. Run F1's floorplan starts at
60.9% of the L core (12,327.2 um2 of cells with scan flops and tie cells, 6,320.2 um2 of macros, 30,631.0 um2 of
L core), so 0.62 left the placer almost no room to spread. We placed F1 at three targets and routed each globally
straight after placement.

.. list-table::
   :header-rows: 1

   * - run
     - target
     - placed setup (repair's own)
     - global route: overflow, setup, wire
     - density L / west / south / band
     - densest window
   * - P1
     - 0.64
     - +16.4 ps
     - 1 cell (M6 at the notch corner, 116.9, 89.5 um), +12.0 ps, 567,525 um
     - 56.1 / 54.2 / 58.5 / 58.2%
     - 68.2%
   * - P2
     - 0.68
     - +15.3 ps
     - none, +12.2 ps, 561,496 um
     - 56.1 / 54.3 / 58.3 / 67.4%
     - 73.1%
   * - P3
     - 0.72
     - +17.4 ps
     - 1 cell (M2 at the top of the south arm, 195.5, 84.4 um), +11.7 ps, 549,286 um
     - 56.1 / 54.3 / 58.4 / 64.0%
     - 76.1%

At 0.64 the setup pipe's product nets filled the one router cell at the notch corner; at 0.72 the output buffer
packed the top rows of the south arm. We took 0.68, which overflowed nowhere. Against the plan's expectation the
west arm is the less dense of the two (54% against 58%): the placer spreads the setup pipe into the rows between
the vertex banks and the coefficient macros, and the interpolator lanes fill the south arm.

Full layouts
------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route after the tree: overflow, setup
     - routed
     - sign-off
   * - L1
     - density 0.68
     - none, +9.5 ps
     - 0 router violations; flow's setup +6.6 ps
     - setup +12.7 ps, hold +11.0 ps; ``electrical`` failed: ``cov_valid`` had no port buffer
   * - L2
     - port nets held from repair
     - 4 cells (M2 1, M4 1, M6 2) at (116.9, 87.2) and (127.7, 85.5) um, -16.9 ps
     - 0 router violations; flow's setup +10.3 ps
     - not run
   * - L3
     - partial blockages at the notch corner
     - none, +7.9 ps
     - 0 router violations; flow's setup +10.3 ps
     - setup +16.1 ps (register and macro paths +16.3, ports +16.1), hold at FF +9.6 ps in both modes,
       ``electrical`` passed, standard-cell power 30.272 mW

In L1, timing repair at placement took out 835 buffers, the port buffer of ``cov_valid`` among them, and sign-off's
``port_buffers`` item failed on it::

    FAIL  electrical   12 of 13 items passed, 237 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cov_valid

The nets between the interface ports and their buffers are now kept from repair (``flow/3_place.tcl``), while the
buffers can still be sized.

L2's placement came out differently, and its global route overflowed at the notch corner, where everything that
setup sends to the interpolator turns east through the 2.6 um band above plane RAM 1 and along the top rows of the
south arm (``doc/images/attr_interp_3.0_congestion_l2.jpg``, drawn from L2's database after the clock tree). The
notch's obstruction takes part of the router's cells along that corner. L3 holds global placement and its repair to
50% density over the band and over a 12 um square of the south arm at the corner, and removes the blockages before
legalization. L3 routed globally without overflow and with 24.8 ps more setup before repair than L2, Its
congestion map (``doc/images/attr_interp_3.0_congestion.jpg``) still shows the notch corner as the hottest spot
along the notch edge, with no router cell over capacity in the router's own count.

.. list-table::
   :header-rows: 1

   * - L3
     - L core
     - west arm
     - south arm
     - band
   * - placed density (densest 10 um window in the L core 72.3%)
     - 56.1%
     - 54.4%
     - 58.2%
     - 48.3%
   * - final density (densest window 81.9%)
     - 59.1%
     - 57.7%
     - 60.8%
     - 51.4%

L3's global route used 21.7% of the routing resource (M2 15.8%, M3 25.2%, M4 30.5%, M5 15.0%, M6 27.6%, M7 15.0%),
against 22.1% in L2. The placement density map (``doc/images/attr_interp_3.0_density.jpg``) shows the cells spread
evenly over both arms, lighter at the south arm's corner under the notch, where the partial blockages held global
placement, and with a few emptier patches elsewhere in the south arm. At the placement report L3 reads -2.8 ps of setup on the vertex bank address (``word_queue[2].reserved[0]``
to ``u_bank_3`` ``addr_in[5]``), which repair after the tree closed.

The main build at 490dfde gave a final DEF equal to L3's byte for byte. Its utilization is 64.3% of the L core
after routing (``make check-floorplan-final``), with 13,399.7 um2 of cells.

What was not tried
------------------

No placement of its own for the band: the rows there stay in the design, at half density during global placement.
The power grid keeps release 2.0's widths and pitches; its drop is estimated in the floorplan document and sign-off's
IR check judges it on the release run.
