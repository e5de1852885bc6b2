Runs
====

The runs below went through placement only, so their overflow and DRC columns stay empty, except the routed
runs. Slack is at SS with ideal clocks, 5% OCV and 30 ps of setup uncertainty, in ps. For the routed
runs it is sign-off's, with propagated clocks and extracted wires, the worst over all corners, and their DRC
column counts sign-off's markers. Area is the standard cell area in um2 without taps, and utilization is that
area plus the macros over the L core (34,097.9 um2). Netlist A is the synthesis of commit 2c7b8ac (70,445
cells), netlist B that of the RTL after fa422fb with the page lookup and lane edits then in progress (69,206
cells), and netlist C the last one of those edits (69,535 cells), which went through the whole CI flow from an
empty build folder. Netlist D is the synthesis of commit 226ba88, which forms the last beat number in cycle 1
(69,198 cells by our cell report, where netlist C counts 69,528).

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage
     - func WNS
     - func TNS
     - shift worst slack
     - hold worst slack
     - overflow
     - DRC
     - area (utilization)
     - record
   * - stock placement
     - A
     - placed
     - -44.9
     - -595.9
     - +72.5
     - +6.6
     -
     -
     - 12,726 (55.9%)
     - ``place-timing-repair.rst``
   * - timing repair at placement
     - A
     - placed
     - -10.6
     - -18.7
     - +132.1
     - +8.4
     -
     -
     - 12,726 (55.9%)
     - ``place-timing-repair.rst``
   * - timing repair, no pin swap or remap
     - A
     - placed
     - -20.8
     - -79.3
     - +125.3
     - +8.2
     -
     -
     - 12,702 (55.8%)
     - ``place-timing-repair.rst``
   * - stock placement
     - B
     - placed
     - -43.0
     - -688.6
     - +118.8
     - +7.4
     -
     -
     - 12,629 (55.6%)
     - ``place-timing-repair.rst``
   * - timing repair at placement
     - B
     - placed
     - +12.2
     - 0
     - +169.3
     - +8.2
     -
     -
     - 12,626 (55.6%)
     - ``place-timing-repair.rst``
   * - CI flow, equivalence and early checks
     - C
     - placed
     - +14.6
     - 0
     - +134.5
     - +9.9
     -
     -
     - 12,617 (55.5%)
     -
   * - setup margin 20 ps in the placement repairs, after the copies
     - C
     - placed
     - +9.2
     - 0
     - +123.5
     - +8.4
     -
     -
     - 12,626 (55.6%)
     - ``placed-spread-trials.rst``
   * - setup margin 40 ps in the placement repairs, after the copies
     - C
     - placed
     - +10.3
     - 0
     - +135.9
     - +8.5
     -
     -
     - 12,637 (55.6%)
     - ``placed-spread-trials.rst``
   * - T1, synthesis rebuilds the hand-written adders
     - own synthesis of ed550d2
     - placed
     - +13.1
     - 0
     - +175.6
     - +9.0
     -
     -
     - 12,650 (55.6%)
     - ``synthesis-spread-trials.rst``
   * - T2, synthesis delay of 869 ps into cycles 4 and 5
     - own synthesis of ed550d2
     - placed
     - -25.0
     - -30.5
     - +144.6
     - +9.6
     -
     -
     - 12,632 (55.6%)
     - ``synthesis-spread-trials.rst``
   * - T3, T1 and T2 together
     - own synthesis of ed550d2
     - placed
     - +14.8
     - 0
     - +139.3
     - +9.3
     -
     -
     - 12,641 (55.6%)
     - ``synthesis-spread-trials.rst``
   * - seven damaged copies of the flow
     - A
     - six stopped as intended, one ran through rightly
     -
     -
     -
     -
     -
     -
     -
     - ``flow-failure-modes.rst``
   * - shift mode read by OpenSTA
     - A
     - placed
     -
     -
     - 29,558 endpoints unconstrained
     -
     -
     -
     -
     - ``shift-mode-timing.rst``
   * - first route, sign-off run
     - C
     - routed
     - +12.8
     - 0
     - +124.3
     - -8.2
     - 0
     - 0
     - 13,542 (58.3%)
     - ``backend-first-route.rst``
   * - hold ECO on the routed database
     - C
     - routed
     - +12.8
     - 0
     - +124.3
     - +2.5
     - 0
     - 0
     - 13,542 (58.3%)
     - ``backend-hold-eco.rst``
   * - recovery on the routed database, slack and electrical only
     - C
     - routed
     - +11.6
     - 0
     - +118.4
     - +2.4
     - 0
     -
     - 13,542 (58.3%)
     - ``backend-recovery.rst``
   * - recorded sign-off run from an empty folder, recovery and bank gap
     - C
     - routed
     - +14.2
     - 0
     - +125.8
     - +4.5
     - 0
     - 0
     - 13,823 (59.1%)
     - ``backend-recovery.rst``
   * - scan enable repair in the ECO stage, first sign-off pass
     - C
     - routed
     - +14.2
     - 0
     - +125.8
     - +4.5
     - 0
     - 0
     - 13,823 (59.1%)
     - ``backend-signoff-pass.rst``
   * - equivalence of the final netlist in links from the placed one, and the copy check
     - C
     - routed, two links proven, the copy link without an answer
     -
     -
     -
     -
     -
     -
     -
     - ``equivalence-final-chain.rst``
   * - whole flow and sign-off from an empty build folder, same layout byte for byte
     - C
     - routed
     - +14.2
     - 0
     - +125.8
     - +4.5
     - 0
     - 0
     - 13,823 (59.1%)
     - ``rebuild-from-empty.rst``
   * - cycle 1 rebalance, placement and CI flow
     - D
     - placed
     - -13.9
     - -105.6
     - +123.4
     - +7.5
     -
     -
     - 12,592 (55.5%)
     - ``cycle1-rebalance.rst``
   * - cycle 1 rebalance, first route, sign-off run
     - D
     - routed
     - -15.7
     - -139.1
     -
     -
     -
     -
     -
     - ``cycle1-rebalance.rst``
   * - cycle 1 rebalance, SLVT swap of the last misses, whole flow and sign-off from an empty build folder
     - D
     - routed
     - +0.3
     - 0
     - +107.0
     - +4.9
     - 0
     - 0
     - 13,906 (59.3%)
     - ``cycle1-rebalance.rst``
   * - CI with coverage from a clean clone, step times
     - D
     - placed
     - -13.9
     - -105.6
     - +123.4
     - +7.5
     -
     -
     - 12,592 (55.5%)
     - ``ci-steps.rst``
   * - output budgets aligned with sign-off, stages from the tree onward and sign-off (run T)
     - D
     - routed
     - +1.3
     - 0
     - +108.4
     - +2.4
     - 0
     - 0
     - 13,907 (59.3%)
     - ``port-path-correlation.rst``
   * - release 1.0, whole flow and sign-off from an empty build folder in a clean checkout (run V)
     - D
     - routed
     - +1.3
     - 0
     - +108.4
     - +2.4
     - 0
     - 0
     - 13,907 (59.3%)
     - ``release-1.0.rst``
   * - release 1.0 rebuilt from an empty build folder in a clean checkout, equal to run V, and signed off (run Y)
     - D
     - routed
     - +1.3
     - 0
     - +108.4
     - +2.4
     - 0
     - 0
     - 13,907 (59.3%)
     - ``eco-1.1.rst``
   * - release 1.1, the ECO on run Y's release 1.0 (13 cells added, 9 removed), and its sign-off (run Y)
     - D with the ECO
     - routed
     - +1.3
     - 0
     - +108.1
     - +2.4
     - 0
     - 0
     - 13,908 (59.3%)
     - ``eco-1.1.rst``

