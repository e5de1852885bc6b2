Recovery of the short stages and the recorded sign-off run
==========================================================

The first routed database (``backend-first-route.rst`` and ``backend-hold-eco.rst``) met setup and hold at
sign-off, but the worst paths of the interpolator's stages spread over 181 ps against the 136 ps (15% of the
period) that the specification allows. This pass adds recovery after the hold ECO, opens a gap between vertex
banks 1 and 2, lets the floorplan check read the final DEF, and ends in one whole sign-off run from an empty
build folder, with ``make -k signoff BUILD=build/final THREADS=8`` and ``--record``. The netlist is netlist C
(69,535 cells, see the table of runs), as before.

Stage spread
------------

The stage spread script took the routed database's slack from placement estimates, since it extracted only
stages whose name held "route". It now extracts every database that has wires. On the first routed
database that moved the figure from 181.1 to 212.1 ps, with cycle 1 shortest:

.. code-block:: text

   cycle  registers      slack     delay  worst path
   1      s2_            244.3     664.7  u_interp_ctrl.s1_triangle[1]$_DFF_P_/QN -> u_interp_ctrl.s2_row[7]$_DFF_P_/D
   5      s6_             32.2     876.8  u_interp_ctrl.s5_quad_x[2]$_DFF_P_/QN -> u_lane_2.s6_low[17]$_DFF_P_/D
   spread 212.1 ps, limit 136.3 ps (15% of 909 ps): FAIL

Cycle 1's worst path is a chain of full adders from ``s1_triangle`` into the row count ``s2_row``, all LVT,
with about 200 ps to spare. Closing the spread from the long side would take 76 ps out of cycle 5, 48 ps out of
cycle 4 and some out of three more stages, so the short stages have to get slower.

The router's power recovery (``repair_timing -recover_power``) changed no cell on the routed database, so
``flow/5_recover.tcl`` steps the flavor of cells itself. Combinational cells off the clock nets go from SLVT to
LVT or from LVT to RVT when the slack at their output exceeds a threshold, in passes at 200, 150, 110, 80 and
60 ps. After each pass the steps that left a cell under 10 ps are taken back. Then every slowed cell on a path
under 10 ps, or loading one of its nets, goes back to its first flavor. A flavor step keeps the cell's outline
and pins, so no wire changes and the database needs no new route. Flops, clock gates and clock buffers stay
LVT, as the architecture asks.

On the first routed database recovery slowed 44,904 cells (42,840 to RVT, 2,064 to LVT) in 23 s, and the
spread fell to 44.0 ps (the rule below for untimed cells then kept 402 of them as they were). The first sign-off run on that layout (``--only slack,electrical``) failed the slew
limit on 33 scan enable pins in both modes (0.3258 ns against 0.32 ns). Recovery had turned the scan enable
buffers to RVT, because under func's case analysis that tree has no timed path and this session saw neither
slack nor slew there. Cells without a timed path now keep their flavor. The second try passed both checks,
with +11.6 ps of setup and +2.4 ps of hold.

