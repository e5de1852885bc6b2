Release 2.0
===========

Release 2.0 of ``attr_interp`` is commit 3aed42b: release 1.1's function, laid out anew from the RTL at the same
clock, outline, pins and latency, with more hold margin for the chip's flat timing, spare cells for a metal-only
change, and the power recovery that the layout could give. **It is not signed off**: one goal of its own, the
standard-cell power on the workload at least 15% under the baseline's, is missed, and the sign-off run ends in
SIGNOFF OPEN with that goal on the pending list. Release 1.1 (commit 8a7ef7d) stays the signed-off release.

One ``make -k signoff THREADS=8`` at 3aed42b from an empty build folder in a clean checkout beside the locked
limits (run R in the release history) built release 2.0 from the RTL, wrote its views, which equal the committed ones
(``rebuilt``, 4 of 4), and ended in SIGNOFF OPEN: 28 checks passed, lock included, and the one item open is the
power goal, listed in ``signoff/pending``. Every own script passed on the same database: routed stage spread 31.4
ps, SLVT 10.0% of the design's cells, scan shift through 16 of 16 chains, the four-state reset check, the final
floorplan and chain check, the copy check (55 copies), the equivalence chain of the final netlist (its copy link in
ABC, 309 s), the abstract against release 1.0's, the spare cells, the slack floors and the power breakdown.
``runs/signoff.csv`` is the record that this run wrote. No ``signoff run --release`` is claimed, since an open
item bars it.

.. list-table::
   :header-rows: 1

   * - target of release 2.0
     - goal
     - run R
   * - standard-cell power on the workload (``power_mw - macro_power_mw``)
     - at most 26.244 mW, 15% under run B's 30.876 mW
     - **30.328 mW, 1.8% under: missed** (``runs/power-2.0.rst``)
   * - ``workload_ns``
     - equal to run B's 9,263.164
     - 9,263.164
   * - hold at FF, both modes, port paths included
     - at least +6 ps
     - +7.9 ps (a shift path into ``s5_broadcast``; ports +15.5 ps)
   * - setup, func, SS, register and macro paths
     - at least +10 ps
     - +15.0 ps
   * - setup, func, SS, port paths
     - no worse than +1.3 ps
     - +6.1 ps (``scan_out[11]`` in the functional mode); ``cov_data`` to ``cov_ready`` +17.0 ps
   * - setup, shift
     - not negative
     - +92.8 ps at SS
   * - abstract
     - release 1.0's in pins, outline and obstructions
     - equal below its first line
   * - spare cells
     - any area of the parser's size holds the metal-only set
     - 62 groups; all 5,021 windows hold it
   * - locked limits and release 1.1's targets
     - kept
     - kept: latency 9, throughput 1.000, decode 4.00, setup 2.000, routed stage spread 31.4 ps, SLVT 10.0%, IR
       1.13%, die area 46,713 um2, coverage 99.84% of lines and 99.65% of branches, mutants 29 of 30 and 20 of 20

These are the SHA-256 prefixes of the files that run R built and that the release commits or names:

.. code-block:: text

   6dd628ebd7ab attr_interp-2.0.lef (equal to views/attr_interp.lef below its first line)
   f039b6435b8a attr_interp-2.0_slow.lib
   3eb802bd70a3 attr_interp-2.0_typical.lib
   28bb50c09097 attr_interp-2.0_fast.lib
   872ec2df3549 attr_interp.v (the final netlist, build/pnr/6_final.v)

What changes for the integrator
-------------------------------

- The same abstract. Pins, pin order, pin layers, outline, notch and obstructions are release 1.0's:
  ``views/attr_interp-2.0.lef`` equals ``views/attr_interp.lef`` below its first line (``make abstract-check``).
  The grid's M8 and M9 straps are release 1.0's too.
- New timing models: ``views/attr_interp-2.0_slow.lib``, ``_typical.lib`` and ``_fast.lib``, written one corner a
  session from the final layout. The boundary arcs move with the new layout; chip timing must take these, not
  release 1.1's.
- The function, ports, latency (9 cycles) and throughput are release 1.1's. The RTL is release 1.1's with its
  configuration check folded in; its synthesis equals release 1.1's patched netlist byte for byte.