``runs/signoff.csv`` is generated, not edited. The whole sign-off run of ``make signoff`` writes it with
``--record``, and the record check of every later run holds the main figures to it within 2%.

Release 2.0 runs
----------------

Runs of release 2.0, each from an empty build folder unless said otherwise. Power is sign-off's standard-cell
power on the workload (``power_mw - macro_power_mw``), or the estimate of ``scripts/power_estimate.tcl`` on run
B's activity where marked so; slack is sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
     - record
   * - B
     - the baseline: ``make -k signoff BUILD=build/base THREADS=8`` on the folded sources with release 1.1's flow
     - cfcbbdc (layout), f9c9d31 (views and sign-off)
     - SIGNOFF PASS, 29 checks; 30.876 mW; setup +15.1, hold at FF +4.1
     - ``baseline-2.0.rst``
   * - trials
     - chains by leaves, tree settings, spares, RVT flops, the router's power test, each from run B's netlist
     - uncommitted edits on f9c9d31 to 9ac3341
     - estimates from 30.41 to 32.74 mW (run B: 31.24 routed, 32.22 after the tree)
     - ``power-2.0.rst``, ``spares-2.0.rst``
   * - S1
     - ``signoff run --only slack`` on the release candidate's trial layout
     - the flow of 9ac3341
     - setup +6.1 (ports) and +15.0 (internal), hold at FF +7.9
     - ``power-2.0.rst``
   * - V2
     - ``make views THREADS=8`` in a clean checkout, for the views that release 2.0 commits
     - 9ac3341
     - views headed a29dc8b; final DEF equal to run R's byte for byte
     - ``doc/release-2.0.rst``
   * - R
     - release 2.0: ``make -k signoff THREADS=8`` in a clean checkout beside the locked limits
     - 3aed42b
     - SIGNOFF OPEN, 28 checks, the power goal open; 30.328 mW; setup +6.1 (ports) and +15.0 (internal),
       hold at FF +7.9; every own script passed
     - ``doc/release-2.0.rst``, ``signoff.csv``
   * - C3
     - CI (``.ci/run``) from a clean clone with an empty home folder: 7 of 7 steps in 15 min 25 s; at 9ac3341 the
       floorplan self-test had failed on the fixed pins (mended in f1137c8)
     - 3aed42b
     - pass
     - ``ci-steps.rst``