On the routing of this pass, recovery first added six slew violations of its own and stopped the stage. It
now also takes back every slowed cell that drives a pin over 288 ps (90% of the library's 320 ps limit):

.. code-block:: text

   pass above 200 ps: 32588 cells slowed,     0 taken back, setup  -23.1 ps
   pass above  60 ps:  2390 cells slowed,  3690 taken back, setup  -34.3 ps
   taken back near late paths:   183 cells, setup  -23.2 ps
   taken back for slew: 7 cells
   cells slowed: 47959 (45861 to R, 2098 to L)

The -23.1 ps is ``cov_ready``, the port path that the flow reads about 38 ps worse than sign-off (see
``backend-first-route.rst``), and recovery leaves its cells alone.

We did not copy the ``s5_quad_x`` and ``s5_quad_y`` registers. Their path into ``s6_low`` is the longest
stage before recovery and within 5 ps of the longest after it, but recovery closes the spread without it, and eight more copies would be
eight more registers that our own equivalence job cannot pair.

Bank gap
--------

The router's check after fill found one M4 spacing marker between vertex banks 1 and 2, which stood 0.02 um
apart (44.53 and 44.55 um). The fakeram's M4 obstruction covers the whole macro and counts as wide metal, and
the technology asks 0.072 um between wide and other M4. ``flow/macros.tcl`` now starts the second pair 0.072 um
east of the first, which the site grid rounds to 0.074 um (bank 2 at 44.604 um). The check after fill then
found no marker.

Floorplan check and equivalence
-------------------------------

``scripts/check_floorplan.tcl`` stopped on a routed DEF, because ``getRect`` of the wire decoder takes output
arguments that Tcl cannot pass. It now reads each wire shape by shape through the wire path iterator, vias
and patches included. On the first routed DEF every rule passed, the chains included (16 chains over all 18,227
scan flops). ``make check-floorplan-final`` runs it on ``6_final.def`` as part of ``make signoff``.

The equivalence rule now takes ``EQUIV_NETLIST`` (the placed netlist by default, as in CI). Our own job still
pairs none of the broadcast copies, 58 in this run. The job compares from any power-up of the netlist, which
the RTL's reads past array ends need (an unknown of the reference may take any value there). In that mode
the copies have no partner, and the first pass got no answer in 900 s. The check can couple the power-up
values of unreset registers only when it starts from a reset and takes every unknown of the reference as
free. With a reset of four cycles it then stopped at once, because the reference alone shows unreset
registers at the SRAM pins after the reset. The row ``equiv_final`` stays in ``signoff/pending``. Sign-off's
equiv and rtl checks passed on the final netlist, copies included.

Sign-off
--------

The first run from an empty folder was stopped in sign-off, after eleven checks had passed, because the
pending row for the record check would have failed that check under ``--record`` (a row under which nothing
fails must go). With the row removed, the second run from an empty folder took 6 minutes to the GDS
and 49 minutes of sign-off:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 752 s
         fail slew/func/SS: 12 pins over; worst u_setup_pipe.stage_valid[12]$_DFF_P_/SE 0.3319 ns (at most 0.32)
         fail slew/shift/SS: 12 pins over; the same pins
   PASS  slack        36 of 36 items passed, 773 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=13823 power_mw=78.095 period_ns=0.909 setup_slack_ns=0.014222 hold_slack_ns=0.00446
   SIGNOFF FAIL attr_interp (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 12 pins hang on one INVx1 (SLVT) of the scan enable tree, which layout repair left with 11 loads. Recovery
did not touch it. Under func's case analysis scan enable is constant, so no stage of the flow saw a slew on
that tree, while sign-off times it in shift mode. Read with scan enable free, the flow's own extraction shows
the same 12 pins at up to 345 ps. A trial of ``flow/5_eco.tcl`` that lifts the case analysis for its repair,
run on a copy of this run's routed database, resized one cell and added one buffer on that net and left no slew
violation with scan enable free. After recovery and finishing, sign-off's electrical and slack checks both
passed on that trial layout (``--only slack,electrical``, 13 of 13 and 36 of 36 items, setup +14.2 ps, hold
+4.5 ps). That change came after the recorded run, was not judged by a whole sign-off run, and is not in the
committed flow yet.

The project's own scripts passed on the final database: stage spread 73.0 ps against 136.3 ps, SLVT 9.4% of all
cells, scan shift through all 16 chains, the four-state reset check, and the floorplan check of the final DEF
with 16 chains over all 18,253 scan flops.

.. code-block:: text

   cycle  registers      slack     delay  worst path
   1      s2_            103.3     805.7  u_interp_ctrl.s1_triangle[1]$_DFF_P_/QN -> u_interp_ctrl.s2_row[6]$_DFF_P_/D
   6      s7_             30.3     878.7  u_lane_5.s6_high_sum[0]$_DFF_P_/QN -> u_lane_5.s7_magnitude[1]$_DFF_P_/D
   spread 73.0 ps, limit 136.3 ps (15% of 909 ps): PASS

This run placed 58 broadcast copies (32 before) and its clock tree stage 10,267 hold buffers (6,435 before),
from the same netlist. The banks moved by 0.074 um, and the placement that followed differed from the first
pass's. The cell area grew from 13,542 to 13,823 um2.

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS (ps)
     - TNS
     - hold SS / TT / FF (ps)
     - spread (ps)
     - SLVT
     - cell area (um2)
     - overflow
     - DRC
   * - first pass after the hold ECO
     - +12.8
     - 0
     - +14.7 / +7.5 / +2.5
     - 212.1
     - 13.2%
     - 13,542
     - 0
     - 0 (1 router marker)
   * - the same with recovery (slack and electrical only)
     - +11.6
     - 0
     - +14.6 / +7.4 / +2.4
     - 44.0
     - 9.7%
     - 13,542
     - 0
     - not run
   * - this run, before recovery (flow's reading)
     -
     -
     -
     - 177.9
     -
     -
     -
     -
   * - this run, recorded
     - +14.2
     - 0
     - +18.6 / +10.5 / +4.5
     - 73.0
     - 9.4%
     - 13,823
     - 0
     - 0 (no router marker)

Setup at TT and FF read +51.6 and +70.0 ps, and shift mode +125.8 ps at SS. Power at sign-off's corner went
from 78.3 to 78.1 mW, leakage from 1.11 to 1.05 mW. Global routing of this run ended with 1 track of overflow
on one M6 gcell edge that still had free tracks, and detailed routing with no violation.

Not checked
-----------

The fix of the scan enable slew has not had a whole sign-off run. Spread figures before recovery are the
flow's extraction with ideal clocks, as the script reads every stage. The equivalence of the final netlist
rests on sign-off's equiv check alone.
