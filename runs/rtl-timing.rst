RTL timing and stage balance at placement
=========================================

These runs decided the RTL changes of the admission path, the synthesis margin and the stage balance of the
interpolator. Each is a synthesis and a placement of the whole block at 909 ps, SS, ideal clocks, 5% OCV and
30 ps of setup uncertainty, read with ``flow/report.tcl`` and ``scripts/stage_spread.tcl``.

Admission path
--------------

The first placement of the trial netlist (commit 25e593a, placement without timing repair) missed by 105.5 ps,
and the worst path ran from the coverage register through the tile table to ``cov_ready``:

.. code-block:: text

   -105.5 ps  u_interp_ctrl.s1_tag[3] -> cov_ready
              INVx1 on 18.1 fF, 136 ps; XNOR2 tag compare; OR3, NOR2, NAND2 (K lookup); OA22, NAND2, NOR3,
              AOI21 (last-beat test and issue_free); output buffer
    -44.5 ps  u_interp_ctrl.s1_tag[3] -> u_interp_ctrl.s2_row[7]

The page lookup sat in cycle 1, so both the register part of ``cov_ready`` and the plane row went through the
tag compare and the K multiplexer. The lookup now runs in cycle 0 on the tag at the pins, and K and the page
list are registered with the quad (commit 2c7b8ac). The table cannot change under the lookup, because an entry
is allocated long before its tile can be admitted and freed only after the release. The next placement missed
by 63.6 ps, and the admission paths had left the top of the list.

Synthesis margin
----------------

Synthesis keeps no margin of its own for placed wires. With the 5% late derate of the SDC, it built the final
adders of the lanes and the setup's partial products as short carry chains, and placement missed by up to
63.6 ps on them. A late derate of 10% in the synthesis script gave -44.9 ps on the same RTL, with 70,445 cells
against 70,341. Synthesis at high effort on that RTL placed worse (-141.0 ps, on the paths from ``cov_data``
into the lookup registers) and took 4 minutes against 41 s, so the flow stays at medium effort.

Stage balance
-------------

The stage spread script takes the worst register-to-register path into each cycle's registers, SRAM pins and
ports aside. On the placed database with timing repair (netlist B of the table) it read:

.. list-table::
   :header-rows: 1

   * - cycle
     - before (ps)
     - after (ps)
     - what moved
   * - 1
     - 729.2
     - 708.3
     -
   * - 2
     - 815.0
     - 850.6
     -
   * - 3
     - 675.6
     - 767.5
     - alignment shift, flush and inversion now finish here
   * - 4
     - 865.4
     - 867.9
     - odd multiples only
   * - 5
     - 707.0
     - 878.1
     - low 18 bits of the exact sum
   * - 6
     - 871.2
     - 839.8
     - high 17 bits by carry select, magnitude
   * - 7
     - 830.8
     - 803.5
     - last one-bit normalizing step moved out
   * - 8
     - 755.5
     - 742.7
     - last normalizing step moved in
   * - spread
     - 195.6
     - 169.8
     -

The change is commit 02b98c7. Cycles 1 and 2 did not change in the RTL: their figures move by up to 50 ps
between placements, which is about the size of the remaining excess over the 136 ps that the specification
sets for the routed database. Cycle 1 (708 ps) and cycle 8 (743 ps) are now the short stages, and cycle 5
(878 ps) the long one. The stage spread is still open: it is judged after routing, where recovery downsizes
the short stages.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS (ps)
     - func TNS (ps)
     - cells
   * - lookup in cycle 1, synthesis derate 5%
     - -105.5
     - -1192.0
     - 71,244
   * - lookup in cycle 0, synthesis derate 5%
     - -63.6
     - -464.4
     - 70,341
   * - lookup in cycle 0, synthesis derate 10%
     - -44.9
     - -595.9
     - 70,445
   * - the same at high synthesis effort
     - -141.0
     - -4348.7
     - 68,917
   * - rebalanced stages, timing repair at placement
     - +14.6 (worst slack)
     - 0
     - 69,535