Release 3.0 runs
----------------

Runs of release 3.0, release 2.0's netlist in the smaller outline. Slack is sign-off's in ps where the run had a
sign-off step, else the flow's own; the floorplan record gives the placement and global-route figures.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
     - record
   * - F1, P1 to P3
     - the new floorplan, placed at densities of 0.64, 0.68 and 0.72 and routed globally
     - uncommitted edits on 6011079
     - 60.9% at the floorplan; overflow 1, 0 and 1 router cells
     - ``floorplan-3.0.rst``
   * - L1
     - full layout at 0.68
     - uncommitted edits on 6011079
     - 0 router violations; setup +12.7, hold +11.0; ``electrical`` failed on ``cov_valid``'s missing port buffer
     - ``floorplan-3.0.rst``
   * - L2
     - port nets held from repair
     - uncommitted edits on 6011079
     - global route overflowed in 4 cells at the notch corner
     - ``floorplan-3.0.rst``
   * - L3
     - half-density blockages at the notch corner; the main build at 490dfde equals it
     - 490dfde
     - no overflow, 0 router violations; setup +16.1, hold +9.6, 30.272 mW
     - ``floorplan-3.0.rst``
   * - K
     - release 3.0: ``make -k signoff THREADS=8`` in a clean checkout beside the locked limits, 29 min 28 s
     - b66197b
     - SIGNOFF PASS, 30 checks; every own script passed
     - ``doc/release-3.0.rst``, ``signoff.csv``
   * - M
     - ``signoff run --release`` on run K's build
     - 9e05508
     - SIGNOFF PASS, 31 checks
     - ``doc/release-3.0.rst``
   * - C10
     - CI (``.ci/run``) from a clean clone with an empty home folder beside the locked files: 10 of 10 steps in 7 min
       29 s
     - 9e05508
     - pass
     - ``ci-steps.rst``
   * - T1
     - the tile-table wait bench's four runs and its self-test on the RTL
     - working tree committed as 5f4c83d
     - 4 of 4 pass; three shifted expectations fail as they must; the planted fault fails three runs
     - ``handoff-3.0.rst``
   * - N
     - hand-off: ``make -k signoff THREADS=8`` in a clean checkout beside the locked limits, 27 min 44 s
     - 040bdb8
     - SIGNOFF PASS, 30 checks; every own script passed; final DEF equal to run K's
     - ``handoff-3.0.rst``
   * - P
     - ``signoff run --release`` on run N's build
     - 040bdb8
     - SIGNOFF PASS, 31 checks
     - ``handoff-3.0.rst``
   * - C14
     - CI (``.ci/run``) from a clean clone with an empty home folder beside the locked files: 11 of 11 steps in 7 min
       45 s
     - fe35b78
     - pass
     - ``ci-steps.rst``

Release 4.2 runs
----------------

