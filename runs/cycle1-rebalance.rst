Cycle 1 rebalance and the second sign-off
=========================================

Three attempts at the placed stage spread had missed (``placed-spread-trials.rst``,
``synthesis-spread-trials.rst``), all with cycle 1 as the short stage. Its worst path starts at ``s1_triangle``
and runs through the row multiple of ceil(K/2) and the page select into ``s2_row``, and its slack of 175 ps
or more left it in single-strength cells that moved by up to 42 ps with every netlist.

RTL change
----------

The decrement that turns K into the last beat number, ceil(K/2) - 1, ran in cycle 0 beside the page lookup,
where the paths into the ``s1_`` registers keep about 277 ps. It now runs in cycle 1 on the registered K
(``s1_lookup_components``), in front of the row multiple that it selects. Cycle 0 keeps only the one-beat flag
(``s1_lookup_single``), so the register part of ``cov_ready`` still starts from a flop (commit 226ba88). The
change adds one register, and synthesis gave 69,198 cells (18,196 registers) against 69,528 (18,195).

Sign-off's bench (16 of 16 items) and mutants (29 of 30 and 20 of 20 caught, survivor 23 as before) passed on
the new RTL.

Placement
---------

The flow's placement of the new netlist, at eight threads, reads:

.. code-block:: text

   cycle  registers      slack     delay  worst path
   1      s2_            156.2     752.8  u_interp_ctrl.s1_triangle[0]$_DFF_P_/QN -> u_interp_ctrl.s2_row[5]$_DFF_P_/D
   4      s5_             30.0     879.0  u_interp_ctrl.s4_inverted[112]$_DFF_P_/QN -> u_interp_ctrl.s5_broadcast[454]$_DFF_P_/D
   5      s6_             22.0     887.0  u_interp_ctrl.s5_quad_x[3]$_DFF_P_/QN -> u_lane_0.s6_low[17]$_DFF_P_/D
   spread 134.2 ps, limit 136.3 ps (15% of 909 ps): PASS

