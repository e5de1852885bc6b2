Scan enable repair and the first passing sign-off run
====================================================

The recorded run of ``backend-recovery.rst`` failed one check: the slew limit on 12 scan enable pins, at up to
0.332 ns against 0.32 ns in both modes. Those pins hang on one INVx1 of the scan enable tree. Func's case
analysis holds scan enable low in every stage of the flow, so no repair ever saw a transition on that tree,
while sign-off times it in shift mode.

Fix
---

``flow/5_eco.tcl`` now lifts the case analysis on ``scan_en`` for its repair and sets it again afterwards
(commit 1dfc2d3). The repair then sees the tree's slew and the hold of the shift paths along with the
functional paths. On the routed database of the last run (same netlist and placement) it resized one cell,
added one buffer and two hold buffers, and the stage took 23 s:

.. code-block:: text

   routed, fast  setup     46.4 ps  hold     -9.5 ps
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   after the ECO, fast  setup     46.4 ps  hold      4.7 ps

The flow's own slow-corner setup reads -24.3 ps before and after the ECO. That is the ``cov_data`` to
``cov_ready`` port path, which the flow reads worse than sign-off (``backend-first-route.rst``).

Sign-off
--------

``make -k signoff BUILD=build/final THREADS=8`` rebuilt the ECO, recovery and finishing stages and ran the
whole check. Electrical passed in both modes, and the only failure left was the pending row of the old miss,
which sign-off asks to remove once nothing fails under it. With the row removed (commit 15d69b4), a second
whole run on the same layout, ``make signoff-run``, ended after about 50 minutes with:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 873 s
   PASS  slack        36 of 36 items passed, 915 s
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=13823 power_mw=78.096 period_ns=0.909 setup_slack_ns=0.014222 hold_slack_ns=0.00446
   SIGNOFF PASS attr_interp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts ran in the first of the two runs, on the same database, and passed:

.. code-block:: text

   spread 73.0 ps, limit 136.3 ps (15% of 909 ps): PASS
   SLVT share 9.4% of all cells, limit 25%
   SCAN PASS 16 chains
   XCHECK PASS

.. list-table::
   :header-rows: 1

   * - figure
     - last run (``backend-recovery.rst``)
     - this run
   * - worst slew, SS, both modes
     - 0.3319 ns, 12 pins over
     - 0.2938 ns, none over
   * - setup SS / TT / FF (ps)
     - +14.2 / +51.6 / +70.0
     - +14.2 / +50.5 / +69.1 (output paths included)
   * - hold SS / TT / FF (ps)
     - +18.6 / +10.5 / +4.5
     - +18.6 / +10.5 / +4.5
   * - shift mode setup, SS (ps)
     - +125.8
     - +125.8
   * - static IR drop, VDD / VSS
     - 1.13%
     - 1.13% / 1.13%
   * - power on the workload, TT
     - 78.1 mW
     - 78.1 mW
   * - sign-off
     - FAIL (electrical)
     - PASS

The hand-off views (GDS, LEF, netlist, SPEF, SDC for both modes, Liberty for the slow, typical and fast
corners, each corner written in a session of its own) were written from this layout with ``make views``. The
clock-to-output of ``frag_valid`` reads 385, 275 and 212 ps in the three Liberty files.

Stage spread at placement
-------------------------

The same netlist read 160.2 ps of stage spread on the placed database and 138.7 ps after the broadcast copies,
still before the clock tree, against 136.3 ps:

.. code-block:: text

   cycle  registers      slack     delay  worst path
   1      s2_            178.3     730.7  u_interp_ctrl.s1_triangle[1]$_DFF_P_/QN -> u_interp_ctrl.s2_row[6]$_DFF_P_/D
   4      s5_             39.6     869.4  u_interp_ctrl.s4_signs[4]$_DFF_P_/QN -> u_interp_ctrl.s5_broadcast[484]$_DFF_P_/D
   spread 138.7 ps, limit 136.3 ps (15% of 909 ps): FAIL

Cycle 1 holds the row computation from the triangle number into ``s2_row``, which goes to the coefficient
SRAM's address pins in the next cycle. The register file read of cycle 2 cannot move ahead of it, since a
quad one cycle behind the first quad of its triangle reads planes that are written at the end of the previous
cycle. Recovery after routing slows that stage, and the routed spread is 73.0 ps.

Equivalence of the final netlist
--------------------------------

Our equivalence job still gives no answer on the final netlist. A job that starts from both resets, lets an
unknown of the reference take any value, and is told for each of the 58 copies that it equals its register
whenever ``s5_valid`` is set, paired every copy and proved 58,594 of 74,251 goals before its 1,200 s budget ran
out. Without a reset the claim is false, because at power-up ``s5_valid`` can be set while a register and its
copy differ. (A later run found that this job ticked no clock while the resets were held, so it did start
from power-up; see ``equivalence-final-chain.rst``.) The same job on a netlist with two inputs of one gate swapped also ran out of budget, so the job
cannot yet tell a fault from a pass. A second try compared the placed netlist with the final one, with each copy
and its register named on both sides, so that the claim would chain onto CI's proof of the placed netlist. It
also ended without an answer, after 668 s of its 1,200 s budget, because the open goals moved to states of the clock gates' latches that
no run reaches and that the job has no accepted way to rule out. Sign-off's equiv and rtl checks pass on the
final netlist, and ``equiv_final`` stays in ``signoff/pending``.

Not checked
-----------

The second run was ``make signoff-run`` alone, since the layout and the scripts' inputs had not changed since
the first. Sign-off's rtl check proves 54,777 of 55,734 compare points and rests the other 957 (the
decoder's history registers among them) on 20,000 random cycles.