Runs of release 4.2, release 4.1's block with two vertex buffers taken in turn, in release 3.0's outline. Slack is
sign-off's in ps.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
     - record
   * - A2
     - probes with records on one bank pair and with deeper write queues
     - RTL of 64ca4b1
     - 0.864 (even corners, V = 256) and 0.961 (odd corners, V = 192); queues of 64 halves a bank needed for 0.999
     - ``release-4.2.rst``
   * - U3
     - the new sustained cases and the sweep on release 4.1's RTL
     - RTL of 64ca4b1
     - both new sustained runs (0.864, 0.961) and two of 24 sweep runs (0.864) fail
     - ``release-4.2.rst``
   * - B2
     - layout alone and ``signoff run --only slack,electrical,power`` and ``--only clocks``, pages after the header
     - 04c8188
     - setup +14.4, hold +7.7; 77.339 mW
     - ``release-4.2.rst``
   * - F4
     - ``make -k signoff THREADS=8`` in the main build, residency as in release 4.1
     - 16a4891
     - setup -16.4 (``cov_data[22]`` to ``cov_ready``); stopped
     - ``release-4.2.rst``
   * - B3
     - layout alone and ``signoff run --only slack``, admission registers beside the coverage pins
     - ac4e70e
     - setup +1.1 (``cov_data[12]`` to ``cov_ready``), hold +10.5
     - ``release-4.2.rst``
   * - B4
     - layout alone, the triangle compare by nibble
     - 48cfd97
     - the router's worst setup +16.9; views written from it
     - ``release-4.2.rst``
   * - G2
     - release 4.2: ``make -k signoff THREADS=8`` in a clean checkout beside the locked limits
     - 4e0dc0f
     - SIGNOFF PASS, 30 checks; setup +13.8, hold +8.6; every own script passed; views equal to run B4's
     - ``release-4.2.rst``, ``signoff.csv``
   * - O2
     - ``signoff run --release`` on run G2's build
     - b2b6071
     - SIGNOFF PASS, 31 checks, record 21 of 21, faults 9 of 9
     - ``release-4.2.rst``
   * - C23
     - CI (``.ci/run``) from a clean clone with an empty home folder beside the locked files: 12 of 12 steps in 24
       min 53 s, beside run O2
     - 086c7c7
     - pass
     - ``ci-steps.rst``

Release 4.1 runs
----------------

Runs of release 4.1, release 4.0's block with write queues in the vertex store and rings that fill to their last
slot, in release 3.0's outline. Slack is sign-off's in ps.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
     - record
   * - U2
     - the new sustained cases and the sweep over K on release 4.0's RTL
     - testbench of 263e460, RTL of 72c4f85
     - three of three new sustained runs and six of eight sweep runs fail (0.835 to 0.994)
     - ``release-4.1.rst``
   * - F1
     - ``make -k signoff THREADS=8`` with the write queues
     - 04f4e30
     - every check but ``rebuilt`` (views not yet written); setup +12.9, hold +10.1; the copy check failed until
       73dabb1
     - ``release-4.1.rst``
   * - F2
     - layout alone and ``signoff run --only slack,power``, queue entries loaded only for a waiting half
     - e0b9b9c
     - setup -11.5 (``cov_data[14]`` to ``cov_ready``); the change was taken back
     - ``release-4.1.rst``
   * - F3
     - ``make -k signoff THREADS=8`` in the main build with release 4.1's configuration
     - 15db240 (sources of 49f3ef9)
     - every check but ``rebuilt``, whose views it wrote; setup +12.9, hold +10.1; every own script passed
     - ``release-4.1.rst``
   * - G
     - release 4.1: ``make -k signoff THREADS=8`` in a clean checkout beside the locked limits
     - a177491
     - SIGNOFF PASS, 30 checks; setup +12.9, hold +10.1; every own script passed; final DEF equal to run F3's
     - ``release-4.1.rst``, ``signoff.csv``
   * - O
     - ``signoff run --release`` on run G's build
     - abb4826
     - SIGNOFF PASS, 31 checks, record 21 of 21, faults 9 of 9
     - ``release-4.1.rst``
   * - C20
     - CI (``.ci/run``) from a clean clone with an empty home folder beside the locked files: 12 of 12 steps in 10
       min 31 s
     - 4fc2807
     - pass
     - ``ci-steps.rst``

Release 4.0 runs
----------------

