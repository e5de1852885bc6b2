Release history
===============

``attr_interp`` has had seven releases, each built from an empty build folder at its own commit and judged by
sign-off. Release 1.0 laid out the frozen RTL in the 246.456 x 189.54 um box. Release 1.1 changed the packet parser
by an ECO on that layout. Release 2.0 laid out release 1.1's function anew for hold margin, spare cells and power,
and missed its own power goal. Release 3.0 put release 2.0's design into a box 10% smaller. Release 4.0 repaired
setup's block starts and the interpolator's register file after an abort, in release 3.0's outline, release 4.1
the vertex store's writes against setup's reads, and release 4.2 the vertex store for records on one bank pair. Each release's notes
give its views and limitations, and this page keeps the figures and pictures that stood in the README while that
release was current. Every figure names its run, and the runs are listed at the end (`Runs`_).

Release 4.2
-----------

Release 4.2 is commit b2b6071: release 4.1's block, laid out anew in release 3.0's outline, with two vertex buffers,
one a bank pair, taken in turn by the tile blocks in place of the vertex ring and its write queues. Its figures stand
in the README and in its release notes, and its runs are A2, U3, B2 to B4, F4, G2 and O2 (``runs/release-4.2.rst``).

Release 4.1
-----------

Release 4.1 is commit abb4826: release 4.0's block, laid out anew in release 3.0's outline, with a write queue of
four halves for each vertex bank in place of the held group, and write pointers with a lap bit, so that two blocks
of half the ring fit in it together. Its figures stand in its release notes (the README of 64ca4b1 gave them too),
and its runs are U2, F1 to F3, G and O (``runs/release-4.1.rst``).

Release 4.0
-----------

Release 4.0 is commit a8e4d26: release 3.0's block, laid out anew in release 3.0's outline, with setup taking the
next block while the current one's reads finish, the vertex store holding a group whose banks setup reads, the
interpolator dropping its register file when a block is aborted, and the rate figures measured where setup has no
lead. Its figures stand in its release notes, and its runs are Q, U1, D1 to D3, H and J
(``runs/release-4.0.rst``).

Release 3.0
-----------

