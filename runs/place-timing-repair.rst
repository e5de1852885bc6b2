Timing repair at placement
==========================

The first placements missed the 909 ps clock by about 45 ps in the functional mode. On netlist A (see the
table of runs) the stock placement gave a WNS of -44.9 ps and a TNS of -595.9 ps over 61 endpoints. Clocks are
ideal at this stage, and the SDC carries the 5% OCV and 30 ps of setup uncertainty.

What the paths showed
---------------------

We read the 20 worst paths one by one. Most of them lose their time in cells that are too weak for the wire
they drive, not in logic depth:

.. code-block:: text

   -44.9 ps  u_setup_pipe.u_product_0.s4_shift[6] -> u_setup_pipe.u_product_0.s5_result[7]
             AND3x1_ASAP7_75t_L  fanout 1  14.1 fF  slew 180.5  delay 103.6   (last gate before the flop)
   -36.3 ps  cov_data[20] -> cov_ready
             BUFx3_ASAP7_75t_SL  fanout 4  13.9 fF  delay 33.9   (port buffer into the admission logic)
   -20.1 ps  u_setup_pipe.carry[2].differences.value[4] -> u_setup_pipe.u_product_1.s1_partial_00[21]
             BUFx2_ASAP7_75t_SL  fanout 19  14.8 fF  delay 47.6

An earlier netlist showed the same pattern more plainly, with an INVx1 driving 18.5 fF at 237 ps of slew on
the path from ``cov_data[26]`` into ``u_interp_ctrl``. Synthesis sizes the cells before there are wires, and
global placement left these drivers as they were. A few
paths are plain logic depth instead: the magnitude step of the lanes (``s6_sum`` to ``s7_magnitude``) runs
through a ripple of about twenty AOI21 cells, and the FIFO read pointer of ``u_param_fifo`` goes through the
packet parser's pop decision and back. Those belong to the RTL.

Fix
---

``flow/3_place.tcl`` now runs ``repair_timing -setup`` after the port buffers and the electrical repair, on
the global placement, and legalizes afterwards. On netlist A it removed 812 buffers, added 327, resized
17,944 cells (3,793 up, 2,466 down, 11,685 to another threshold voltage) and rebuilt 661 small cones of logic.
The cell area stayed at 12,726 um2. The equivalence check of the placed netlist still passes, in 41 s.

We also tried the repair without pin swaps and without rebuilding logic, which keeps the netlist closer to
the synthesized one. It gave -20.8 ps and -79.3 ps, so we kept the full repair, since equivalence costs no
more with it.

.. list-table::
   :header-rows: 1

   * - netlist
     - placement
     - func WNS (ps)
     - func TNS (ps)
     - failing endpoints
     - cell area (um2)
     - SLVT share
   * - A
     - stock
     - -44.9
     - -595.9
     - 61
     - 12,726.3
     - 8.9%
   * - A
     - with repair
     - -10.6
     - -18.7
     - 2
     - 12,726.2
     - 11.2%
   * - B
     - stock
     - -43.0
     - -688.6
     -
     - 12,628.7
     - 8.5%
   * - B
     - with repair
     - +12.2
     - 0
     - 0
     - 12,625.5
     - 10.5%

What is left
------------

On netlist A two endpoints still missed, both from ``u_setup_pipe.word_queue[1].count[1]`` to ``addr_in[6]``
of vertex banks 0 and 1 (-10.6 and -8.0 ps). The address is computed in the southwest, where setup sits, and
travels to the banks on the north edge through the vertex store's multiplexers within the cycle. The last
386 ps of the path are two multiplexer stages and two repeaters on 12 fF of wire between them. Registering the bank address beside the vertex
store would take it off the critical list. On netlist B every endpoint meets, and the worst path runs from
``u_interp_ctrl.s5_quad_x[3]`` to ``u_lane_1.s6_low_zero`` (+12.2 ps), the quad position that fans out to all
eight lanes.

In the shift mode every register is timed (0 unconstrained endpoints, 0 unclocked registers), and the worst
setup slack is the 909 ps bound on the clock crossings (+118.8 ps stock, +169.3 ps repaired on netlist B).
The scan shift paths themselves have over 4.7 ns of slack at 200 MHz. Hold is met everywhere with ideal
clocks, by at least 6.6 ps against the 8 ps of hold uncertainty.

Not checked here: the clock tree, hold repair, routing and extracted parasitics. The SLVT share after repair
(10.5 to 11.2%) stays well under the 25% cap. The broadcast registers of ``u_interp_ctrl`` are not yet
duplicated.