Runs of release 4.0, release 3.0's block with setup's block starts, the vertex store's writes and the register file
after an abort repaired, in release 3.0's outline. Slack is sign-off's in ps.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - result
     - record
   * - Q
     - release 3.0 rebuilt on this machine: ``make -k signoff THREADS=8`` from an empty build folder
     - 292bc5a
     - SIGNOFF PASS, 30 checks; every own script passed
     - ``release-4.0.rst``
   * - U1
     - the new tests on release 3.0's RTL
     - testbench of 33ce2c1, RTL of 292bc5a
     - workload run fails (0.996, 2.125); 3 of 4 sustained runs and 13 of 13 abort-resend runs fail
     - ``release-4.0.rst``
   * - D1
     - ``make -k signoff THREADS=8`` in the main checkout, before the vertex store's change
     - 13a6e9b
     - SIGNOFF FAIL: setup -0.3 (``cov_data[12]`` to ``cov_ready``), a fault patch that no longer applied; the
       four-state netlist run of the configuration race went unknown
     - ``release-4.0.rst``
   * - D2
     - layout alone and ``signoff run --only slack,electrical``, with the vertex store's change
     - 294a5cd
     - setup +10.0, hold +10.5; both checks pass
     - ``release-4.0.rst``
   * - D3
     - ``make -k signoff THREADS=8`` in the main checkout, with the context bits reset
     - 93b6a7a
     - every check but ``rebuilt`` (views not yet committed); setup +13.4, hold +10.6; the copy check failed until
       457058f
     - ``release-4.0.rst``
   * - H
     - release 4.0: ``make -k signoff THREADS=8`` in a clean checkout beside the locked limits
     - 8e575ed
     - SIGNOFF PASS, 30 checks; setup +13.4, hold +10.6; every own script passed; final DEF equal to run D3's
     - ``release-4.0.rst``, ``signoff.csv``
   * - J
     - ``signoff run --release`` on run H's build
     - a8e4d26
     - SIGNOFF PASS, 31 checks, record 21 of 21, faults 9 of 9
     - ``release-4.0.rst``
   * - C17
     - CI (``.ci/run``) from a clean clone with an empty home folder beside the locked files: 12 of 12 steps in 8 min
       30 s
     - 6d1ba39
     - pass
     - ``ci-steps.rst``

RTL runs
--------

Runs that decided RTL changes and the synthesis margin, each a synthesis and placement of the whole block.
The commit is that of the RTL. The first four placed without timing repair. The record is ``rtl-timing.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - func WNS
     - func TNS
     - stage spread
   * - lookup in cycle 1, synthesis derate 5%
     - 25e593a
     - placed
     - -105.5
     - -1192.0
     -
   * - lookup in cycle 0, synthesis derate 5%
     - 2c7b8ac
     - placed
     - -63.6
     - -464.4
     -
   * - lookup in cycle 0, synthesis derate 10%
     - 2c7b8ac
     - placed
     - -44.9
     - -595.9
     - 243.7
   * - the same at high synthesis effort
     - 2c7b8ac
     - placed
     - -141.0
     - -4348.7
     -
   * - netlist B with timing repair
     - fa422fb and edits
     - placed
     - +12.2
     - 0
     - 195.6
   * - rebalanced stages with timing repair (netlist C)
     - 02b98c7
     - placed
     - +14.6
     - 0
     - 169.8

CI time
-------

Since RTL freeze CI also runs sign-off's coverage check, in the same sign-off run as the function checks;
``ci-steps.rst`` gives the step times of a run with it (15 min 10 s in all). The table below is the earlier run.

Wall times of the CI run at commit 65f61ae, on 8 threads from an empty build folder and an empty home folder,
one step after the other (11 min 50 s in all). Its placed figures equal those of the run at e20e88a. The
equivalence check proved the placed netlist equal to the RTL, and the early sign-off run ended in SIGNOFF
PARTIAL with its 4 checks passing.

.. list-table::
   :header-rows: 1

   * - step of ``.ci/run``
     - what it runs
     - wall time (s)
   * - ``model-tests``
     - the reference model's tests and generated cases
     - 21
   * - ``signoff-function``
     - sign-off's lock, design, bench and mutant checks
     - 293
   * - ``flow``
     - synthesis, floorplan, placement, reports and the floorplan check (``make flow-ci``)
     - 104
   * - ``floorplan-check-selftest``
     - the floorplan check on a damaged copy of the placed DEF
     - 9
   * - ``equivalence``
     - equivalence of the placed netlist with the RTL
     - 34
   * - ``early``
     - sign-off's early checks on the placed DEF
     - 248