Release 3.0 is commit b66197b: release 2.0's design, with the RTL, constraints and synthesis unchanged, in a 233.712
x 179.82 um box (42,026.1 um2, under the chip's cap of 42,042 um2), with the macros and every pin placed again in
release 1.0's order. Run K ended in SIGNOFF PASS with 30 checks passed, lock, rebuilt (4 of 4), goals (13 of 13) and
faults (5 of 5) among them, and run M in SIGNOFF PASS with 31, record (21 of 21) among them. The release notes of
release 3.0 tell what changed and why, and the floorplan record (``runs/floorplan-3.0.rst``) gives the layout runs.
The smaller box departs from the specification's starting utilization of 54% and from the outline fixed at RTL
freeze, because the chip's next floorplan asks for it (specification, Outline).

Beside release 2.0 the figures read as follows. They are run K's at b66197b unless a row names another run.

.. list-table::
   :header-rows: 1

   * - target of release 3.0
     - goal
     - release 2.0 (run R, 3aed42b)
     - release 3.0
     - run
   * - ``die_area_um2``
     - at most 42,042 um2 (locked)
     - 46,713.3 (246.456 x 189.54 um)
     - **42,026.1** (233.712 x 179.82 um)
     - K, ``goals``
   * - utilization of the L core: floorplan, placed, routed
     - 55% to 75% (floorplan check); the specification's 54% start no longer holds
     - 58.2% routed (of 34,098 um2)
     - 60.9%, 62.1%, 64.3% (of 30,631 um2)
     - F1 and the main build at 490dfde, floorplan report and ``make check-floorplan``; K, ``make
       check-floorplan-final``
   * - standard-cell power on the workload (``power_mw - macro_power_mw``)
     - at most 30.63 mW
     - 30.328 mW
     - **30.272 mW**
     - K, ``goals``
   * - total power, leakage
     - recorded
     - 77.34 mW
     - 77.28 mW, 1.01 mW
     - K, ``power``
   * - cells placed (sign-off's count)
     - recorded
     - 80,307
     - 78,734 (1,080 of them spare cells and their ties)
     - K, ``placement``; ``make power-breakdown``
   * - setup, func, SS, ports included
     - at least +1.3 ps
     - +6.1 ps
     - +16.1 ps (``cov_data[16]`` to ``cov_ready``)
     - K, ``slack``, ``goals``
   * - setup of register and macro paths, func, SS
     - at least +10 ps
     - +15.0 ps
     - +16.3 ps
     - K, ``make slack-classes``
   * - hold at FF, func and shift
     - at least +6 ps
     - +7.9 ps
     - +9.6 ps
     - K, ``slack``, ``goals``
   * - setup, shift, SS
     - not negative
     - +92.8 ps
     - +53.7 ps
     - K, ``slack``
   * - ``workload_ns``, latency, lane throughput, decode, setup rate
     - release 2.0's; 9; 1.0; 4.0; 2.0
     - 9,263.164; 9; 1.000; 4.00; 2.000
     - the same
     - K, ``bench``, ``goals``
   * - static IR drop
     - at most 3% per rail
     - 1.13%
     - 1.57% (10.96 mV)
     - K, ``ir``
   * - clock: mean ``clk`` arrival at SS, skew, port skew, clock slew
     - within the check's limits
     -
     - 259.9 ps, 39.3 ps, 9.9 ps, 31.1 ps
     - K, ``clocks``
   * - routing, DRC, LVS, crossings, equivalence
     - clean, pass
     - pass
     - 0 router violations, no DRC beyond 56,391 stock markers, LVS pass, ``crossings``, ``equiv``, ``rtl`` pass
     - K
   * - bench, gate-level runs, coverage, mutants
     - all, all, 90%, 85% and 70%
     - 16 of 16, 24 of 24, 99.84% and 99.65%, 29 of 30 and 20 of 20
     - the same (99.8% and 99.7%, 96.7% and 100%)
     - K
   * - routed stage spread, SLVT share
     - at most 136.3 ps, at most 25%
     - 31.4 ps, 10.0%
     - 105.2 ps, 10.6%
     - K, ``make stage-spread-final``, ``make slvt-share``
   * - scan shift, copies, equivalence chain, spares, four-state netlist checks
     - pass
     - pass
     - 16 of 16 chains, 58 copies, chain proven (ABC 146 s), 54 groups, pass
     - K, own scripts of ``make signoff``
   * - abstract and timing models
     - committed equal to rebuilt; pins as release 2.0's; models within the budgets
     - equal
     - equal (``rebuilt`` 4 of 4); names, directions, layers, sides and order as release 2.0's; least budget margin
       +13.6 ps at SS
     - K, ``rebuilt``, ``make abstract-check``, ``make compare-abstract``, ``make compare-liberty``

Release 2.0
-----------

Release 2.0 is commit 3aed42b and is **not signed off**: release 1.1's function laid out anew from the RTL at the
same clock, outline, pins and latency, with hold margin for the chip's flat timing, 62 groups of spare cells and
the power recovery that the layout gave (release notes of release 2.0). One ``make -k signoff THREADS=8`` at 3aed42b
from an empty build folder in a clean checkout beside the locked limits (run R) built it from the RTL and ended in
SIGNOFF OPEN: 28 checks passed, lock and rebuilt included, and every own script passed on the same database. The
one open item is a goal of release 2.0's own, the standard-cell power on the workload: 30.328 mW, 1.8% under the
baseline's 30.876 mW, where the goal asks for 15% (at most 26.244 mW). Three attempts, each judged on sign-off's
workload activity after the tree and after routing, and what limits the goal are in ``runs/power-2.0.rst``. The
goal stood in ``signoff/pending`` and no ``--release`` run is claimed, so release 1.1 stayed the signed-off release
until release 3.0. Release 3.0 does not claim the goal, which belongs to release 2.0's configuration and stays at
its commit with its OPEN verdict.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs Y, Z at 8a7ef7d)
     - baseline (run B: layout cfcbbdc, sign-off f9c9d31)
     - release 2.0 (run R at 3aed42b)
   * - standard-cell power on the workload (``power_mw - macro_power_mw``)
     - 31.32 mW
     - 30.88 mW
     - **30.33 mW** (-1.8%; goal at most 26.24 mW: missed)
   * - registers: all / at their clock pins
     - 13.21 mW / not split
     - 13.29 / 5.91 mW
     - 12.65 / 5.76 mW
   * - clock tree buffers and clock gates
     - 5.06 mW (1,071 buffers)
     - 4.85 mW (1,004 buffers)
     - 4.82 mW (1,020 buffers)
   * - hold buffers: count, area, power
     - 12,845, 1,029 um2, 1.07 mW
     - 11,237, 891 um2, 0.84 mW
     - 5,768, 474 um2, 0.86 mW
   * - logic, repair and port buffers, the rest
     - 11.99 mW
     - 11.90 mW
     - 12.01 mW
   * - setup, func, SS: register and macro paths / ports (``cov_data`` to ``cov_ready``)
     - +13.2 / +1.3 ps
     - +15.1 / +16.2 ps
     - +15.0 / +6.1 ps (+17.0 ps)
   * - hold at FF, both modes
     - +2.4 ps
     - +4.1 ps
     - **+7.9 ps** (goal at least 6)
   * - setup, shift, SS
     - +108.1 ps
     - +139.8 ps
     - +92.8 ps
   * - stage spread: routed / placed / after the broadcast copies
     - 76.8 / 134.2 / 137.1 ps
     - 89.4 / 135.5 / 176.3 ps
     - 31.4 / 136.2 / 201.0 ps
   * - cells placed (sign-off's count) / of them spare cells
     - 85,522 / none
     - 84,092 / none
     - 80,307 / 1,240 (62 groups)
   * - cell area / of it spare cells
     - 13,907 um2
     - 13,766 um2
     - 13,517 / 119 um2
   * - SLVT share, IR drop, DRC, LVS
     - 9.2%, 1.15%, clean, clean
     - 10.4%, 1.13%, clean, clean
     - 10.0%, 1.13%, clean, clean
   * - workload time, latency, lane throughput, decode rate
     - 9,263.164 ns, 9, 1.000, 4.00
     - the same
     - the same

Each figure of the table is sign-off's, or our scripts' on the same database (``make power-breakdown``, ``make
slack-classes``, ``make stage-spread*``, ``make slvt-share``). Release 1.1's register-to-register setup is the figure
that its record gives. The 6.1 ps port path is a scan output in the functional mode (``scan_out[11]``, the last flop
of a chain that now ends in the output buffer's slots). ``cov_data`` to ``cov_ready`` reads +17.0 ps, with the same
admission logic and south pins as the baseline, so no placement change was tried for it. What limits the power goal,
and what each attempt gave, is in ``runs/power-2.0.rst``. Registers and the clock tree are 57.6% of the
standard-cell power, the pipeline is busy on the workload, and 17,696 of 18,249 flops already sit behind clock
gates. The stage spread after the broadcast copies, an estimate before the tree, stays over its bound. The routed
figure, which the specification judges, is the lowest of the three builds.

Closed in release 2.0 (figures of run R at 3aed42b unless named): the fold with the locked testbench (lock passes
in runs B and R and in CI runs C6 and C7), the baseline signed off and broken down, hold at FF +7.9 ps in both
modes, register and macro setup +15.0 ps and port setup no worse than release 1.1's, shift setup met, release
1.0's abstract kept (``make abstract-check``), 62 spare groups over the L (``make check-spares``: every parser-sized
window holds the set), release 2.0's views committed and held by ``rebuilt``, and every locked limit and release
1.1's target (latency 9, throughput 1.000, decode 4.00, setup 2.000, routed stage spread 31.4 ps, SLVT 10.0%, IR
1.13%, die area 46,713 um2, coverage, mutants).

Open in release 2.0, each also in ``signoff/pending`` at the time (figures of run R at 3aed42b):

- Standard-cell power on the workload: 30.328 mW against a goal of at most 26.244 mW (``runs/power-2.0.rst``).
- The stage spread estimate after the broadcast copies reads 201.0 ps against 136.3 ps (cycle 1 at 680.6 ps against
  cycle 4 at 881.6 ps, ``make stage-spread-broadcast`` on run R's database). The placed estimate (136.2 ps) and the
  routed figure (31.4 ps) pass.
- Our equivalence chain proves the copy link (55 copies) only from the all-zero state, as before (ABC, 309 s in
  run R, 255 s in run W). ``make equiv-copies`` ends without an answer on run R's databases (667 s of 900, exit 2).
  Sign-off's ``equiv`` and ``rtl`` checks pass. The four-state netlist check (run W) shows, for its runs, that no
  lane reads a copy before its first load after reset, which is simulation and not a proof.
- The main testbench, which is locked, counts a beat taken in the two edges before ``param_ready`` falls at a
  fabric reset as lost. A run that sign-off does not play (``+test=fp_special +case=tag_reuse +fabric_resets=4``)
  fails on 8 of 24 seeds for that reason (``runs/verification-2.0.rst``).
- The four-state netlist runs keep ``frag_ready`` high, so output stalls are played on the RTL only.

Baseline
~~~~~~~~

The baseline (run B, ``runs/baseline-2.0.rst``) is the folded sources laid out with release 1.1's flow and
settings. Release 1.1's configuration check, which release 1.1 applied as patches to a copy of the sources, is part
of ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` since fa070f5, with the locked testbench, models and cases, and
their synthesis equals release 1.1's patched netlist byte for byte. Run B ended in SIGNOFF PASS with 29 checks and
every own script passing.

Verification of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's verification closed five gaps in what the testbench exercised (design review, "Verification gaps of
release 2.0", and ``runs/verification-2.0.rst``): tile tags that return after 256 tiles (case ``tag_reuse`` on the
main testbench), every output in every cycle around each reset (``tb/reset_edges_tb.sv``), configuration packets
against a fabric reset and around dropped blocks (``tb/config_race_tb.sv``), and the final netlist from an
all-unknown start with no unknown result bit on a valid beat, broadcast copies included (``make netlist-xcheck``).
Each was written from the specification and the interface document without the RTL under test, and each fails on a
fault planted for it (five ``[[fault]]`` entries, ``tests/faults/``). Four of the five faults pass the main
testbench's twelve runs. Every new test passes, so release 2.0's design is unchanged and no release 2.1 was made.

One ``make -k signoff THREADS=8`` at f15249a from an empty build folder in a clean checkout beside the locked limits
(run W) rebuilt release 2.0 with the new tests. Its final DEF equals run R's byte for byte, its views equal the
committed ones, ``runs/signoff.csv`` came out unchanged, and it ended in SIGNOFF OPEN on the power goal alone, with
29 checks passed (run R's 28 and ``faults``, 5 of 5) and every own script passing, the new ones included. Coverage
(99.843% of lines, 99.653% of branches) and mutants (29 of 30, 20 of 20) read as before. Sign-off's ``bench`` and
``gatesim`` checks and a ``--release`` run read only the main testbench's twelve runs. The twelve new runs count in
its coverage and mutant checks, and ``make netlist-benches`` plays them on the final netlist.

Release 1.1
-----------

Release 1.1 is commit 8a7ef7d: release 1.0 with one functional change in the packet parser, made as an ECO on
release 1.0's routed database (release notes of release 1.1). A configuration packet whose K is outside 1 to 16,
or whose delta width code is 3, is now popped as one beat and changes nothing (specification, Parameter stream).
One ``make -k signoff THREADS=8`` at 8a7ef7d from an empty build folder in a clean checkout (run Y) built release
1.0 from the RTL and then the ECO on its final database, and ended in SIGNOFF PASS for both configurations:
``attr_interp`` with 28 checks passed and ``attr_interp-eco`` with 29, every own script passing on each database.
``signoff run --release`` on the ECO's configuration in that build (run Z) ended in SIGNOFF PASS too, with 31
checks passed, lock and record included. The ECO's frozen check against release 1.0's final DEF (ports, pins, pin
order, outline, clock tree, placement, M8 and M9) passed with ``cells_moved`` 0 (goal 0), ``cells_added`` 13 (goal
at most 100), ``cells_removed`` 9, ``cells_resized`` 0 and ``nets_rerouted`` 45. Its record, with the changed
registers and cones and the figures before and after, is ``runs/eco-1.1.rst``. The ECO's abstract equals release
1.0's below its first line, and its three timing models are committed as ``views/attr_interp-1.1_*.lib``. At
release 1.1's commit, ``make signoff`` runs the whole flow from RTL to GDS for release 1.0, the ECO of release 1.1,
both ``signoff`` runs and the project's own scripts on both databases.

Release 1.1 on run Y, against release 1.0 on the same run:

.. list-table::
   :header-rows: 1

   * - target
     - specification or goal
     - release 1.0
     - release 1.1
   * - cells moved, added
     - 0, at most 100
     -
     - 0, 13 (9 removed, 0 resized, 45 nets rerouted)
   * - setup, func SS and shift SS
     - not negative
     - +1.3 ps, +108.4 ps
     - +1.3 ps, +108.1 ps
   * - hold, FF
     - not negative
     - +2.4 ps
     - +2.4 ps
   * - power on the workload, IR drop
     - recorded, at most 3%
     - 78.32 mW, 1.15%
     - 78.32 mW, 1.15%
   * - routing, DRC, LVS, equivalence, RTL
     - clean, pass
     - pass
     - pass
   * - bench, coverage, mutants
     - all, 90%, 85% and 70%
     - 16 of 16, 99.84% and 99.65%, 29 of 30 and 20 of 20
     - 16 of 16, 99.84% and 99.65%, 29 of 30 and 20 of 20
   * - mutants of the configuration check
     - killed
     -
     - 3 of 3 (``make eco-mutants``)
   * - stage spread after routing, SLVT share, scan shift, reset check, final floorplan check
     - 136 ps, 25%, pass
     - 76.8 ps, 9.2%, 16 of 16, pass, pass
     - 76.8 ps, 9.2%, 16 of 16, pass, pass
   * - abstract, timing models
     - equal to committed
     - equal (``rebuilt``)
     - abstract equal to release 1.0's, models equal (``rebuilt``)

Release 1.0
-----------

Release 1.0 is commit e00e2fe. Its release notes give the views' SHA-256 prefixes and the known limitations, and the
integration notes what the shader-core integrator needs. A ``make -k signoff`` at that commit from an empty build
folder in a clean checkout (run V) ended in SIGNOFF PASS with 29 checks passed, and every own script passed on the
same database. ``signoff run --release`` on that build (run X) ended in SIGNOFF PASS too, with 30 checks passed.
``make views`` in that build wrote the hand-off views, whose abstract and timing models equal the committed ones in
``views/``. Run Y rebuilt release 1.0's final DEF equal to run V's byte for byte.

Release 1.0's targets, from run V:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - ``lane_throughput``
     - at least 1.0
     - 1.000
     - V, ``bench`` (``test=workload``)
   * - ``quad_latency_min``, ``quad_latency_max``
     - 9 and 9 cycles
     - 9 and 9
     - V, ``bench`` (``test=workload``)
   * - ``decode_words_per_cycle``
     - at least 4.0
     - 4.00
     - V, ``bench`` (``test=workload``)
   * - ``setup_cycles_per_plane``
     - at most 2.0
     - 2.000
     - V, ``bench`` (``test=workload``)
   * - ``die_area_um2``
     - at most 46,714
     - 46,713.3 (246.456 x 189.54 um)
     - V, ``goals``
   * - bench runs
     - all pass
     - 16 of 16 items
     - V, ``bench``
   * - mutants
     - 85% of 30 and 70% of 20
     - 29 of 30 and 20 of 20
     - V, ``mutants``
   * - coverage
     - 90% of lines and branches
     - 99.84% and 99.65%
     - V, ``coverage``; also in CI (C)
   * - gate-level simulation
     - every run on both netlists
     - 24 of 24 items
     - V, ``gatesim``
   * - cells
     - about 50,000 planned (ceiling 100,000), corrected to about 69,200 unit by unit (microarchitecture document,
       Size)
     - 67,189 at the first synthesis, which sized the outline (floorplan document, Outline); 69,198 after synthesis of
       RTL 226ba88 (18,196 flops); 85,518 placed in the final layout
     - V, ``size`` and figures; the cell report of its netlist
   * - lanes
     - 8 planned, 6 to 12 accepted
     - 8, fixed by the eight ``interp_lane`` instances of ``rtl/attr_interp.v``, the two component slots of
       ``interp_ctrl``, the two plane SRAMs and the 256-bit output, and the only count in the range that they and
       setup can feed (microarchitecture document, Lane count)
     - RTL 226ba88
   * - outline
     - L, 1.3:1, 54% starting utilization
     - 246.456 x 189.54 um; 54.7% of the L core at the floorplan, 59.3% final
     - C, floorplan report; V, final floorplan check
   * - setup, every mode and corner
     - not negative
     - +1.3 ps (func, SS, ``cov_data`` to ``cov_ready``; register paths +13.2 ps), +108.4 ps (shift, SS)
     - V, ``slack``
   * - hold, every mode and corner
     - not negative
     - +2.4 ps (func and shift, FF)
     - V, ``slack``
   * - slew, capacitance, fanout
     - within the library's limits
     - worst slew 0.284 ns against 0.32 ns, no pin over
     - V, ``electrical``
   * - clock trees
     - skew, port skew and clock slew within the check's limits
     - skew 41.4 ps, port skew 12.1 ps (``clk``) and 3.6 ps (``fabric_clk``) at SS, clock slew 27.7 ps at TT, mean
       ``clk`` arrival 263.6 ps at SS
     - V, ``clocks`` and figures
   * - static IR drop
     - at most 3% per rail
     - 1.15% (8.0 mV)
     - V, ``ir``
   * - routing, DRC, LVS
     - clean
     - 0 router violations, 0 DRC beyond the 62,731 stock markers, LVS pass
     - V, ``routing``, ``drc``, ``lvs``
   * - crossings, structure, equivalence
     - pass
     - pass
     - V, ``crossings``, ``structure``, ``equiv``, ``rtl``
   * - power on the workload
     - recorded
     - 78.3 mW (leakage 1.05 mW)
     - V, ``power``
   * - hand-off views
     - committed views equal rebuilt ones
     - LEF and three Liberty models equal
     - V, ``rebuilt``
   * - stage spread after routing, cycles 1 to 9
     - at most 136 ps
     - 76.8 ps
     - V, ``make stage-spread-final``
   * - stage spread estimate on the placed database
     - at most 136 ps
     - 134.2 ps
     - ``make stage-spread`` on the placed database of run S (b3deff5), which equals run V's byte for byte
   * - SLVT share
     - at most 25%
     - 9.2%
     - V, ``make slvt-share``
   * - scan shift, 16 chains
     - every chain shifts
     - 16 of 16
     - V, ``make scan-shift``
   * - control outputs after reset, four states
     - never unknown
     - pass
     - V, ``make reset-xcheck``
   * - floorplan, notch and chains on the final layout
     - pass
     - pass, and the self-test on the final DEF fails on shapes in the notch
     - V, ``make check-floorplan-final``; ``make check-floorplan-final-selftest`` on the final DEFs of runs S and V
   * - our equivalence of the final netlist, from the placed one
     - every link proven
     - every link proven; the link that adds the 27 broadcast copies only from the all-zero power-up state
     - V, ``make equiv-final equiv-copies-abc``
   * - flow's timer against sign-off on the port path
     - within 5 ps at SS
     - +0.8 ps against +1.3 ps
     - T, ``runs/port-path-correlation.rst``
   * - core clock 909 ps, placed at SS
     - WNS no worse than about -45 ps
     - WNS -13.9 ps
     - C, mode ``func``
   * - shift mode, placed at SS
     - met
     - met, worst slack +123.4 ps
     - C, mode ``shift``

Releases 1.0 and 1.1, as they were left at release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: every target of the tables above, the hand-off views of both releases, the rebuild of the whole layout from
committed files (runs V and Y from an empty build folder, their layouts equal to run T's byte for byte), the flow's
reading of port paths (within 0.5 ps of sign-off), coverage in CI, and release 1.1's ECO with its own sign-off,
frozen figures, testbench run, checker self-tests and mutants (runs Y and Z, CI at a7cd45b).

Open, each also in ``signoff/pending`` at the time where a check of ours failed or stopped short:

- The stage spread estimate after the broadcast copies, the last database before the clock tree, reads 137.1 ps
  against 136.3 ps (the stage spread script on run V's database at e00e2fe, and ``make stage-spread-broadcast`` on
  run S's equal one, ``runs/release-1.0.rst``, ``runs/cycle1-rebalance.rst``). Cycle 5 grows there from 887.0 to
  893.1 ps, and the repair after the copies, which mends only negative slack, also speeds up the short stages. A
  setup margin of 20 ps in that repair widened the spread to 143.4 ps, so the flow keeps it as it is. The placed
  figure (134.2 ps) and the routed one (76.8 ps, which the specification judges) meet the limit.
- Our equivalence job proves the placed netlist equal to the RTL in CI, and the final netlist equal to the placed
  one in links, except the link that adds the 27 broadcast register copies, where it ends without an answer
  (``make equiv-copies``, stopped at 678 s of 900 on run S's broadcast netlist, which equals run V's). ABC proves
  that link by register correspondence (``make equiv-copies-abc``, 299 s in run V), but only from the power-up state
  in which every register and copy is 0. A copy has no reset, so at a real power-up it can differ from its register
  until its first load, and that the lanes never read it before then is argued from ``s5_valid``, not proven
  (``runs/equivalence-copies-abc.rst``). The structural check of each copy stays as a second look. Sign-off's own
  equivalence and RTL checks pass on the final netlist.
- Hold keeps +2.4 ps at FF inside the block (a scan path into the setup pipe's word queue), less than run S's +4.9
  ps and less than the 4 to 6 ps by which flat timing of a block inside a chip has read hold worse. The routed ECO
  pads hold only to its own 3 ps margin.
- ``cov_data`` to ``cov_ready`` keeps +1.3 ps at SS. The routed ECO now holds port paths to the same 3 ps margin as
  register paths, but could not widen this chain of eight SLVT cells between two 365 ps budgets.
- Sign-off's RTL check proves 17,295 of 18,245 registers' next states equal to the RTL, and rests the other 950 on
  64 random runs of 20,000 cycles rather than a proof (run V).
- Release 1.1's ECO takes its changed registers from the list in ``eco/eco.mk`` and from random simulation against
  release 1.0's final netlist (65,536 patterns). Sign-off's ``equiv`` check proves the result. The race of a
  configuration packet against a fabric reset had no directed run, and a configuration packet inside a dropped
  block was not among the stream checker's self-tests (both closed for release 2.0 by ``tb/config_race_tb.sv``).
  The ECO's testbench plays ``test=invalid_config`` in place of ``test=random_mix,seed=12``. Release 1.1's abstract
  is held to release 1.0's by ``make eco-lef-check``, since its first line names another make target and commit.

The design is one flat level, so no timing across a hierarchy of partitions is needed.

Building an earlier release
---------------------------

Releases 4.1 (abb4826), 4.0 (a8e4d26), 3.0 (b66197b), 1.1 (8a7ef7d) and 1.0 (e00e2fe) are signed off. Each
release, release 2.0 (3aed42b) included, is built from a checkout of its own commit, since its views' first line
names the last commit of its sources and sign-off's ``rebuilt`` check compares them byte for byte. An export without history does not serve.

::

    git worktree add /tmp/attr_interp-1.1 8a7ef7d   # or: git clone REPO /tmp/attr_interp-1.1 && git -C /tmp/attr_interp-1.1 checkout 8a7ef7d
    cd /tmp/attr_interp-1.1 && make -k signoff THREADS=8

The same works with e00e2fe for release 1.0 (release 1.1's commit builds release 1.0 first and then its ECO), with
3aed42b for release 2.0 and with b66197b for release 3.0. Sign-off's ``lock`` check compares a checkout with the
locked files beside it, which now hold release 3.0's outline limit and release 2.0's verification benches. At
3aed42b, beside them, ``signoff run --only lock`` fails on 10 of the 65 locked files (the limits file and the
benches that came after it), and at 8a7ef7d on the folded testbench and cases, while a checkout away from them
reads lock N/A, as in run Y. Releases 1.0, 1.1 and 2.0 passed lock against the locked files of their time (runs X,
Z and R).

Runs
----

The table lists each run that the documents name by letter, with its commit and record. Release 4.2's runs G2 and
O2 are also given in the README's status.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - record
   * - C23
     - CI (``.ci/run``) from a clean clone with an empty home folder beside the locked files: 12 of 12 steps in 24
       min 53 s, lock passed
     - 086c7c7
     - ``runs/ci-steps.rst``
   * - O2
     - release 4.2: ``signoff run --release`` at the release commit on run G2's build (SIGNOFF PASS, 31 checks, record 21 of 21, faults 9 of 9)
     - b2b6071
     - ``runs/release-4.2.rst``
   * - G2
     - release 4.2: ``make -k signoff THREADS=8`` from an empty build folder in a clean checkout beside the locked
       limits (SIGNOFF PASS, 30 checks, every own script passed, views equal to the committed ones)
     - 4e0dc0f
     - ``runs/release-4.2.rst``, ``runs/signoff.csv``
   * - B4
     - layout with the triangle compare written by nibble: the router's worst setup +16.9 ps; run G2's layout
     - 48cfd97
     - ``runs/release-4.2.rst``
   * - B3
     - layout with the admission registers held beside the coverage pins and ``signoff run --only slack``: +1.1 ps on
       ``cov_data[12]`` to ``cov_ready``, below the +1.3 ps goal
     - ac4e70e
     - ``runs/release-4.2.rst``
   * - F4
     - ``make -k signoff THREADS=8`` in the main build: ``slack`` failed on ``cov_data[22]`` to ``cov_ready``
       (-16.4 ps), stopped
     - 16a4891
     - ``runs/release-4.2.rst``
   * - B2
     - layout with the two vertex buffers and pages after the header, and sign-off's slack, electrical, power and
       clocks checks (setup +14.4 ps)
     - 04c8188
     - ``runs/release-4.2.rst``
   * - U3
     - the new sustained cases and sweep on release 4.1's RTL: two of two new sustained runs and two of 24 sweep runs
       fail
     - RTL of 64ca4b1
     - ``runs/release-4.2.rst``
   * - A2
     - probes of release 4.1's RTL with records on one bank pair, and of deeper write queues
     - RTL of 64ca4b1
     - ``runs/release-4.2.rst``
   * - C20
     - CI (``.ci/run``) from a clean clone with an empty home folder beside the locked files: 12 of 12 steps in 10
       min 31 s, lock passed
     - 4fc2807
     - ``runs/ci-steps.rst``
   * - O
     - release 4.1: ``signoff run --release`` at the release commit on run G's build (SIGNOFF PASS, 31 checks, record 21 of 21, faults 9 of 9)
     - abb4826
     - ``runs/release-4.1.rst``
   * - G
     - release 4.1: ``make -k signoff THREADS=8`` from an empty build folder in a clean checkout beside the locked
       limits (SIGNOFF PASS, 30 checks, every own script passed, final DEF equal to run F3's)
     - a177491
     - ``runs/release-4.1.rst``, ``runs/signoff.csv``
   * - F3
     - ``make -k signoff THREADS=8`` in the main build: every check but ``rebuilt``, whose views it wrote
     - 15db240
     - ``runs/release-4.1.rst``
   * - F2
     - layout alone with queue entries loaded only for a waiting half, and sign-off's slack and power checks (setup
       missed by 11.5 ps; the change was taken back)
     - e0b9b9c
     - ``runs/release-4.1.rst``
   * - F1
     - ``make -k signoff THREADS=8`` with the write queues: every check but ``rebuilt``; the copy check failed until
       73dabb1
     - 04f4e30
     - ``runs/release-4.1.rst``
   * - U2
     - the new sustained cases and the sweep over K on release 4.0's RTL: three of three and six of eight fail
     - 263e460 (RTL of 72c4f85)
     - ``runs/release-4.1.rst``
   * - C17
     - CI (``.ci/run``) from a clean clone with an empty home folder beside the locked files: 12 of 12 steps in 8 min
       30 s, lock passed
     - 6d1ba39
     - ``runs/ci-steps.rst``
   * - J
     - release 4.0: ``signoff run --release`` at the release commit on run H's build (SIGNOFF PASS, 31 checks)
     - a8e4d26
     - ``runs/release-4.0.rst``
   * - H
     - release 4.0: ``make -k signoff THREADS=8`` from an empty build folder in a clean checkout beside the locked
       limits (SIGNOFF PASS, 30 checks, every own script passed)
     - 8e575ed
     - ``runs/release-4.0.rst``, ``runs/signoff.csv``
   * - D3
     - ``make -k signoff THREADS=8`` in the main checkout: every check but ``rebuilt``, whose views it wrote
     - 93b6a7a
     - ``runs/release-4.0.rst``
   * - D2
     - layout alone and sign-off's slack and electrical checks, with the vertex store's change
     - 294a5cd
     - ``runs/release-4.0.rst``
   * - D1
     - ``make -k signoff THREADS=8`` in the main checkout, before the vertex store's change (setup missed by 0.3 ps)
     - 13a6e9b
     - ``runs/release-4.0.rst``
   * - U1
     - the new tests on release 3.0's RTL: the workload run, three of four sustained runs and 13 of 13 abort-resend
       runs fail
     - 33ce2c1 (RTL of 292bc5a)
     - ``runs/release-4.0.rst``
   * - Q
     - release 3.0 rebuilt on this machine: ``make -k signoff THREADS=8`` from an empty build folder (SIGNOFF PASS, 30
       checks, every own script passed)
     - 292bc5a
     - ``runs/release-4.0.rst``
   * - N
     - hand-off of release 3.0: ``make -k signoff THREADS=8`` from an empty build folder in a clean checkout beside
       the locked limits (SIGNOFF PASS, 30 checks, every own script passed, final DEF equal to run K's)
     - 040bdb8
     - ``runs/handoff-3.0.rst``
   * - P
     - hand-off of release 3.0: ``signoff run --release`` on run N's build (SIGNOFF PASS, 31 checks)
     - 040bdb8
     - ``runs/handoff-3.0.rst``
   * - C14
     - CI (``.ci/run``) from a clean clone with an empty home folder beside the locked files: 11 of 11 steps in 7 min
       45 s, lock passed
     - fe35b78
     - ``runs/ci-steps.rst``
   * - T1
     - the tile-table wait bench on the RTL: four runs pass, three shifted expectations and the planted fault fail
     - 5f4c83d
     - ``runs/handoff-3.0.rst``
   * - M
     - release 3.0: ``signoff run --release`` on run K's build from a checkout beside the locked limits (SIGNOFF PASS,
       31 checks)
     - 9e05508
     - ``doc/release-3.0.rst``
   * - K
     - release 3.0: ``make -k signoff THREADS=8`` from an empty build folder in a clean checkout beside the locked
       limits: layout, views, sign-off (SIGNOFF PASS, 30 checks) and the project's own scripts
     - b66197b
     - ``doc/release-3.0.rst``, ``runs/signoff.csv``
   * - C10
     - CI (``.ci/run``) from a clean clone with an empty home folder beside the locked files: 10 of 10 steps in 7 min
       29 s, lock passed
     - 9e05508
     - ``runs/ci-steps.rst``
   * - L1 to L3
     - release 3.0's first full layouts from the synthesis (density 0.68; port nets held; notch-corner blockages),
       with ``signoff run --only slack,electrical,power``; the main build at 490dfde equals L3
     - uncommitted edits on 6011079, then 490dfde
     - ``runs/floorplan-3.0.rst``
   * - F1, P1 to P3
     - release 3.0's floorplan and three placement densities, each routed globally
     - uncommitted edits on 6011079
     - ``runs/floorplan-3.0.rst``
   * - W
     - release 2.0's verification: ``make -k signoff THREADS=8`` from an empty build folder in a clean checkout beside
       the locked limits, with the new benches, faults and netlist checks (SIGNOFF OPEN, the power goal open; final
       DEF equal to run R's)
     - f15249a
     - ``runs/verification-2.0.rst``, ``runs/signoff.csv`` (unchanged)
   * - R
     - release 2.0: ``make -k signoff THREADS=8`` from an empty build folder in a clean checkout beside the locked
       limits: layout, views, sign-off (SIGNOFF OPEN, the power goal open) and the project's own scripts
     - 3aed42b
     - ``runs/release-2.0.rst``, ``doc/release-2.0.rst``, ``runs/signoff.csv``
   * - C8
     - CI (``.ci/run``) from a clean clone with an empty home folder beside the locked files, with the extra benches
       and the netlist check: 9 of 9 steps in 14 min 5 s, lock passed; the commits after it touch only the tools'
       notes and records
     - 15b8d49
     - ``runs/ci-steps.rst``
   * - C7, C6
     - CI (``.ci/run``) from a clean clone with an empty home folder beside the locked files: 8 of 8 steps in 13 min
       16 s at 57d79d3 and in 12 min 16 s at 49e3004, lock passed in both sign-off steps
     - 57d79d3, 49e3004
     - ``runs/ci-steps.rst``
   * - C3, C5
     - CI (``.ci/run``) from a clean clone with an empty home folder away from the locked files (lock N/A): 7 of 7
       steps in 15 min 25 s at 3aed42b, and with the spare check 8 of 8 in 12 min 12 s at e3466e5
     - 3aed42b, e3466e5
     - ``runs/ci-steps.rst``
   * - V2
     - ``make views THREADS=8`` in a clean checkout, for release 2.0's committed views; its final DEF equals run R's
       byte for byte
     - 9ac3341
     - ``doc/release-2.0.rst``
   * - B
     - the baseline: the folded sources with release 1.1's flow, ``make -k signoff`` (SIGNOFF PASS, 29 checks)
     - cfcbbdc, f9c9d31
     - ``runs/baseline-2.0.rst``, ``runs/release-1.1-signoff.csv`` beside it
   * - trials
     - release 2.0's power trials, each from run B's netlist, estimated on run B's activity
     - on f9c9d31 to 9ac3341
     - ``runs/power-2.0.rst``, ``runs/spares-2.0.rst``
   * - Y
     - ``make -k signoff THREADS=8`` from an empty build folder in a clean checkout: release 1.0's layout and sign-off
       (SIGNOFF PASS), the ECO and its sign-off (SIGNOFF PASS), and the project's own scripts on both databases
     - 8a7ef7d
     - ``runs/eco-1.1.rst``, ``runs/signoff.csv``
   * - Z
     - ``signoff run --release`` on the ECO's configuration in run Y's build
     - 8a7ef7d
     - ``runs/eco-1.1.rst``
   * - E
     - the ECO in this working tree's build, release 1.0 rebuilt there from empty; its ECO DEF equals run Y's
     - 4503480 to 8a7ef7d
     - ``runs/eco-1.1.rst``
   * - C2
     - CI (``.ci/run``) from a clean clone with an empty home folder, with the ECO's checks: 9 of 9 steps in 726 s,
       and again in 1,026 s beside run Z
     - a7cd45b, f513655
     - ``runs/ci-steps.rst``
   * - V
     - ``make -k signoff`` from an empty build folder in a clean checkout: the ``signoff`` run on the final layout
       (SIGNOFF PASS) and the project's own scripts on the same database
     - e00e2fe
     - ``runs/release-1.0.rst``, ``runs/signoff.csv``
   * - X
     - ``signoff run --release`` on run V's build
     - e00e2fe
     - ``runs/release-1.0.rst``
   * - T
     - the stages from the tree onward with the output budget change, and a whole ``signoff`` run (SIGNOFF PASS);
       every netlist and DEF equal to run V's byte for byte
     - fff839e (layout), 29dfdcc (run)
     - ``runs/port-path-correlation.rst``
   * - A
     - ``make equiv-copies-abc`` on run S's databases, whose broadcast netlist equals run V's
     - c872365
     - ``runs/equivalence-copies-abc.rst``
   * - C
     - CI (``.ci/run``) from a clean clone with an empty home folder, through placement, with coverage: 6 of 6 steps
       in 693 s
     - d5e912e, and e3bc0be with equal figures
     - ``runs/ci-steps.rst``
   * - S
     - the previous sign-off, the same RTL and placed database
     - b3deff5
     - ``runs/cycle1-rebalance.rst``

Pictures of earlier releases
----------------------------

.. figure:: images/attr_interp_routed.jpg
   :width: 480px
   :alt: Release 1.0 routed layout

   Release 1.0's routed database of run V (supply straps hidden): vertex banks along the north edge of the west
   arm, the triangle store and parameter pins on the west edge, the two coefficient macros against the south edge
   west of the notch, and the interpolator in the south arm up to the fragment pins on the east edge. The northeast
   quarter is the shader core's tile color buffer.

.. figure:: images/attr_interp_2.0_routed.jpg
   :width: 480px
   :alt: Release 2.0 routed layout

   Release 2.0's routed database of run R (3aed42b), with the same macros, pins and outline as release 1.0's. It is
   drawn at the same scale as release 3.0's picture, 0.25 um a pixel. The baseline's (run B) is
   ``images/attr_interp_baseline_routed.jpg``, and sign-off excerpts of both runs are in ``runs/release-2.0.rst``
   and ``runs/baseline-2.0.rst``.

.. figure:: images/attr_interp_spares.jpg
   :width: 480px
   :alt: Release 2.0 spare cells

   Release 2.0's final layout of run R, drawn without wires, with the 62 groups of spare cells marked in green over
   the L (``make picture-spares``).

.. figure:: images/attr_interp_eco.jpg
   :width: 480px
   :alt: Release 1.1 ECO

   Release 1.1's 13 new cells, highlighted in the area from (12.9, 41.5) to (46.6, 77.1) um of the west arm where
   the packet parser sits, drawn without wires from the ECO's final DEF of run E, which equals run Y's (``make
   eco-picture``).

RTL freeze
----------

The RTL was frozen at commit ed550d2. From there on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. It changed once since, at 226ba88, where the placed stage spread report moved
the last beat number from cycle 0 into cycle 1. Release 1.1's change to the parser stood in a patch that release
1.1's build applied to a copy of the sources. After release 1.1 it was folded into ``rtl/``, with release 1.1's ECO
as its reason. The outline was fixed with it until release 3.0, which moved it to the chip's smaller box (233.712 x
179.82 um, `Release 3.0`_). Releases 1.0 to 2.0 keep this outline:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 246.456 x 189.54 um (1.30:1), 46,713 um2
   * - notch (tile color buffer)
     - the northeast quarter, from x = 123.228 um and y = 94.77 um
   * - L core
     - 34,097.9 um2 inside a margin of 1.08 um
   * - starting utilization
     - sized for 54% from the first synthesis; 54.7% at the floorplan with scan flops (commit 226ba88, 69,198 cells)