.. list-table::
   :header-rows: 1

   * - figure
     - RTL ed550d2
     - RTL 226ba88
   * - stage spread, placed
     - 160.2 ps
     - 134.2 ps
   * - stage spread after the broadcast copies
     - 138.7 ps
     - 137.1 ps
   * - shortest stage after the copies
     - cycle 1, 730.7 ps
     - cycle 3, 756.1 ps
   * - placed func worst slack
     - -16.6 ps (``cov_ready``)
     - -13.9 ps (setup pipe into a vertex bank's address)
   * - placed shift worst slack
     - +122.1 ps
     - +123.4 ps
   * - utilization at the floorplan, placed
     - 54.8%, 55.5%
     - 54.7%, 55.5%

The placed database now meets the limit by 2.1 ps. After the broadcast copies the spread is 137.1 ps, 0.8 ps
over, because a copy shares its register's data net, which slows cycle 4 into that register, and the repair
after the copies only mends negative slack. Cycle 1 is no longer the short stage there (793.4 ps).

Routing
-------

The first whole sign-off run of the new layout failed one check, setup in func at SS:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1022 s
           fail setup/func/SS: -0.015671 ns (at least 0), u_setup_pipe.u_product_0.s3_sum[75]$_DFF_P_/QN to
           u_setup_pipe.u_product_0.s4_shift[0]$_DFF_P_/D; 20 of 37225 endpoints miss, by 0.1391 ns in all

The routed repair runs with scan enable free, so that the scan enable tree and the shift paths are repaired
(``backend-signoff-pass.rst``). In that view the shift paths from scan enable miss by some 700 ps at the
functional clock, and the rounds ended on them. The flow's own timer then read the setup pipe and lane paths
at up to -26 ps besides ``cov_ready`` (-40.5 ps, which the flow reads about 40 ps worse than sign-off). The
earlier netlist had no such misses, so the gap never showed. The ECO stage now runs a second, setup-only
repair with the case analysis set (commit fc67924). On a copy of the routed database it took the functional
misses other than ``cov_ready`` from a total of -327 ps to -10 ps, the worst to -7.6 ps. A setup margin of
10 ps in that repair, in place of 3 ps, did worse (one round kept, total -366 ps) and was not taken.

The second whole run, from the new ECO stage on, failed LVS instead: 3,992 wires and 4,153 cells of the
database were missing from the GDS. The GDS was that of the first run. Make had rebuilt ``6_final.odb`` but
kept the DEF's old date, because the rule for the files written beside a database had no recipe, so the GDS
looked current. Those rules now have an empty recipe (commits bdc90c7, 5d086ee), and the third run rebuilt
the GDS from the new DEF without touching the layout stages.

The third run passed every check but one endpoint of setup at SS, by 0.48 ps
(``u_setup_pipe.u_product_0.s4_shift[0]``), where the router's last detailed passes had lengthened a path that
the flow's timer read at +3 ps. The ECO stage now ends with a step for such near misses (commit b3deff5). It
swaps each LVT combinational cell on a register-to-register path with less than 3 ps of slack in the flow's
timer to its SLVT twin, which has the same footprint and pins, so the routing stays as it is. Port paths are
left out, because the flow's timer reads ``cov_data`` to ``cov_ready`` about 40 ps worse than sign-off does.
The step swapped 62 cells, and every register endpoint then read at least +3.1 ps in the flow's timer, with
hold unchanged.

Sign-off from an empty build folder
-----------------------------------

``make -k signoff BUILD=build/rb THREADS=8`` at commit b3deff5, on a machine with an empty cache, rebuilt
everything from the committed files in 59 minutes and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1376 s
   PASS  lvs          7 of 7 items passed, 964 s
   PASS  electrical   13 of 13 items passed, 1361 s
   SIGNOFF PASS attr_interp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   spread 47.0 ps, limit 136.3 ps (15% of 909 ps): PASS
   SLVT share 6.8% of all cells, limit 25%
   SCAN PASS 16 chains
   XCHECK PASS
   PASS all rules
   COPIES PASS 27 copies with the cell, clock, data and scan enable of their registers

Both links of ``make equiv-final`` proved equal (register by register, scan enable at 0). The copy link
(``make equiv-copies``), run afterwards on the same databases, stopped at 678 s without a relation
(``equivalence-final-chain.rst``). The run rewrote ``runs/signoff.csv``. The worst setup
item is the port path ``cov_data[13]`` to ``cov_ready`` at +0.3 ps, and the worst register path is
+5.9 ps (``u_setup_pipe`` reciprocal into the multiplier's first partial products).

.. list-table::
   :header-rows: 1

   * - figure
     - RTL ed550d2, run S
     - RTL 226ba88, this run
   * - setup SS / TT / FF, output paths included (ps)
     - +14.2 / +50.5 / +69.1
     - +0.3 / +41.8 / +63.5
   * - setup SS, register paths only (ps)
     - not recorded
     - +5.9
   * - hold SS / TT / FF (ps)
     - +18.6 / +10.5 / +4.5
     - +14.5 / +9.2 / +4.9
   * - shift mode setup, SS (ps)
     - +125.8
     - +107.0
   * - stage spread, routed
     - 73.0 ps
     - 47.0 ps
   * - SLVT share
     - 9.4%
     - 6.8%
   * - worst slew, SS
     - 0.294 ns
     - 0.297 ns
   * - clock skew, port skew ``clk`` / ``fabric_clk``
     - 33.4 ps, 10.4 / 2.4 ps
     - 39.8 ps, 10.2 / 4.0 ps
   * - static IR drop
     - 1.13%
     - 1.15% (8.1 mV)
   * - power on the workload, TT
     - 78.1 mW
     - 78.2 mW
   * - cells placed, cell area, utilization of the L core
     - 84,816, 13,823 um2, 59.1%
     - 85,841, 13,906 um2, 59.3%
   * - DRC markers beyond the stock ones, router violations
     - 0, 0
     - 0, 0

Final global routing had no overflow (13 tracks after the first extra iteration, none after the second), and
detailed routing ended with no violation. Every file of the layout, from the synthesized netlist to the final
netlist, has these SHA-256 prefixes: synthesized netlist 7d7500464b9e, placed DEF 35e70b99a2d0, DEF after the
copies 64af455adf88, after the clock trees 5235763d8f5b, routed 4796736b217f, after the ECO b667a1d00cdb, final
DEF 51584f778db2 and final netlist 93c06fea2a41.

A trial that was not taken
--------------------------

To close the 0.8 ps after the copies, the repair after the copies ran with a setup margin of 20 ps on a copy
of the placed database (six threads). It resized 4,312 cells and left cycle 4 at 892.3 ps, while cycle 8 came
out 51 ps faster (748.9 ps), so the spread grew to 143.4 ps. The flow keeps the repair without a margin, and
the 137.1 ps after the copies stays listed as a miss of the estimate before the clock tree. The placed
database meets the limit, and the routed one, which the specification judges, reads 47.0 ps.

Repeat from an empty build folder
---------------------------------

``make final gds BUILD=build/fresh2 THREADS=8`` at the same commit rebuilt the layout in a second empty folder.
The synthesized netlist, every stage's DEF and the final netlist have the SHA-256 prefixes above, so the layout
repeats byte for byte at eight threads. The sign-off run was not repeated on it.