- Power on the workload (the locked ``workload`` run, typical corner): 77.34 mW in all, of which 30.33 mW in
  standard cells and 47.02 mW that sign-off counts for the seven fakerams (their tables' 22.0 mW and the 25 mW
  that the locked limits add). Release 1.1 read 78.32 mW and 31.32 mW. Leakage is 1.01 mW.
- Hold keeps at least 6 ps at FF in both modes inside the block, for the 4 to 6 ps by which flat timing of a block
  inside a chip has read hold worse. The trade: register-to-register setup at SS keeps at least 10 ps, where
  release 1.1 kept 13.2 ps, and the recovery after routing spends the rest on power.
- Spare cells: 62 groups, each of six AO32x1, AO221x1, AO21x1, AND4x1, OR4x1, OR2x2, XOR2x2, two INVx1, INVx2,
  NAND2x1, NOR2x1, BUFx2 and BUFx4 in RVT, with every input tied low through the group's own TIELOx1 and every
  output open. Any area of the packet parser's size (33.7 x 35.6 um) with half of it in rows holds at least one
  whole set (``make check-spares``). They are named ``spare_<column>_<row>_<n>``, their tie cells
  ``spare_<column>_<row>_tie`` and the tie nets ``spare_<column>_<row>_low``, and they are fixed in place. A
  metal-only change reconnects them and leaves every other cell where it is. The size figures count them apart:
  1,178 cells and 62 tie cells, 118 um2, outside the design's cells.

The coverage handshake
----------------------

``cov_data`` to ``cov_ready`` reads +17.0 ps at SS by sign-off in run R (release 1.1: +1.3 ps; run B: +16.2 ps).
The flow's timer on the same database reads +13.7 ps and gives the path: of the 879 ps between the clock edges
less the 30 ps of setup uncertainty, the two port budgets of the locked limits take 365 ps each, counted from the
mean clock arrival at the registers; the rest holds the input buffer, six gates of the admission logic (OA22,
AOI221, OAI21, AOI21, OA21, all SLVT already) and the output buffer, 135.3 ps, with 0.6 to 1.9 ps of wire at the
pins. The new layout alone widened it from release 1.1's figure, with the admission logic and the south pins'
buffers where placement put them, so no placement of their own was tried; what limits it further is the six
gates' logic depth between two budgets that the chip sets.

Spare groups
------------

The centre of each group's cells on the final layout, as ``make check-spares`` lists them in
``build/pnr/reports/spares.txt`` (the lattice is 24 um; groups whose lattice point fell on a macro, its halo or a
channel stand at the nearest place where the whole group fits in rows):

