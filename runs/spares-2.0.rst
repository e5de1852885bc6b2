Spare cells of release 2.0
==========================

The floorplan document ("Spare cells") derives the groups, their mix and their 24 um lattice. This record
gives the runs that placed them.

One group first
---------------

``SPARE_GROUPS=1 make place`` from run B's floorplan, with ``flow/spares.tcl`` as it stood before lattice points
could move off a macro: one group of 19 cells and its tie cell, ``spare_00_02``, at (12, 60) um in the west arm.

- The placement stage's own checks passed: ``check_placement``, every supply pin on a net, ``check_power_grid``
  on VDD and VSS, and ``check_setup`` with no unconstrained endpoint in the functional mode.
- ``make check-floorplan`` passed every rule (outline, notch, utilization 55.5%, notch empty and blocked, pins,
  macros, signal layers, supply pins, 18,196 scan flops); the chains are not stitched at placement, so that rule
  reads NOT CHECKED there, as on every placed database.
- ``make early`` (``signoff run --early`` on the placed DEF): SIGNOFF PARTIAL with placement, exceptions,
  constrained and sdc passed (4 of 4). Lock read N/A: that work tree stood away from the locked limits, and lock
  passes in this one.
- ``scripts/check_spares.py`` on that DEF: wiring passed (every input on ``spare_00_02_low``, every output
  open); 85 of 5,021 windows held the whole set, and the check failed on the other 4,936, as it must with one
  group.

All groups
----------

With every lattice point, the first placement left 38 points without a group, those on the macros and in the
notch, and 206 windows short next to the coefficient macros. Points on a macro, its halo or a channel now take
the nearest place within 12 um where the group fits in rows: 62 groups, 20 of them moved, 18 points with no rows
in reach, 1,178 cells and 62 tie cells. On that placement every one of the 5,021 windows with half its area in
rows held the set, and the wiring check passed; with ``spare_06_01`` left out of the reading, 68 windows lacked
cells (``make check-spares-selftest``). The release run's figures and the groups' places are in the release notes
(``doc/release-2.0.rst``).

What the spares cost: 118 um2 of cells, and the clock tree's default slew aim, which built 1,332 buffers in
place of 1,004 around them (0.5 mW more on the workload, estimated after the tree); the leaves' aim at load
ratio 0.75 (commit 5b8d8c5) gave 1,020 buffers and the baseline's estimate again (``runs/power-2.0.rst``).
