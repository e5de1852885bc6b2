Release 4.0
===========

Release 4.0 of ``attr_interp`` is commit a8e4d26: release 3.0's block with two defects of its RTL repaired,
laid out anew in release 3.0's outline. Setup now starts every block's first plane on the same two-cycle cadence as
the planes inside a block, so a sustained stream of four-quad triangles keeps one beat a cycle across tile changes,
and a block that a fabric reset aborts leaves nothing of itself in the interpolator. The outline, macros, pins,
supplies, grid, constraints, clocks, the 9-cycle latency and the eight lanes are release 3.0's, and the abstract
equals release 3.0's below its first line. **Release 4.0 is signed off.**

One ``make -k signoff THREADS=8`` at 8e575ed from an empty build folder in a clean checkout beside the locked limits
(run H in the release history) built release 4.0 from the RTL, wrote its views, which equal the committed ones
(``rebuilt``, 4 of 4), and ended in **SIGNOFF PASS** with 30 checks passed, and every own script of ``make signoff``
passed on the same database. The commits up to a8e4d26 add tests, a fault, documents and run H's record
(``runs/signoff.csv``), and no source of the layout. ``signoff run --release`` at a8e4d26 on run H's build (run J)
ended in SIGNOFF PASS with 31 checks passed, record (21 of 21) and faults (9 of 9) among them. Excerpts are in
``runs/release-4.0.rst``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - goal
     - release 3.0 (run K)
     - release 4.0 (run H)
   * - ``lane_throughput``, measured with no setup lead (specification, Figures)
     - at least 1.0
     - 0.996 on the new workload run (run U1); 1.000 on the old one
     - **1.000**
   * - ``setup_cycles_per_plane``, over every pair of triangles, block starts included
     - at most 2.0
     - 2.125 on the new workload run (run U1); 2.000 on the old one
     - **2.000**
   * - latency, decode rate
     - 9 cycles, at least 4.0 words a cycle
     - 9, 4.00
     - 9, 4.00
   * - setup, func, SS (sign-off's figure, ports included)
     - at least +1.3 ps
     - +16.1 ps
     - +13.4 ps
   * - setup of register and macro paths, func, SS (``make slack-classes``)
     - at least +10 ps
     - +16.3 ps
     - +16.1 ps
   * - hold at FF, func and shift; setup, shift, SS
     - at least +6 ps; not negative
     - +9.6 ps; +53.7 ps
     - +10.6 ps; +58.7 ps
   * - standard-cell power, total power, leakage on the workload run (recorded)
     -
     - 30.272, 77.28, 1.01 mW on the old workload run
     - 30.637, 77.65, 1.01 mW on the new one
   * - ``workload_ns`` (recorded)
     -
     - 9,263.164 on the old workload run; 9,633.1 ns on the new one (10,597 cycles, run U1)
     - 9,593.131 (10,553 cycles)
   * - cells: synthesized, placed (recorded)
     -
     - 69,307, 78,734
     - 69,928, 80,349
   * - static IR drop on each rail (locked limit)
     - at most 3%
     - 1.57%
     - 1.55% (10.86 mV)
   * - routed stage spread, SLVT share
     - at most 136.3 ps, at most 25%
     - 105.2 ps, 10.6%
     - 29.7 ps, 10.4%
   * - coverage of lines and branches; mutants in all and in control logic
     - 90%; 85% of 30 and 70% of 20
     - 99.84%, 99.65%; 29 of 30, 20 of 20
     - 99.85%, 99.69%; 29 of 30, 19 of 20 (28 of 30 by the main testbench alone, run J)

The workload run changed with this release, so that its throughput window starts with no setup lead (specification,
Figures). Release 3.0's power and time on the old run do not compare with release 4.0's on the new one, and release
3.0 fails the new run's figures, so it has no sign-off power on it. The goals therefore record power, leakage and
the workload's time. The simulated cycle counts of the new run compare directly: 10,597 on release 3.0's RTL and
10,553 on release 4.0's.

What changed
------------

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - setup (``rtl/setup_pipe.v``)
     - The fetch side holds two blocks. It takes the next block once the current one has requested all its records
       and the block before is read to its end. K, the one-component flag, the pages and the vertex base live in two
       contexts, and every item on the fetch side carries its context. An abort removes only the newest block's
       items. Each component stream's context bits reset with the core.
   * - residency (``rtl/residency.v``)
     - shows the next block after setup's ``issue_taken`` instead of after the previous block's release
   * - vertex store (``rtl/vertex_store.v``)
     - accepts a decoder group whenever the ring has room and holds a half whose bank setup reads, writing it in the
       first cycle that its bank is free; the next group and record wait for it
   * - interpolator control (``rtl/interp_ctrl.v``)
     - ``abort_valid`` clears the register file's valid flag in the abort cycle and the next
   * - testbench
     - ``test=workload`` measures both rate figures as the specification now defines them and fails while either
       misses its limit; sustained runs at K = 16 and K = 2, also after a fabric reset; ``abort_resend_tb``; the
       faults of the register file across a release, across an abort, and dropped in the abort cycle only

The reasons and the runs are in ``runs/release-4.0.rst`` and the design review (Block starts and the aborted block's
planes).

What changes for the integrator
-------------------------------

Nothing at the pins: the abstract ``views/attr_interp-4.0.lef`` equals release 3.0's below its first line, and
"Pins of release 3.0" gives every pin. The timing models are new (``views/attr_interp-4.0_slow.lib``,
``_typical.lib``, ``_fast.lib``), and "Timing models of release 4.0 against release 3.0" (``make liberty-table``)
sets them beside release 3.0's. Every corner keeps every interface budget at release 4.0's mean clock arrivals
(``clk`` 245.2, 180.0 and 142.8 ps at SS, TT and FF), the least margin being +11.3 ps at SS on ``cov_data[15]`` to
``cov_ready``. A fabric reset alone now also drops the planes that the interpolator keeps of the aborted block, and
``rst_n`` must stay low for at least two ``fabric_clk`` cycles as well as three ``clk`` cycles (integration notes,
Resets).

Known limitations
-----------------

- Sign-off's mutant check leaves the round-robin pointer of the vertex ports (as in release 3.0) and one term of
  the back block's release in setup surviving; the README gives each with what it changes.
- At K = 1 a block's first triangle reads three new vertices, so setup starts it two cycles later than a strip
  triangle. Four-quad triangles at K = 1 are bounded by their quads, so no beat is lost.
- The stage spread estimate after the broadcast copies reads 180.5 ps against 136.3 ps (``signoff/pending``); the
  routed figure passes at 29.7 ps.
- Our equivalence chain proves the copy link only from the all-zero state, and ``make equiv-copies`` ends without an
  answer (695 s, exit 2, on run D3's databases, which equal run H's; ``signoff/pending``).

How to build it
---------------

::

    git clone REPO attr_interp && cd attr_interp && git checkout a8e4d26
    make -k signoff THREADS=8
