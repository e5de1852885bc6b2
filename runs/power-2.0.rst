Power attempts of release 2.0
=============================

Release 2.0's goal is standard-cell power on the workload at least 15% under run B's 30.876 mW, at most
26.244 mW (``runs/baseline-2.0.rst``). Each idea was laid out from run B's netlist in a build folder of its own
and judged by ``scripts/power_estimate.tcl``, which puts the activity that sign-off's power check measured on
run B's workload run onto the trial's database: after the tree with wires estimated from the placement, after
routing on the flow's own extraction. Pins that run B's activity names take it (94.8 to 100% of them); the cells
that a trial adds take what the timer propagates. On run B's own final database the script reads 31.24 mW on
the flow's extraction, and sign-off's 30.876 mW to the third digit on sign-off's SPEF, so the figures below are
compared with the script's 32.22 mW after the tree and 31.24 mW after routing for run B, not with sign-off's.

The trials were uncommitted edits of the flow scripts in separate work trees on top of run B's commit; the edits
that held up are the commits named below, and the settings that did not are described.

Attempt 1: clock tree and scan chains
-------------------------------------

Run B's tree had 1,004 buffers for 4.24 mW and its clock gates 0.61 mW, and 8,679 of its 11,237 hold buffers lay
in chains that end on an SI pin: the chains, stitched by place before the tree, link flops of different leaves,
whose clocks the timer credits only down to their common branch, so the 8 ps of hold uncertainty and the
derates left most shift paths short.

.. list-table::
   :header-rows: 1

   * - trial, after the tree
     - clock buffers
     - hold buffers
     - setup at SS
     - estimate, mW
   * - run B
     - 1,004
     - 9,947 (margin 5 ps)
     - +14.6 ps
     - 32.22
   * - chains stitched leaf by leaf after the tree (commit 5b8d8c5)
     - 1,004
     - 2,859 (margin 10 ps)
     - +14.8 ps
     - 32.02
   * - the same with the spare cells of commit d5fb605, tree as before
     - 1,332
     - 3,645
     - -3.0 ps
     - 32.74
   * - the same, leaves aiming at a slew a quarter above the libraries' pace (load ratio 0.75, in 5b8d8c5)
     - 1,020
     - 4,532
     - +4.1 ps
     - 32.23
   * - the same, spares placed at the floorplan instead of after global placement
     - 1,056
     - 3,451
     - +4.7 ps
     - 32.60

Tree settings that did not hold up, on the leaf-stitched trial with the activity of run Y's sign-off of release
1.0 (whose names match two thirds of these pins; clock group alone): no BUFx12 below the root (1,384 buffers, not estimated),
sink clusters capped at 40 (1,231 buffers, clock +0.55 mW), a slew limit of 45 ps at the registers (1,116
buffers, clock +0.50 mW). ``repair_timing -recover_power 100`` after hold repair changed nothing: the repair
took itself back for the setup it cost.

Attempt 2: flavors after closure
--------------------------------

Registers are 43% of run B's power, 11.6 mW of it internal. An RVT scan flop has 5 to 7% less internal power than
the LVT one and nearly the same clock pin, so the recovery after routing now takes flops with setup to spare as
it takes logic (commit a29dc8b), down to the same 10 ps register-to-register margin. Its take-back near late
paths had missed every cell with a bracket in its name; one trial ended with a lane path at +0.0 ps that way,
which the same commit mends.

.. list-table::
   :header-rows: 1

   * - trial, after routing, flow's extraction
     - cells to RVT in recovery
     - setup at SS, flow
     - registers, mW
     - estimate, mW
   * - run B
     - 45,808
     - +10.0 ps
     - 13.36
     - 31.24
   * - chains by leaves (attempt 1 alone)
     - 38,336
     - +10.1 ps
     - 13.42
     - 31.05
   * - chains by leaves and RVT flops
     - 54,826
     - +10.0 ps
     - 12.76
     - 30.41
   * - the release candidate: all of the above, 62 spare groups, leaves at load ratio 0.75
     - 57,327
     - +10.1 ps
     - 12.71
     - 30.42

Attempt 3: placement and repair priced by power
-----------------------------------------------

The router can play a test of the ports through the netlist and price its power in placement and repair.
``make -f tb/bench.mk workload-vcd`` gives the ports of the locked workload run, and ``tools/power_test.tcl``,
sourced ahead of global placement with 1% of area for 1% of power, set it. On the leaf-stitched trial, with the
activity of run Y's sign-off of release 1.0, the estimate after the tree read 33.44 mW against 33.22 mW without it, and setup -7.9 ps against
+14.8 ps; the router's own play of the test reads far less than sign-off (12 mW of standard cells against 31 mW
on release 1.0's layout), because it moves the fakerams' outputs at random. The flow leaves it out.

What limits the goal
--------------------

The best routed trial reads 30.42 mW, 2.6% under run B's 31.24 mW on the same script. Release 2.0's own run
(run R, the same flow as that trial) reads 30.328 mW by sign-off, 1.8% under run B's 30.876 mW: registers 12.645
mW (clock pins 5.758), clock tree and gates 4.819 mW, hold buffers 5,768 for 0.856 mW and 474 um2. The 15% goal (4.6 mW) is out of reach of layout alone, and the RTL offers little more:

- The registers' clock pins draw 5.9 mW. 17,696 of the 18,249 flops already sit behind 187 clock gates, and on the
  workload the lanes are clocked on 91% of the cycles and the setup pipe on 40%: the pipeline is busy, and its
  data change on most of the edges that clock it. The words that a gate could hold longer, the setup pipe's
  per-triangle carries, draw 0.35 mW at their clock pins.
- The write banks whose clocks stand still while a shared write bus toggles into their D pins draw 1.8 mW.
  Gating each bank's data would put a gate on every bit (4,112 in the output buffer alone), or copy the bus per
  group of banks, whose copies' own D pins then see the same toggles.
- The clock tree and gates draw 4.85 mW with the tree's defaults near the cheapest of the settings tried.
- Leakage is 0.5%, so flavors pay only through internal power.

No RTL change was made for power: the largest one found is worth about 1% of the goal.