.. list-table::
   :header-rows: 1

   * - group
     - x, y (um)
     - group
     - x, y (um)
     - group
     - x, y (um)
     - group
     - x, y (um)
   * - ``spare_00_00``
     - 21.7, 11.9
     - ``spare_00_01``
     - 11.7, 46.0
     - ``spare_00_02``
     - 11.7, 60.0
     - ``spare_00_03``
     - 11.8, 84.0
   * - ``spare_00_04``
     - 11.8, 108.0
     - ``spare_00_05``
     - 11.7, 132.0
     - ``spare_00_06``
     - 22.0, 156.0
     - ``spare_00_07``
     - 22.0, 180.0
   * - ``spare_01_00``
     - 35.7, 11.9
     - ``spare_01_01``
     - 35.7, 35.9
     - ``spare_01_02``
     - 35.8, 60.0
     - ``spare_01_03``
     - 35.7, 84.0
   * - ``spare_01_04``
     - 35.7, 108.0
     - ``spare_01_05``
     - 35.7, 132.1
     - ``spare_02_00``
     - 59.7, 11.9
     - ``spare_02_01``
     - 59.7, 36.0
   * - ``spare_02_02``
     - 59.7, 60.0
     - ``spare_02_03``
     - 59.7, 84.0
     - ``spare_02_04``
     - 59.7, 108.0
     - ``spare_02_05``
     - 59.7, 132.0
   * - ``spare_02_06``
     - 65.8, 156.0
     - ``spare_02_07``
     - 65.9, 180.0
     - ``spare_03_00``
     - 73.7, 12.0
     - ``spare_03_01``
     - 73.7, 36.0
   * - ``spare_03_02``
     - 73.7, 60.1
     - ``spare_03_03``
     - 83.7, 88.0
     - ``spare_03_04``
     - 83.7, 108.0
     - ``spare_03_05``
     - 83.7, 131.9
   * - ``spare_03_06``
     - 92.7, 156.0
     - ``spare_03_07``
     - 92.7, 180.1
     - ``spare_04_00``
     - 100.7, 12.0
     - ``spare_04_01``
     - 100.7, 36.0
   * - ``spare_04_02``
     - 100.7, 60.0
     - ``spare_04_03``
     - 107.7, 87.9
     - ``spare_04_04``
     - 107.7, 107.9
     - ``spare_04_05``
     - 107.7, 132.0
   * - ``spare_04_06``
     - 107.8, 156.0
     - ``spare_04_07``
     - 107.7, 180.1
     - ``spare_05_00``
     - 131.7, 11.9
     - ``spare_05_01``
     - 131.7, 36.0
   * - ``spare_05_02``
     - 131.6, 60.0
     - ``spare_05_03``
     - 131.7, 84.0
     - ``spare_05_04``
     - 119.8, 108.0
     - ``spare_05_05``
     - 119.7, 132.1
   * - ``spare_05_06``
     - 119.7, 156.0
     - ``spare_05_07``
     - 119.7, 180.1
     - ``spare_06_00``
     - 155.7, 12.0
     - ``spare_06_01``
     - 155.7, 36.0
   * - ``spare_06_02``
     - 155.7, 59.9
     - ``spare_06_03``
     - 155.7, 84.0
     - ``spare_07_00``
     - 179.8, 12.0
     - ``spare_07_01``
     - 179.8, 35.9
   * - ``spare_07_02``
     - 179.7, 60.0
     - ``spare_07_03``
     - 179.7, 84.0
     - ``spare_08_00``
     - 203.7, 12.0
     - ``spare_08_01``
     - 203.7, 36.0
   * - ``spare_08_02``
     - 203.7, 60.0
     - ``spare_08_03``
     - 203.7, 83.9
     - ``spare_09_00``
     - 227.7, 12.1
     - ``spare_09_01``
     - 227.7, 36.0
   * - ``spare_09_02``
     - 227.7, 60.0
     - ``spare_09_03``
     - 227.8, 83.9
     - 
     - 
     - 
     - 

Verification after release
--------------------------

Five outcomes that the specification gives were exercised only by reading the RTL: a tile tag that returns after
256 tiles, the exact cycles at which the ports stop and start around each reset, a configuration packet against a
fabric reset and inside a dropped block, a lane that reads a broadcast copy before its first load, and an unknown
result bit on a valid beat. Each now has a test, each test fails on a fault planted for it, and every test passes
on release 2.0 (``runs/verification-2.0.rst``, design review "Verification gaps of release 2.0"). The design is
unchanged, so there is no release 2.1.

One ``make -k signoff THREADS=8`` at f15249a from an empty build folder beside the locked limits (run W) rebuilt
release 2.0 with the new tests in sign-off's configuration: its final DEF equals run R's byte for byte, its views
equal the committed ones, and it ended in SIGNOFF OPEN on the power goal alone, with 29 checks passed (run R's 28
and ``faults``, 5 of 5), the twelve new bench runs passing in sign-off's coverage and mutant checks and on the final
netlist in four states, and the four-state check of the final netlist passing.

Known limitations
-----------------

- The power goal: see above and ``runs/power-2.0.rst``.
- The stage spread estimate after the broadcast copies, the last database before the clock tree, stays over its
  136.3 ps bound (``signoff/pending``); the placed and routed figures, which the specification judges, pass.
- Our equivalence chain proves the copy link of the final netlist only from the all-zero state; sign-off's
  ``equiv`` and ``rtl`` checks pass on the final netlist. The four-state netlist check shows, for its runs, that no
  lane reads a copy before its first load after reset.
- The fakerams have only a typical view, so their delays carry a 10% derate and their power is an estimate.
- Sign-off's RTL check rests part of the registers' next states on random runs, as for releases 1.0 and 1.1.
- Sign-off's ``bench`` and ``gatesim`` checks and a ``--release`` run read only the main testbench's twelve runs;
  the new benches run in its coverage and mutant checks, in ``make netlist-benches`` and in CI's function step.

How to build it
---------------

From a checkout of commit 3aed42b (a clone or ``git worktree``), ``make -k signoff THREADS=8`` from an empty build
folder builds release 2.0 from the RTL and signs it off, with every own script. An export without history does
not serve, because the views' first line names the last commit of their sources, which sign-off's ``rebuilt``
check compares.
